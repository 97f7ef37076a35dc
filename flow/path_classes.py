"""Classes of failing setup paths from flow/placed_timing.tcl, with each class's worst path: logic depth and wire.

Usage: path_classes.py PATHS_JSON REPORT

Reads the classes that placed_timing.tcl wrote (start and end by port, unit, gate or SRAM) and appends to REPORT a
table of them, worst first: failing endpoints, worst slack, the sum of their slacks, and for the worst path the
cells on it (launch register included), how many of those are buffers or inverters, the delay in cells and in
wires, and the wire length from driver to load added up along the path.
"""

import json
import sys


def path_figures(path):
    """Cells, buffers, cell delay, wire delay (ps) and wire length (um) of one timed path."""
    points = path["source_path"]
    cells = 0
    buffers = 0
    cell_ps = 0.0
    wire_ps = 0.0
    length_um = 0.0
    for before, after in zip(points, points[1:]):
        step_ps = (after["arrival"] - before["arrival"]) * 1e12
        if before["instance"] and before["instance"] == after["instance"]:
            cells += 1
            cell_ps += step_ps
            if after["cell"].startswith(("BUF", "INV", "HB")):
                buffers += 1
        else:
            wire_ps += step_ps
            length_um += (abs(after["x"] - before["x"]) + abs(after["y"] - before["y"])) * 1e6
    return cells, buffers, cell_ps, wire_ps, length_um


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: path_classes.py PATHS_JSON REPORT")
    with open(sys.argv[1]) as handle:
        text = handle.read()
    # OpenSTA escapes the brackets of hierarchical names, which JSON does not allow
    text = text.replace("\\[", "[").replace("\\]", "]")
    classes = json.loads(text)["classes"]
    rows = []
    for entry in classes:
        checks = entry["path"]["checks"]
        if not checks:
            sys.exit(f"path_classes: no path for the class {entry['class']}")
        rows.append((entry["worst_ps"], entry, path_figures(checks[0])))
    rows.sort(key=lambda row: row[0])
    with open(sys.argv[2], "a") as report:
        report.write(f"\nclasses of failing paths: {len(rows)}\n")
        report.write(f"{'worst ps':>9} {'ends':>6} {'TNS ps':>10} {'cells':>5} {'bufs':>4} {'cell ps':>7} "
                     f"{'wire ps':>7} {'wire um':>7}  class (worst path)\n")
        for worst, entry, (cells, buffers, cell_ps, wire_ps, length_um) in rows:
            check = entry["path"]["checks"][0]
            report.write(f"{worst:9.1f} {entry['endpoints']:6d} {entry['tns_ps']:10.1f} {cells:5d} {buffers:4d} "
                         f"{cell_ps:7.1f} {wire_ps:7.1f} {length_um:7.1f}  {entry['class']} "
                         f"({check['startpoint']} to {check['endpoint']})\n")
    print(f"path_classes: {len(rows)} classes added to {sys.argv[2]}")


if __name__ == "__main__":
    main()
