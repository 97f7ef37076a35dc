#!/usr/bin/env python3
"""Bad copies of the hand-off views for the views check, each in a folder of its own.

liberty_arc: the SS model's setup arc of s_axis_tlast 20 ps longer, the variation that the first models left out.
lef_pin: m_axis_tvalid moved from the east edge to the north edge of the LEF.
missing_lib: no FF model.
The other files are links to the good views.
"""

import argparse
import os
import re
import sys

VIEWS = ["mts.lef"] + [f"mts_{corner}{kind}.lib" for corner in ("SS", "TT", "FF") for kind in ("", "_min")]


def fail(message):
    print(f"views_faults: FAIL: {message}")
    sys.exit(1)


def link_views(good, folder, skip=()):
    os.makedirs(folder, exist_ok=True)
    for name in VIEWS:
        path = os.path.join(folder, name)
        if os.path.lexists(path):
            os.remove(path)
        if name not in skip:
            os.symlink(os.path.join(good, name), path)


def read(good, name):
    path = os.path.join(good, name)
    if not os.path.exists(path):
        fail(f"no file {path}")
    with open(path) as file:
        return file.read()


def write(folder, name, text):
    with open(os.path.join(folder, name), "w") as file:
        file.write(text)


def liberty_arc(good, folder):
    text = read(good, "mts_SS.lib")
    pin = re.search(r'\n    pin\("s_axis_tlast"\) \{\n.*?\n    \}\n', text, re.S)
    if not pin:
        fail("no pin s_axis_tlast in mts_SS.lib")
    arc = re.search(r'timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("(-?[0-9.]+)"\)', pin.group(0))
    if not arc:
        fail("no scalar setup arc on s_axis_tlast in mts_SS.lib")
    old = float(arc.group(1))
    start = pin.start() + arc.start(1)
    text = text[:start] + f"{old + 20.0:.5f}" + text[pin.start() + arc.end(1):]
    link_views(good, folder, skip=["mts_SS.lib"])
    write(folder, "mts_SS.lib", text)
    print(f"views_faults: liberty_arc: setup of s_axis_tlast at SS {old:.3f} -> {old + 20.0:.3f} ps")


def lef_pin(good, folder):
    text = read(good, "mts.lef")
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", text)
    pin = re.search(r"\n  PIN m_axis_tvalid\n.*?\n  END m_axis_tvalid\n", text, re.S)
    if not size or not pin:
        fail("no SIZE or no pin m_axis_tvalid in mts.lef")
    width, height = float(size.group(1)), float(size.group(2))
    rects = re.findall(r"RECT +([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+) ;", pin.group(0))
    if len(rects) != 1:
        fail(f"m_axis_tvalid has {len(rects)} shapes in mts.lef, not one")
    x0, y0, x1, y1 = (float(value) for value in rects[0])
    # The same shape turned upright, in the middle of the north edge
    middle = round(width / 2, 3)
    moved = f"RECT  {middle:.3f} {height - (x1 - x0):.3f} {middle + (y1 - y0):.3f} {height:.3f} ;"
    block = re.sub(r"RECT +[0-9.]+ [0-9.]+ [0-9.]+ [0-9.]+ ;", moved, pin.group(0))
    link_views(good, folder, skip=["mts.lef"])
    write(folder, "mts.lef", text[:pin.start()] + block + text[pin.end():])
    print(f"views_faults: lef_pin: m_axis_tvalid from ({x0:.3f}, {y0:.3f}) to ({middle:.3f}, {height - (x1 - x0):.3f})")


def missing_lib(good, folder):
    link_views(good, folder, skip=["mts_FF.lib"])
    print("views_faults: missing_lib: no mts_FF.lib")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("good")
    parser.add_argument("out")
    arguments = parser.parse_args()
    for name in VIEWS:
        if not os.path.exists(os.path.join(arguments.good, name)):
            fail(f"no good view {name} in {arguments.good}")
    liberty_arc(arguments.good, os.path.join(arguments.out, "liberty_arc"))
    lef_pin(arguments.good, os.path.join(arguments.out, "lef_pin"))
    missing_lib(arguments.good, os.path.join(arguments.out, "missing_lib"))


if __name__ == "__main__":
    main()
