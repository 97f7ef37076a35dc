#!/usr/bin/env python3
"""Nets of a routed DEF whose wires on M1 and M2, or vias onto them, cross any of the given cell boxes."""

import argparse
import re
import sys

LAYERS = {"M1", "M2"}
VIAS = re.compile(r"^VIA(12|23)")
POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")


def segments(wiring):
    """(layer, x1, y1, x2, y2) of each wire, via and patch in a net's routing text, in DEF units."""
    for part in re.split(r"\bNEW\b|\+ ROUTED\b", wiring):
        words = part.split()
        if not words:
            continue
        layer = words[0]
        points = []
        x = y = None
        for raw_x, raw_y in POINT.findall(part):
            x = x if raw_x == "*" else int(raw_x)
            y = y if raw_y == "*" else int(raw_y)
            points.append((x, y))
        if not points:
            continue
        rect = re.search(r"RECT \( (\S+) (\S+) (\S+) (\S+) \)", part)
        via = words[-1] if VIAS.match(words[-1]) else None
        if rect:
            x0, y0 = points[0]
            yield layer, x0 + int(rect.group(1)), y0 + int(rect.group(2)), x0 + int(rect.group(3)), y0 + int(rect.group(4))
        elif len(points) == 2:
            (xa, ya), (xb, yb) = points
            yield layer, min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb)
        if via:
            xv, yv = points[-1]
            yield "M2" if via.startswith("VIA23") else "M1", xv, yv, xv, yv


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("cells", help="lines of: name x1 y1 x2 y2, in DEF units")
    parser.add_argument("--halo", type=int, default=50, help="margin around each box, in DEF units")
    parser.add_argument("--skip", help="file of net names to leave out")
    arguments = parser.parse_args()

    boxes = []
    with open(arguments.cells) as file:
        for line in file:
            if line.strip():
                name, *corners = line.split()
                x1, y1, x2, y2 = map(int, corners)
                boxes.append((name, x1 - arguments.halo, y1 - arguments.halo, x2 + arguments.halo, y2 + arguments.halo))
    skip = set()
    if arguments.skip:
        with open(arguments.skip) as file:
            skip = {line.strip() for line in file if line.strip()}

    found = {}
    section = False
    ended = False
    statement = []
    with open(arguments.def_file) as file:
        for line in file:
            if line.startswith("NETS "):
                section = True
                continue
            if line.startswith("END NETS"):
                ended = True
                break
            if not section:
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            net = text.split()[1]
            if net in skip or "+ ROUTED" not in text:
                continue
            wiring = text[text.index("+ ROUTED"):]
            for layer, x1, y1, x2, y2 in segments(wiring):
                if layer not in LAYERS:
                    continue
                for name, bx1, by1, bx2, by2 in boxes:
                    if x1 <= bx2 and x2 >= bx1 and y1 <= by2 and y2 >= by1:
                        found.setdefault(net, set()).add(name)
    if not ended:
        print(f"nets_over: no whole NETS section in {arguments.def_file}", file=sys.stderr)
        return 1
    for net in sorted(found):
        print(net)
    print(f"nets_over: {len(found)} nets cross the {len(boxes)} cells on M1 or M2", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
