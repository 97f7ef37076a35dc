#!/usr/bin/env python3
"""Copy of a SPEF file without the nets named in a list, so that a timer estimates those nets instead."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("nets", help="file with one net name a line")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.nets) as file:
        wanted = {line.strip() for line in file if line.strip()}

    # SPEF escapes brackets in names
    escaped = {name.replace("[", "\\[").replace("]", "\\]"): name for name in wanted}
    dropped = set()
    indices = {}
    skipping = False
    with open(arguments.spef) as source, open(arguments.output, "w") as output:
        section = ""
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                key = line.split()[1]
                name = indices.get(key, key)
                skipping = name in escaped or name in wanted
                if skipping:
                    dropped.add(escaped.get(name, name))
            elif section == "map" and line.startswith("*") and len(line.split()) == 2:
                index, name = line.split()
                indices[index] = name
            if not skipping:
                output.write(line)
            if skipping and line.startswith("*END"):
                skipping = False

    missing = sorted(wanted - dropped)
    print(f"spef_without: {len(dropped)} nets left out, {len(missing)} not in the file: {' '.join(missing[:10])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
