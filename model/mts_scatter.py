"""Cycle estimate of the scatter stage of mts against SCATTER_DEPTH."""

import random
from collections import deque
from dataclasses import dataclass

import mts_model

BANKS = 4
LANES = 4


@dataclass
class Settings:
    # edges from the start of a pass to its first FIFO write, and from the
    # last read issue to the last FIFO write
    fill: int = 4
    # edges from the last FIFO drain to the start of the next pass
    barrier: int = 1
    # a FIFO raises the stall when it holds more than depth - headroom entries
    headroom: int = 3
    # edges from the occupancy that raises the stall to the first held write
    stall_latency: int = 1
    # edges from the start of the compare sweep to the start of the next pass 1
    compare: int = 257
    # edges from the last read issue of pass 8 to the earliest start of the
    # next pass 1, set by the load of the next chunk
    load: int = 260

    def merge(self, **changes):
        values = dict(self.__dict__)
        values.update({key: value for key, value in changes.items() if value is not None})
        return Settings(**values)


@dataclass
class PassResult:
    issue: int
    drain: int
    stalls: int
    peak: int


def pass_banks(records, pass_index):
    """Destination bank of each lane, row by row, for one pass over the source tile."""
    destinations = mts_model.pass_destinations(records, pass_index)
    return [tuple(destination % BANKS for destination in destinations[row:row + LANES]) for row in range(0, len(destinations), LANES)]


def simulate_pass(rows, depth, settings):
    """One pass: a row of four records enters the FIFOs each edge unless the stall holds it."""
    occupancy = [0] * BANKS
    decisions = deque([False] * settings.stall_latency)
    row = 0
    cycles = 0
    stalls = 0
    peak = 0

    while row < len(rows):
        held = decisions.popleft()

        writes = [0] * BANKS
        if held:
            stalls += 1
        else:
            for bank in rows[row]:
                writes[bank] += 1
            row += 1

        # each FIFO drains one entry a cycle into its bank
        for bank in range(BANKS):
            read = 1 if occupancy[bank] > 0 else 0
            occupancy[bank] += writes[bank] - read
            if occupancy[bank] > depth:
                raise AssertionError(f"FIFO {bank} overflows at depth {depth}")
        peak = max(peak, max(occupancy))

        # stall from the next-cycle occupancy
        decisions.append(any(level > depth - settings.headroom for level in occupancy))
        cycles += 1

    return PassResult(issue=cycles, drain=max(occupancy), stalls=stalls, peak=peak)


def chunk_passes(generator):
    """Bank sequences of the eight passes of one chunk with uniformly random addresses."""
    records = mts_model.random_chunk(generator)
    passes = []
    for pass_index in range(mts_model.PASSES):
        passes.append(pass_banks(records, pass_index))
        records = mts_model.radix_pass(records, pass_index)
    return passes


def pass_cycles(result, settings):
    return settings.fill + result.issue + result.drain + settings.barrier


def overlap_cycles(last_pass, settings):
    # The load of the next chunk may start once pass 8 has issued its last
    # read, which is this lead ahead of the compare sweep.
    lead = settings.fill + last_pass.drain + settings.barrier
    return max(settings.compare, settings.load - lead)


def estimate(depths, chunk_count, seed, settings):
    generator = random.Random(seed)
    chunks = [chunk_passes(generator) for _ in range(chunk_count)]

    table = []
    for depth in depths:
        chunk_times = []
        issue_total = 0
        pass_total = 0
        stall_total = 0
        peak = 0

        for passes in chunks:
            chunk_time = 0
            for rows in passes:
                result = simulate_pass(rows, depth, settings)
                cycles = pass_cycles(result, settings)
                chunk_time += cycles
                issue_total += result.issue
                pass_total += cycles
                stall_total += result.stalls
                peak = max(peak, result.peak)
            chunk_time += overlap_cycles(result, settings)
            chunk_times.append(chunk_time)

        pass_count = chunk_count * mts_model.PASSES
        table.append({
            "depth": depth,
            "issue": issue_total / pass_count,
            "stalls": stall_total / pass_count,
            "pass": pass_total / pass_count,
            "chunk": sum(chunk_times) / chunk_count,
            "chunk_max": max(chunk_times),
            "peak": peak,
        })
    return table


def format_table(table, arguments, settings):
    lines = [
        f"scatter estimate: {arguments.chunks} chunks, seed {arguments.seed}, fill {settings.fill}, "
        f"barrier {settings.barrier}, headroom {settings.headroom}, stall latency {settings.stall_latency}, "
        f"compare {settings.compare}, load {settings.load}",
        "depth  issue  stalls   pass   chunk  chunk_max  peak",
    ]
    for entry in table:
        lines.append(
            f"{entry['depth']:5d} {entry['issue']:6.1f} {entry['stalls']:7.1f} {entry['pass']:6.1f} "
            f"{entry['chunk']:7.0f} {entry['chunk_max']:10d} {entry['peak']:5d}"
        )
    return "\n".join(lines)
