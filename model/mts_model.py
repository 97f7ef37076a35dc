#!/usr/bin/env python3
"""Reference model of mts: framing, radix sort and continuity rows."""

import argparse
import random
import sys
from dataclasses import dataclass, field

BEATS_PER_CHUNK = 256
RECORDS_PER_BEAT = 4
RECORDS_PER_CHUNK = BEATS_PER_CHUNK * RECORDS_PER_BEAT
RECORD_BITS = 97
ROW_BITS = 160
DIGIT_BITS = 4
PASSES = 8
MASK32 = 0xFFFFFFFF


# record fields

def address(record):
    return record & MASK32


def timestamp(record):
    return (record >> 32) & MASK32


def value(record):
    return (record >> 64) & MASK32


def write(record):
    return (record >> 96) & 1


def make_record(address_value, timestamp_value, data_value, write_flag):
    return ((write_flag & 1) << 96) | ((data_value & MASK32) << 64) | ((timestamp_value & MASK32) << 32) | (address_value & MASK32)


def split_beat(data):
    record_mask = (1 << RECORD_BITS) - 1
    return [(data >> (128 * lane)) & record_mask for lane in range(RECORDS_PER_BEAT)]


def pack_beat(records):
    data = 0
    for lane, record in enumerate(records):
        data |= (record & ((1 << 128) - 1)) << (128 * lane)
    return data


# framing

class Ingress:
    """Chunk framing as seen at s_axis; one call of beat() per accepted beat."""

    def __init__(self):
        self.framing_faults = 0
        self.reset()

    def reset(self):
        # A core reset leaves the ingress between chunks and clears the counter.
        self.beats = []
        self.dropping = False
        self.framing_faults = 0

    def beat(self, data, last):
        """Take one beat; return the chunk's 1,024 records when a chunk is accepted."""
        if self.dropping:
            if last:
                self.dropping = False
            return None

        self.beats.append(data)
        count = len(self.beats)

        if last and count == BEATS_PER_CHUNK:
            records = [record for beat in self.beats for record in split_beat(beat)]
            self.beats = []
            return records

        if last:
            self.framing_faults += 1
            self.beats = []
            return None

        # Beat 255 without tlast: the fault counts here, and the rest of the
        # sender's chunk is dropped up to and including its tlast.
        if count == BEATS_PER_CHUNK:
            self.framing_faults += 1
            self.beats = []
            self.dropping = True

        return None


# sort

def digit(record, pass_index):
    return (address(record) >> (DIGIT_BITS * pass_index)) & 0xF


def bucket_starts(records, pass_index):
    histogram = [0] * 16
    for record in records:
        histogram[digit(record, pass_index)] += 1

    starts = []
    total = 0
    for count in histogram:
        starts.append(total)
        total += count
    return starts


def pass_destinations(records, pass_index):
    """Destination index of every record in one pass, as the bucket pointer table gives it."""
    pointers = bucket_starts(records, pass_index)
    destinations = []

    for row in range(0, len(records), RECORDS_PER_BEAT):
        digits = [digit(record, pass_index) for record in records[row:row + RECORDS_PER_BEAT]]

        for lane, lane_digit in enumerate(digits):
            below = digits[:lane].count(lane_digit)
            destinations.append(pointers[lane_digit] + below)

        for lane_digit in digits:
            pointers[lane_digit] += 1

    return destinations


def radix_pass(records, pass_index):
    destinations = pass_destinations(records, pass_index)
    result = [None] * len(records)
    for record, destination in zip(records, destinations):
        result[destination] = record
    return result


def radix_sort(records):
    for pass_index in range(PASSES):
        records = radix_pass(records, pass_index)
    return records


# continuity

def continuity_row(record, previous):
    if previous is None:
        return record | (1 << 132)

    same = address(record) == address(previous)
    if same:
        current_key = timestamp(record)
        previous_key = timestamp(previous)
    else:
        current_key = address(record)
        previous_key = address(previous)

    difference = (current_key - previous_key - 1) & MASK32
    order_fault = current_key <= previous_key
    raw_fault = same and write(record) == 0 and value(record) != value(previous)

    row = record
    row |= int(same) << 97
    row |= (difference & 0xFFFF) << 98
    row |= (difference >> 16) << 114
    row |= int(raw_fault) << 130
    row |= int(order_fault) << 131
    return row


def continuity_rows(sorted_records):
    rows = []
    previous = None
    for record in sorted_records:
        rows.append(continuity_row(record, previous))
        previous = record
    return rows


def chunk_fault_row(rows):
    """Row 1,023 with chunk_fault set when any row of the chunk has a fault."""
    faulty = any(row_field(row, "raw_fault") or row_field(row, "order_fault") for row in rows)
    return rows[:-1] + [rows[-1] | (int(faulty) << 133)]


def egress_beats(rows):
    rows = chunk_fault_row(rows)
    beats = []
    for beat_index in range(BEATS_PER_CHUNK):
        data = 0
        for lane in range(RECORDS_PER_BEAT):
            data |= rows[RECORDS_PER_BEAT * beat_index + lane] << (ROW_BITS * lane)
        beats.append((data, int(beat_index == BEATS_PER_CHUNK - 1)))
    return beats


def row_field(row, name):
    fields = {
        "same_address": (97, 1),
        "limb_low": (98, 16),
        "limb_high": (114, 16),
        "raw_fault": (130, 1),
        "order_fault": (131, 1),
        "first": (132, 1),
        "chunk_fault": (133, 1),
    }
    low, width = fields[name]
    return (row >> low) & ((1 << width) - 1)


