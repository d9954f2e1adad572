#!/usr/bin/env python3
"""Copy of a SPEF without the named nets, so that a timer estimates those
nets again instead of reading wires that an ECO changed."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("nets", help="file with one net name a line")
    parser.add_argument("out")
    args = parser.parse_args()

    names = set(open(args.nets).read().split())
    index = {}
    left_out = 0
    with open(args.spef) as source, open(args.out, "w") as target:
        section = None
        skipping = False
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith(("*PORTS", "*D_NET")):
                section = "nets"
            if section == "map":
                match = re.match(r"(\*\d+)\s+(\S+)", line)
                if match:
                    index[match.group(1)] = match.group(2).replace("\\", "")
            if line.startswith("*D_NET"):
                key = line.split()[1]
                skipping = index.get(key, key).replace("\\", "") in names
                left_out += skipping
            if not skipping:
                target.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    print(f"spef_without: {left_out} of {len(names)} nets left out of {args.out}")
    if left_out == 0 and names:
        sys.exit("spef_without: none of the nets was found")


if __name__ == "__main__":
    main()
