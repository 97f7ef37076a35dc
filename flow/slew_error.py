#!/usr/bin/env python3
"""Clock-pin slew of each clock leaf driver at its estimates and as routed, from the files that slew_error.tcl writes"""

import math
import os
import sys

VIEWS = ("tree_ss", "global_route_ss", "global_route_tt", "routed_ss", "routed_tt")
TITLES = {
    "tree_ss": "tree SS",
    "global_route_ss": "global route SS",
    "global_route_tt": "global route TT",
    "routed_ss": "routed SS",
    "routed_tt": "routed TT",
}
# Estimate against the routed view of the same corner
PAIRS = (("tree_ss", "routed_ss"), ("global_route_ss", "routed_ss"), ("global_route_tt", "routed_tt"))
LIMIT_TT = 60.0
LISTED = 10


def fail(message):
    print(f"slew_error: FAIL: {message}")
    sys.exit(1)


def read_leaves(path, view):
    if not os.path.isfile(path):
        fail(f"no leaf file {path}")
    header = {}
    leaves = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#"):
                words = line[1:].split(None, 1)
                if len(words) == 2:
                    header[words[0]] = words[1].strip()
                continue
            fields = line.split()
            if not fields:
                continue
            problem = f"{path}, line {number}: not a leaf line: {line.strip()}"
            if len(fields) != 9:
                fail(problem)
            try:
                leaf = {
                    "cell": fields[1],
                    "pins": int(fields[2]),
                    "loads": int(fields[3]),
                    "span": float(fields[4]),
                    "slew": float(fields[5]),
                    "over": int(fields[6]),
                }
                if view == "tree_ss" and fields[7:] == ["-", "-"]:
                    leaf["wire"], leaf["low"] = None, None
                else:
                    leaf["wire"], leaf["low"] = float(fields[7]), float(fields[8])
            except ValueError:
                fail(problem)
            if not (math.isfinite(leaf["slew"]) and leaf["slew"] > 0 and leaf["pins"] > 0):
                fail(problem)
            if fields[0] in leaves:
                fail(f"{path}, line {number}: {fields[0]} is listed twice")
            leaves[fields[0]] = leaf
    if header.get("view") != view:
        fail(f"{path} holds view {header.get('view')}, expected {view}")
    if not leaves:
        fail(f"no leaf in {path}")
    return header, leaves


def percentile(ordered, fraction):
    """Nearest rank: the smallest value with at least this fraction of the values at or below it."""
    rank = max(1, math.ceil(fraction * len(ordered) - 1e-9))
    return ordered[rank - 1]


