#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into inner wires."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    opening = text.index("(")
    closing = text.index(");")
    listed = [name.strip() for name in text[opening + 1:closing].split(",")]
    body = text[closing:]
    for port in args.ports:
        body, declared = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2",
                                 body, count=1, flags=re.M)
        if listed.count(port) != 1 or declared != 1:
            sys.exit(f"remove_ports: output {port} not found once in {args.netlist}")
        listed.remove(port)
    header = text[:opening + 1] + ",\n    ".join(listed)

    with open(args.output, "w") as target:
        target.write(header + body)


if __name__ == "__main__":
    main()
