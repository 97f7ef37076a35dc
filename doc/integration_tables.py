#!/usr/bin/env python3
"""Generates the tables of doc/integration.rst between its '.. generated NAME begin' and 'end' lines.

The figures are taken from the final run's reports.

Port timing comes from the block side of the views check (make views-check), clock insertion from the own check
clock-latency and the sign-off report, scan chains from the flow's chain list, power and IR drop from the sign-off
report. Run it from the repository root after make signoff, naming the run:

    python3 doc/integration_tables.py --run "second whole run (commit 68dc948)"
"""

import argparse
import json
import os
import re
import sys


INTERFACES = [
    ("Ingress", "ingress"),
    ("Egress", "egress"),
    ("AXI4-Lite", "control"),
    ("Scan (functional mode)", "scan"),
]


def fail(message):
    print(f"integration_tables: FAIL: {message}")
    sys.exit(1)


def read(path):
    if not os.path.exists(path):
        fail(f"no file {path}")
    with open(path) as file:
        return file.read()


def table(header, rows):
    """An RST simple table."""
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def block_figures(path):
    """Means, groups, worst paths and port figures written by the views check's block side."""
    figures = {"mean": {}, "group": {}, "worst": {}, "port": []}
    for number, line in enumerate(read(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "mean" and len(words) == 3:
            figures["mean"][words[1]] = float(words[2])
        elif words[0] == "group" and len(words) == 4:
            figures["group"][words[1]] = (words[2], int(words[3]))
        elif words[0] == "worst" and len(words) == 5:
            figures["worst"][(words[1], words[2])] = words[4]
        elif words[0] == "port" and len(words) == 4 and words[3] == "none":
            figures["port"].append((words[1], words[2], None))
        elif words[0] == "port" and len(words) == 7:
            figures["port"].append((words[1], words[2], tuple(float(value) for value in words[3:])))
        else:
            fail(f"unparsed line {number} of {path}: {line}")
    if not figures["group"] or not figures["port"]:
        fail(f"no groups or ports in {path}")
    return figures


def port_rows(figures, corner, prefix):
    rows = []
    for direction in ("inputs", "outputs"):
        group = f"{prefix}_{direction}"
        if group not in figures["group"]:
            fail(f"no group {group} at {corner}")
        clock, budget = figures["group"][group]
        mean = figures["mean"][clock]
        timed = [values for name_group, name, values in figures["port"] if name_group == group and values]
        untimed = sum(1 for name_group, name, values in figures["port"] if name_group == group and not values)
        if not timed:
            fail(f"no timed port in {group} at {corner}")
        if direction == "inputs":
            setup = min(values[0] for values in timed)
            hold = max(values[1] for values in timed)
        else:
            setup = max(values[0] for values in timed)
            hold = min(values[1] for values in timed)
        setup_slack = min(values[2] for values in timed)
        hold_slack = min(values[3] for values in timed)
        marks = ["" if figures["worst"].get((group, kind)) == "cells" else " (estimate)" for kind in ("setup", "hold")]
        for kind in ("setup", "hold"):
            if (group, kind) not in figures["worst"]:
                fail(f"no worst {kind} path of {group} at {corner}")
        ports = f"{len(timed)} {direction[:-1] if len(timed) == 1 else direction}"
        if untimed:
            ports += f" (+{untimed} constant or unread)"
        rows.append([corner, ports, f"{budget}", f"{setup - mean:.1f}{marks[0]}", f"{setup_slack:.1f}",
                     f"{hold - mean:.1f}{marks[1]}", f"{hold_slack:.1f}"])
    return rows, clock


def clock_range(path, corner):
    ranges = {}
    for line in read(path).splitlines():
        match = re.match(rf"clock_latency: {corner}: (\S+) (-?[0-9.]+) to (-?[0-9.]+) ps, latest at (\S+)", line)
        if match:
            ranges[match.group(1)] = (float(match.group(2)), float(match.group(3)), match.group(4))
    if not ranges:
        fail(f"no insertion delays in {path}")
    return ranges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the run that made the figures, as the document names it")
    parser.add_argument("--doc", default="doc/integration.rst")
    parser.add_argument("--views-check", default="build/checks/views")
    parser.add_argument("--clock-latency", default="build/checks/clock_latency")
    parser.add_argument("--signoff", default="build/signoff/mts/report.json")
    parser.add_argument("--chains", default="build/flow/results/scan_chains.txt")
    parser.add_argument("--limits", default="signoff/mts.limits.toml")
    parser.add_argument("--spares", help="the spare groups of the final block (make spare-list), from release 1.4 on")
    arguments = parser.parse_args()

    sections = {"ports": [], "clocks": [], "chains": [], "power": []}
    if arguments.spares:
        sections["spares"] = []

    # Port timing
    figures = {corner: block_figures(os.path.join(arguments.views_check, f"block_{corner}.txt"))
               for corner in ("SS", "FF")}
    for title, prefix in INTERFACES:
        rows = []
        for corner in ("SS", "FF"):
            corner_rows, clock = port_rows(figures[corner], corner, prefix)
            rows += corner_rows
        header = ["Corner", "Ports", "Budget", "Setup", "Slack", "Hold", "Slack"]
        sections["ports"].append(f"{title} on {clock} (ps)\n\n" + table(header, rows))

    # Clock insertion
    report = json.loads(read(arguments.signoff))
    values = report.get("figures", {})
    rows = []
    for clock in ("core_clk", "cfg_clk"):
        for corner in ("SS", "TT", "FF"):
            ranges = clock_range(os.path.join(arguments.clock_latency, f"{corner}.log"), corner)
            key = f"clock_arrival_{clock}_func_{corner}_ns"
            if clock not in ranges or key not in values:
                fail(f"no insertion delay of {clock} at {corner}")
            earliest, latest, pin = ranges[clock]
            rows.append([f"``{clock}``", corner, f"{earliest:.1f}", f"{1000 * values[key]:.1f}", f"{latest:.1f}"])
    sections["clocks"].append("Clock insertion delay (ps)\n\n" + table(["Clock", "Corner", "Min", "Mean", "Max"], rows))

    # Scan chains
    rows = []
    for number, line in enumerate(read(arguments.chains).splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 7 or not words[0].isdigit() or not words[2].isdigit():
            fail(f"unparsed line {number} of {arguments.chains}: {line}")
        rows.append([words[0], f"``{words[1]}``", words[2], f"``{words[3]}``", f"``{words[4]}``"])
    if len(rows) != 16:
        fail(f"{len(rows)} chains in {arguments.chains}, not 16")
    sections["chains"].append("Scan chains\n\n" + table(["Chain", "Clock", "Length", "Input", "Output"], rows))

    # Power on the workload
    power = report.get("checks", {}).get("power", {})
    total = next((item["text"] for item in power.get("items", []) if item["name"] == "total"), "")
    match = re.match(r"([0-9.]+) mW on the run (\S+), mode (\S+), corner (\S+)", total)
    keys = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "power_mw",
            "leakage_power_mw", "workload_ns", "workload_energy_nj"]
    if not match or any(key not in values for key in keys):
        fail(f"no power on the workload in {arguments.signoff}")
    test, mode, corner = match.group(2), match.group(3), match.group(4)
    macro = re.search(r"macro_mw = \{ *fakeram_256x128 = ([0-9.]+) *\}", read(arguments.limits))
    if not macro:
        fail(f"no SRAM power in {arguments.limits}")
    rows = [
        ["Clock tree and clock gates", f"{values['clock_power_mw']:.2f}"],
        ["Flip-flops", f"{values['sequential_power_mw']:.2f}"],
        ["Logic", f"{values['combinational_power_mw']:.2f}"],
        ["Eight SRAMs (estimate)", f"{values['macro_power_mw']:.2f}"],
        ["Total (estimate)", f"{values['power_mw']:.2f}"],
        ["of which leakage", f"{values['leakage_power_mw']:.2f}"],
    ]
    sections["power"].append(
        f"Power at {corner} on the workload ({test}, mode {mode}, {values['workload_ns']:.0f} ns, "
        f"{values['workload_energy_nj']:.0f} nJ; each SRAM at its Liberty power plus {macro.group(1)} mW)\n\n"
        + table(["Part", "mW"], rows))

    # Static IR drop
    ir = report.get("checks", {}).get("ir", {})
    rows = []
    volts = None
    for item in ir.get("items", []):
        match = re.match(r"drop/(\S+) \S+", item["name"] + " x")
        text = re.match(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([0-9.]+), ([0-9.]+)\)", item["text"])
        if not match or not text:
            fail(f"unparsed IR item {item}")
        percent, limit, millivolts = float(text.group(1)), float(text.group(2)), float(text.group(3))
        volts = millivolts / percent / 10
        rows.append([match.group(1), f"{percent:.2f} (estimate)", f"{millivolts:.2f}", f"{limit - percent:.2f}",
                     f"({text.group(5)}, {text.group(6)})"])
    notes = " ".join(ir.get("notes", []))
    sources = re.search(r"VDD at the ([0-9]+) points", notes)
    if not rows or volts is None or not sources:
        fail(f"no IR drop or supply points in {arguments.signoff}")
    sections["power"].append(
        f"Static IR drop at {volts:.2f} V, fed at {sources.group(1)} points a rail (%, mV, um)\n\n"
        + table(["Rail", "Drop", "mV", "Left for the top", "Worst at"], rows))

    # Spare groups by place and domain
    if arguments.spares:
        rows = []
        farthest = None
        for number, line in enumerate(read(arguments.spares).splitlines(), 1):
            found = re.match(r"# farthest flip-flop from a whole group: ([0-9.]+) um \((\S+)\)", line)
            if found:
                farthest = found
                continue
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 8 or not words[0].startswith("spare_g"):
                fail(f"unparsed line {number} of {arguments.spares}: {line}")
            rows.append([f"``{words[0]}``", f"``{words[1]}``", f"({words[2]}, {words[3]})", f"({words[4]}, {words[5]})",
                         words[6], f"``{words[7].replace(chr(92), '')}``"])
        if not rows or farthest is None:
            fail(f"no spare groups or no reach in {arguments.spares}")
        sections["spares"].append(
            f"Spare groups (um; every flip-flop within {farthest.group(1)} um of a whole group)\n\n"
            + table(["Group", "Clock", "Lower left", "Upper right", "Cells", "Clock driver"], rows))

    document = read(arguments.doc)
    for name, tables in sections.items():
        begin = f".. generated {name} begin"
        end = f".. generated {name} end"
        if document.count(begin) != 1 or document.count(end) != 1:
            fail(f"{arguments.doc} needs one '{begin}' and one '{end}' line")
        body = "\n\n".join(f"**{title}**\n\n{rest.lstrip()}"
                           for title, rest in (table_text.split("\n", 1) for table_text in tables))
        generated = (f"{begin}\n.. Written by doc/integration_tables.py from the reports of the {arguments.run}.\n\n"
                     f"Figures of the {arguments.run}:\n\n{body}\n\n{end}")
        start = document.index(begin)
        stop = document.index(end) + len(end)
        document = document[:start] + generated + document[stop:]
    with open(arguments.doc, "w") as file:
        file.write(document)
    count = sum(len(tables) for tables in sections.values())
    print(f"integration_tables: {count} tables written into {arguments.doc} from the {arguments.run}")


if __name__ == "__main__":
    main()