def main():
    if len(sys.argv) != len(VIEWS) + 2:
        fail("usage: slew_error.py " + " ".join(view.upper() for view in VIEWS) + " REPORT")
    report_path = sys.argv[-1]
    if os.path.exists(report_path):
        os.remove(report_path)
    headers = {}
    views = {}
    for view, path in zip(VIEWS, sys.argv[1:-1]):
        headers[view], views[view] = read_leaves(path, view)

    # Every leaf in every view
    names = sorted(set().union(*(leaves.keys() for leaves in views.values())))
    for view in VIEWS:
        missing = [name for name in names if name not in views[view]]
        if missing:
            shown = " ".join(missing[:LISTED]) + (" ..." if len(missing) > LISTED else "")
            fail(f"{TITLES[view]} lacks {len(missing)} of {len(names)} leaves: {shown}")
    routed = views["routed_tt"]
    slew = {view: {name: views[view][name]["slew"] for name in names} for view in VIEWS}
    moved = [name for name in names if len({views[view][name]["pins"] for view in VIEWS}) > 1]
    resized = [name for name in names if len({views[view][name]["cell"] for view in VIEWS}) > 1]

    lines = ["clock-pin slew of each clock leaf driver, worst pin, estimate and routed (written by flow/slew_error.py)"]
    for view in VIEWS:
        header = headers[view]
        lines.append(f"{TITLES[view]}: {header.get('database')}, {header.get('parasitics')}")
    lines.append("leaf: the driver of the net of a register or SRAM clock pin; span: half perimeter of its net's pins")
    lines.append("error: routed minus estimate at the same corner, positive where the estimate was fast")
    lines.append("percentiles: nearest rank")
    lines.append(f"leaves: {len(names)}, clock pins: {sum(leaf['pins'] for leaf in routed.values())}")
    lines.append(f"leaves whose pin count differs between views: {len(moved)}")
    lines.append(f"leaves whose cell differs between views: {len(resized)}")
    counts = ", ".join(f"{TITLES[view]} {sum(leaf['over'] for leaf in views[view].values())}" for view in VIEWS)
    lines.append(f"clock pins over {LIMIT_TT:.0f} ps: {counts}")
    lines.append("")

    # Error distribution
    lines.append("error by estimate (ps; ratio routed / estimate)")
    lines.append(f"  {'estimate':<32} {'worst':>7} {'99th':>7} {'median':>7} {'mean':>7} {'least':>7}"
                 f" {'ratio worst':>11} {'ratio 99th':>10}")
    for estimate, final in PAIRS:
        errors = sorted(slew[final][name] - slew[estimate][name] for name in names)
        ratios = sorted(slew[final][name] / slew[estimate][name] for name in names)
        worst = max(names, key=lambda name: slew[final][name] - slew[estimate][name])
        label = f"{TITLES[estimate]} to {TITLES[final]}"
        lines.append(f"  {label:<32} {errors[-1]:>+7.2f} {percentile(errors, 0.99):>+7.2f}"
                     f" {percentile(errors, 0.5):>+7.2f} {sum(errors) / len(errors):>+7.2f} {errors[0]:>+7.2f}"
                     f" {ratios[-1]:>11.3f} {percentile(ratios, 0.99):>10.3f}")
        lines.append(f"    worst at {worst} ({views[estimate][worst]['cell']}, {slew[estimate][worst]:.2f} to"
                     f" {slew[final][worst]:.2f} ps)")
    lines.append("")

    # Leaves over the limit as routed
    offenders = sorted((name for name in names if slew["routed_tt"][name] > LIMIT_TT),
                       key=lambda name: -slew["routed_tt"][name])
    lines.append(f"leaves over {LIMIT_TT:.0f} ps at TT as routed: {len(offenders)}")
    lines.append("  slews in ps: tree SS, global route SS and TT, routed SS and TT; pins over the limit as routed;"
                 " wire and its part on M1 to M3 in um, global route and routed")
    lines.append(f"  {'leaf':<44} {'cell':<20} {'pins':>4} {'span':>6} {'tree':>6} {'grt SS':>6} {'grt TT':>6}"
                 f" {'SS':>6} {'TT':>6} {'over':>4} {'grt wire':>13} {'routed wire':>13}")
    for name in offenders:
        leaf = routed[name]
        grt = views["global_route_tt"][name]
        lines.append(f"  {name:<44} {leaf['cell']:<20} {leaf['pins']:>4} {leaf['span']:>6.1f}"
                     + "".join(f" {slew[view][name]:>6.2f}" for view in VIEWS)
                     + f" {leaf['over']:>4} {grt['wire']:>6.1f} {grt['low']:>6.1f} {leaf['wire']:>6.1f}"
                     f" {leaf['low']:>6.1f}")
    lines.append("")

    # Thresholds on each estimate that catch these leaves
    # The threshold is the lowest estimate among them, and every leaf at or above it would be resized.
    lines.append(f"thresholds that flag every leaf over {LIMIT_TT:.0f} ps at TT as routed")
    lines.append(f"  {'estimate':<16} {'threshold':>9} {'flagged':>7} {'others':>6} {'next below':>10}"
                 f" {'60 - worst error':>16} {'flagged':>7} {'60 - 99th':>9} {'flagged':>7}")
    for estimate in ("tree_ss", "global_route_ss", "global_route_tt"):
        values = slew[estimate]
        final = "routed_tt" if estimate.endswith("tt") else "routed_ss"
        errors = sorted(slew[final][name] - values[name] for name in names)
        fields = []
        for margin in (errors[-1], percentile(errors, 0.99)):
            limit = LIMIT_TT - margin
            fields.append(f"{limit:>7.2f} {sum(1 for name in names if values[name] >= limit):>7}")
        if offenders:
            threshold = math.floor(min(values[name] for name in offenders) * 10) / 10
            flagged = [name for name in names if values[name] >= threshold]
            below = [values[name] for name in names if values[name] < threshold]
            others = len([name for name in flagged if name not in offenders])
            lines.append(f"  {TITLES[estimate]:<16} {threshold:>9.1f} {len(flagged):>7} {others:>6}"
                         f" {max(below) if below else 0:>10.2f} {fields[0]:>25} {fields[1]:>17}")
        else:
            lines.append(f"  {TITLES[estimate]:<16} {'-':>9} {'-':>7} {'-':>6} {'-':>10} {fields[0]:>25}"
                         f" {fields[1]:>17}")
    lines.append("  60 - worst error, 60 - 99th: the limit less the estimate's error at its own corner, the leaves"
                 " at or above it")
    lines.append("")

    # Largest errors
    for estimate, final in PAIRS:
        lines.append(f"largest errors, {TITLES[estimate]} to {TITLES[final]} (error, estimate, routed, cell, pins,"
                     " span, leaf)")
        ranked = sorted(names, key=lambda name: slew[estimate][name] - slew[final][name])
        for name in ranked[:LISTED]:
            leaf = views[final][name]
            lines.append(f"  {slew[final][name] - slew[estimate][name]:+7.2f} {slew[estimate][name]:7.2f}"
                         f" {slew[final][name]:7.2f}  {leaf['cell']:<20} {leaf['pins']:>4} {leaf['span']:>6.1f}"
                         f"  {name}")
        lines.append("")

    temporary = report_path + ".tmp"
    with open(temporary, "w") as file:
        file.write("\n".join(lines))
    os.replace(temporary, report_path)
    print("\n".join(lines))
    print(f"slew_error: written to {report_path}")


if __name__ == "__main__":
    main()
