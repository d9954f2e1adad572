#!/usr/bin/env python3
"""Copy a flat netlist with one gate changed: the first logic gate behind an
output port's buffers and inverters turns from AND to OR or back (NAND and
NOR alike).  Of several ports, the first with such a gate is taken."""
import argparse
import re
import sys

SWAPS = {"AND": "OR", "OR": "AND", "NAND": "NOR", "NOR": "NAND"}
OUTPUT_PINS = ("Y", "QN", "Q", "CON", "SN", "GCLK")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    drivers = {}
    cells = {}
    for match in re.finditer(r"^ (\w+) (\S+) \((.*?)\);", text, re.M | re.S):
        cell, name, pins = match.groups()
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
        cells[name] = (cell, connections, match.start())
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name

    for port in args.ports:
        found = gate_behind(port, drivers, cells)
        if isinstance(found, str):
            print(f"change_gate: {found}")
            continue
        name, cell, start = found
        kind = re.match(r"(NAND|NOR|AND|OR)", cell).group(1)
        changed = SWAPS[kind] + cell[len(kind):]
        head = f" {cell} {name} "
        if not text.startswith(head, start):
            sys.exit(f"change_gate: {name} not found where read")
        text = text[:start] + f" {changed} {name} " + text[start + len(head):]
        with open(args.output, "w") as target:
            target.write(text)
        print(f"changed: {name} from {cell} to {changed}, behind {port}")
        return
    sys.exit("change_gate: no gate changed")


def gate_behind(port, drivers, cells):
    net = port
    for _ in range(16):
        if net not in drivers:
            return f"nothing drives {net}"
        name = drivers[net]
        cell, connections, start = cells[name]
        if re.match(r"(BUF|HB|INV)", cell):
            net = connections["A"]
            continue
        if not re.match(r"(NAND|NOR|AND|OR)\d", cell):
            return f"{name} ({cell}) behind {port} is no AND, OR, NAND or NOR"
        return name, cell, start
    return f"no gate behind {port}"

if __name__ == "__main__":
    main()
