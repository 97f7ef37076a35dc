#!/usr/bin/env python3
"""Scan shift simulation of every chain on a netlist written from the database."""

import argparse
import os
import re
import sys
import time

from kit_models import CannotRun, model_paths, rename_cells, run

CHAINS = 16
EXTRA_CYCLES = 128


def verdict(passed, text):
    print(f"scan_shift: {'PASS' if passed else 'FAIL'}: {text}")
    return 0 if passed else 1


def read_chains(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no chain list {path}")
    chains = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) < 5 or not fields[0].isdigit() or not fields[2].isdigit():
                raise CannotRun(f"unreadable line in {path}: {line.strip()}")
            chains[int(fields[0])] = {"clock": fields[1], "length": int(fields[2])}
    if sorted(chains) != list(range(CHAINS)):
        raise CannotRun(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path):
    """Drivers of nets that a chain can pass: flip-flop QN, buffers, inverters and assigns."""
    if not os.path.isfile(path):
        raise CannotRun(f"no netlist {path}")
    with open(path) as file:
        text = file.read()
    drivers = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("assign "):
            left, _, right = statement[len("assign "):].partition("=")
            drivers[net_name(left)] = ("assign", "", net_name(right))
            continue
        match = re.match(r"([A-Za-z0-9_]+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            continue
        cell, instance, body = match.groups()
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        if re.match(r"SDFH", cell) and "QN" in pins:
            drivers[pins["QN"]] = ("flop", instance, pins.get("SI", ""))
        elif re.match(r"(BUF|HB)", cell) and "Y" in pins:
            drivers[pins["Y"]] = ("buffer", instance, pins.get("A", ""))
        elif re.match(r"(INV|CKINV)", cell) and "Y" in pins:
            drivers[pins["Y"]] = ("inverter", instance, pins.get("A", ""))
        else:
            for pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"):
                if pin in pins:
                    drivers[pins[pin]] = ("other", f"{instance} ({cell})", "")
    return text, drivers


def trace_chain(drivers, index):
    """Flip-flops and inverters from scan_out back to scan_in."""
    net = f"scan_out[{index}]"
    flops = 0
    inverters = 0
    for _ in range(100000):
        if net == f"scan_in[{index}]":
            return flops, inverters, ""
        if net not in drivers:
            return flops, inverters, f"net {net} has no driver"
        kind, instance, source = drivers[net]
        if kind == "other":
            return flops, inverters, f"net {net} is driven by {instance}"
        if kind == "flop":
            flops += 1
        elif kind == "inverter":
            inverters += 1
        net = source
    return flops, inverters, "no end after 100000 cells"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--macro-model", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()
    start = time.time()

    try:
        models = model_paths()
        for path in [arguments.bench, arguments.cells, arguments.macro_model]:
            if not os.path.isfile(path):
                raise CannotRun(f"no file {path}")

        chains = read_chains(arguments.chains)
        text, drivers = read_netlist(arguments.netlist)
        print(f"scan_shift: netlist {arguments.netlist}, chains from {arguments.chains}")
        print("scan_shift: shift mode, scan_en 1, core_clk and cfg_clk at 5.0 ns, kit cell models (RVT functions for every flavour)")

        # Expected length and parity of each chain
        os.makedirs(arguments.work, exist_ok=True)
        table = []
        for index in range(CHAINS):
            length = chains[index]["length"]
            flops, inverters, problem = trace_chain(drivers, index)
            parity = (length + inverters) % 2
            note = f"netlist trace {flops} flip-flops, {inverters} inverters"
            if problem:
                note += f", {problem}"
            elif flops != length:
                note += ", not the listed length"
            print(f"scan_shift: chain {index} {chains[index]['clock']} length {length} parity {parity} ({note})")
            table += [f"{length:x}", f"{parity:x}"]
        table_path = os.path.join(arguments.work, "chains.hex")
        with open(table_path, "w") as file:
            file.write("\n".join(table) + "\n")

        netlist_path = os.path.join(arguments.work, "netlist.v")
        with open(netlist_path, "w") as file:
            file.write(rename_cells(text))

        cycles = max(chain["length"] for chain in chains.values()) + EXTRA_CYCLES
        program = os.path.join(arguments.work, "scan_shift.vvp")
        run(["iverilog", "-g2012", "-o", program, "-s", "scan_shift_tb", arguments.bench, arguments.cells]
            + models + [arguments.macro_model, netlist_path],
            os.path.join(arguments.work, "compile.log"), arguments.timeout)
        simulation_log = os.path.join(arguments.work, "simulation.log")
        run(["vvp", "-n", program, f"+chains={table_path}", f"+cycles={cycles}"], simulation_log, arguments.timeout)
    except CannotRun as error:
        return verdict(False, f"cannot run: {error}")

    # Bench results
    with open(simulation_log) as file:
        lines = [line.rstrip() for line in file if line.startswith("scan_shift_tb:")]
    for line in lines:
        print(line.replace("scan_shift_tb:", "scan_shift:", 1))
    passes = [line for line in lines if re.search(r"chain \d+ .*: pass", line)]
    failures = [line for line in lines if "FAIL" in line]
    seconds = time.time() - start
    if len(passes) == CHAINS and not failures:
        return verdict(True, f"all {CHAINS} chains shift {cycles} cycles with their length and inversion ({seconds:.0f} s)")
    if not lines:
        return verdict(False, f"cannot run: the bench printed nothing, see {simulation_log}")
    return verdict(False, f"{CHAINS - len(passes)} of {CHAINS} chains do not shift as listed ({seconds:.0f} s)")


if __name__ == "__main__":
    sys.exit(main())
