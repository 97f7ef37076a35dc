#!/usr/bin/env python3
"""Cells and routed nets that differ between two DEF files of one block, such as a release and its ECO."""

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|ECO1_FILLER|TAPCELL)")


def read_def(path):
    """Components (name: cell and place) and nets (name: pins and wiring) of a DEF file."""
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as file:
        for line in file:
            word = line.split(None, 1)[0] if line.strip() else ""
            if word in ("COMPONENTS", "NETS") and section is None:
                section = word
                continue
            if word == "END" and line.split()[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            name = text.split()[1]
            if section == "COMPONENTS":
                # The source attribute (DIST for fillers) is compared apart from cell, place and orientation.
                source = re.search(r"\+ SOURCE (\S+)", text)
                components[name] = (re.sub(r" \+ SOURCE \S+", "", text), source.group(1) if source else "")
            else:
                head, _, wiring = text.partition("+ ROUTED")
                pins = sorted(re.findall(r"\( (\S+ \S+) \)", head))
                nets[name] = (pins, sorted(wiring.replace(" NEW ", "\n").split("\n")))
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--list", help="file for the names of the re-routed nets")
    arguments = parser.parse_args()

    components_before, nets_before = read_def(arguments.before)
    components_after, nets_after = read_def(arguments.after)

    added = sorted(set(components_after) - set(components_before))
    removed = sorted(set(components_before) - set(components_after))
    kept = set(components_before) & set(components_after)
    changed = sorted(name for name in kept if components_before[name][0] != components_after[name][0])
    sourced = sorted(name for name in kept if components_before[name][1] != components_after[name][1])
    print(f"def_changes: cells added {len(added)} ({sum(not PHYSICAL.match(name) for name in added)} logic), "
          f"removed {len(removed)} ({sum(not PHYSICAL.match(name) for name in removed)} logic), "
          f"moved or changed {len(changed)}, only the source attribute changed {len(sourced)}")
    for name in [name for name in added + removed if not PHYSICAL.match(name)] + changed:
        where = "added" if name in added else "removed" if name in removed else "changed"
        print(f"def_changes: {where} {name}")

    new_nets = sorted(set(nets_after) - set(nets_before))
    gone_nets = sorted(set(nets_before) - set(nets_after))
    rerouted = sorted(name for name in set(nets_before) & set(nets_after)
                      if nets_before[name][1] != nets_after[name][1])
    reconnected = sorted(name for name in set(nets_before) & set(nets_after)
                         if nets_before[name][0] != nets_after[name][0])
    print(f"def_changes: nets {len(nets_before)} before, {len(nets_after)} after; {len(new_nets)} new, "
          f"{len(gone_nets)} gone, {len(rerouted)} with new wiring, {len(reconnected)} with new pins")
    untouched = sorted(set(rerouted) - set(reconnected))
    print(f"def_changes: {len(untouched)} nets with new wiring and their old pins: {' '.join(untouched[:20])}")
    if arguments.list:
        with open(arguments.list, "w") as file:
            file.write("\n".join(new_nets + rerouted) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