def process_chunk(records):
    """The 256 egress beats of one accepted chunk of 1,024 records."""
    assert len(records) == RECORDS_PER_CHUNK
    records = [record & ((1 << RECORD_BITS) - 1) for record in records]
    sorted_records = radix_sort(records)

    # The stable sort of the language must agree with the hardware's passes.
    expected = sorted(records, key=address)
    if sorted_records != expected:
        raise AssertionError("radix sort differs from the stable sort by address")

    return egress_beats(continuity_rows(sorted_records))


# whole stream

@dataclass
class Result:
    chunks: list = field(default_factory=list)
    framing_faults: int = 0
    raw_faults: int = 0
    order_faults: int = 0
    last_chunk_raw: int = 0
    last_chunk_order: int = 0


def run(beats):
    """Egress of a stream of ingress beats (data, last), with the counters as they read afterwards."""
    ingress = Ingress()
    result = Result()

    for data, last in beats:
        records = ingress.beat(data, last)
        if records is None:
            continue

        chunk = process_chunk(records)
        result.chunks.append(chunk)

        raw = 0
        order = 0
        for data_out, _ in chunk:
            for lane in range(RECORDS_PER_BEAT):
                row = data_out >> (ROW_BITS * lane)
                raw += row_field(row, "raw_fault")
                order += row_field(row, "order_fault")
        result.raw_faults += raw
        result.order_faults += order
        result.last_chunk_raw = raw
        result.last_chunk_order = order

    result.framing_faults = ingress.framing_faults
    return result


# stimulus

def random_chunk(generator, address_bits=32, start_time=0):
    """1,024 records in timestamp order with uniformly random addresses."""
    records = []
    time = start_time
    address_mask = (1 << address_bits) - 1
    for _ in range(RECORDS_PER_CHUNK):
        time = (time + generator.randint(1, 4)) & MASK32
        records.append(make_record(generator.getrandbits(32) & address_mask, time, generator.getrandbits(32), generator.getrandbits(1)))
    return records


def chunk_beats(records):
    beats = []
    for beat_index in range(BEATS_PER_CHUNK):
        lanes = records[RECORDS_PER_BEAT * beat_index:RECORDS_PER_BEAT * (beat_index + 1)]
        beats.append((pack_beat(lanes), int(beat_index == BEATS_PER_CHUNK - 1)))
    return beats


# beat files: one beat a line, "tlast hexdata"

def read_beats(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if not line:
                continue
            last, data = line.split()
            beats.append((int(data, 16), int(last)))
    return beats


def write_beats(path, beats, bits):
    digits = bits // 4
    with open(path, "w") as handle:
        for data, last in beats:
            handle.write(f"{last} {data:0{digits}x}\n")


# command line

def command_random(arguments):
    generator = random.Random(arguments.seed)
    beats = []
    for _ in range(arguments.chunks):
        beats += chunk_beats(random_chunk(generator, arguments.address_bits))
    write_beats(arguments.output, beats, 512)
    return 0


def command_run(arguments):
    result = run(read_beats(arguments.input))
    if arguments.output:
        write_beats(arguments.output, [beat for chunk in result.chunks for beat in chunk], 640)
    print(f"chunks {len(result.chunks)}")
    print(f"framing_faults {result.framing_faults}")
    print(f"raw_faults {result.raw_faults}")
    print(f"order_faults {result.order_faults}")
    return 0


def command_estimate(arguments):
    import mts_scatter
    low, high = (int(text) for text in arguments.depths.split("-"))
    settings = mts_scatter.Settings().merge(
        fill=arguments.fill,
        barrier=arguments.barrier,
        headroom=arguments.headroom,
        stall_latency=arguments.stall_latency,
        compare=arguments.compare,
        load=arguments.load,
    )
    rows = mts_scatter.estimate(range(low, high + 1), arguments.chunks, arguments.seed, settings)
    print(mts_scatter.format_table(rows, arguments, settings))
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    random_parser = commands.add_parser("random", help="write a beat file of random chunks")
    random_parser.add_argument("output")
    random_parser.add_argument("--chunks", type=int, default=4)
    random_parser.add_argument("--seed", type=int, default=1)
    random_parser.add_argument("--address-bits", type=int, default=32)
    random_parser.set_defaults(handler=command_random)

    run_parser = commands.add_parser("run", help="egress beats of an ingress beat file")
    run_parser.add_argument("input")
    run_parser.add_argument("--output")
    run_parser.set_defaults(handler=command_run)

    estimate_parser = commands.add_parser("estimate", help="cycle estimate of the scatter stage")
    estimate_parser.add_argument("--depths", default="4-12")
    estimate_parser.add_argument("--chunks", type=int, default=200)
    estimate_parser.add_argument("--seed", type=int, default=1)
    estimate_parser.add_argument("--fill", type=int, default=None)
    estimate_parser.add_argument("--barrier", type=int, default=None)
    estimate_parser.add_argument("--headroom", type=int, default=None)
    estimate_parser.add_argument("--stall-latency", type=int, default=None)
    estimate_parser.add_argument("--compare", type=int, default=None)
    estimate_parser.add_argument("--load", type=int, default=None)
    estimate_parser.set_defaults(handler=command_estimate)

    arguments = parser.parse_args(argv)
    return arguments.handler(arguments)


if __name__ == "__main__":
    sys.exit(main())
