#!/usr/bin/env python3
"""Scan chains of a flat placed netlist, traced from each scan output back to
its scan input through scan flops, buffers, inverters and hardened slices.

trace: writes one plusarg line per chain (length and inversion) for the
shift bench, and fails unless every scan flop of the level is on a chain.
cut: writes a copy of the netlist with one flop's SI tied low, the flop
halfway along the first chain."""
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){},\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", re.M)


def name(text):
    return text.strip()


class Module:
    def __init__(self, text, top):
        start = re.search(rf"^module\s+{top}\b", text, re.M)
        if not start:
            sys.exit(f"scan_chains: no module {top}")
        end = text.index("endmodule", start.end())
        self.text = text[start.start():end]
        self.outputs = set()
        for declaration in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", self.text, re.M):
            high, low, port = declaration.groups()
            if high is None:
                self.outputs.add(port)
            else:
                for bit in range(int(low), int(high) + 1):
                    self.outputs.add(f"{port}[{bit}]")
        self.instances = {}
        self.drivers = {}
        self.assigns = {}
        for match in INSTANCE.finditer(self.text):
            cell, instance, pins = match.groups()
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            instance = name(instance)
            connections = {pin: name(net) for pin, net in PIN.findall(pins)}
            self.instances[instance] = (cell, connections, match)
        for target, source in ASSIGN.findall(self.text):
            self.assigns[name(target)] = name(source)

    def add_drivers(self, block_outputs):
        for instance, (cell, connections, _) in self.instances.items():
            outputs = block_outputs.get(cell, OUTPUT_PINS)
            for pin, net in connections.items():
                if pin in outputs:
                    self.drivers[net] = (instance, cell, pin)

    def scan_flops(self):
        return [instance for instance, (cell, _, _) in self.instances.items() if cell.startswith("SDFH")]

    def trace(self, out_port, blocks):
        """Returns (flops from the scan input on, inversions, scan input)."""
        net = out_port
        flops = []
        inversions = 0
        for _ in range(1_000_000):
            if net in self.assigns:
                net = self.assigns[net]
                continue
            if net.startswith("scan_in"):
                return list(reversed(flops)), inversions, net
            if net not in self.drivers:
                raise ValueError(f"nothing drives {net} on the chain of {out_port}")
            instance, cell, pin = self.drivers[net]
            connections = self.instances[instance][1]
            if cell.startswith("SDFH"):
                flops.append(instance)
                inversions += 1
                net = connections["SI"]
            elif re.match(r"(BUF|HB)", cell):
                net = connections["A"]
            elif cell.startswith("INV"):
                inversions += 1
                net = connections["A"]
            elif cell in blocks and pin == "scan_out":
                length, block_inversions = blocks[cell]
                flops.extend([f"{instance}/chain"] * length)
                inversions += block_inversions
                net = connections["scan_in"]
            else:
                raise ValueError(f"{instance} ({cell}) pin {pin} drives {net} on the chain of {out_port}")
        raise ValueError(f"the chain of {out_port} does not end")


def scan_outputs(module):
    ports = sorted((port for port in module.outputs if port.startswith("scan_out")),
                   key=lambda port: int(re.sub(r"\D", "", port) or 0))
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("command", choices=["trace", "cut"])
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("NETLIST", "MODULE"),
                        help="a hardened block's netlist and module")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    blocks = {}
    block_outputs = {}
    for netlist, top in args.block:
        with open(netlist) as source:
            block = Module(source.read(), top)
        block.add_drivers({})
        flops, inversions, _ = block.trace("scan_out", {})
        if len(flops) != len(block.scan_flops()):
            sys.exit(f"scan_chains: {top}'s chain holds {len(flops)} of its {len(block.scan_flops())} scan flops")
        blocks[top] = (len(flops), inversions)
        block_outputs[top] = block.outputs

    with open(args.netlist) as source:
        text = source.read()
    module = Module(text, args.top)
    module.add_drivers(block_outputs)

    chains = []
    try:
        for port in scan_outputs(module):
            flops, inversions, start = module.trace(port, blocks)
            chains.append((port, start, flops, inversions))
    except ValueError as fault:
        sys.exit(f"scan_chains: {fault}")

    if args.command == "cut":
        port, start, flops, inversions = chains[0]
        victim = flops[len(flops) // 2]
        cell, connections, match = module.instances[victim]
        statement = match.group(0)
        cut = re.sub(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".SI(1'b0)", statement, count=1)
        offset = text.index(module.text) + match.start()
        with open(args.out, "w") as target:
            target.write(text[:offset] + cut + text[offset + len(statement):])
        print(f"cut: SI of {victim}, flop {len(flops) // 2 + 1} of {len(flops)} on {port}, tied low")
        return

    own = [flop for _, _, flops, _ in chains for flop in flops if not flop.endswith("/chain")]
    if sorted(own) != sorted(module.scan_flops()):
        sys.exit(f"scan_chains: the chains hold {len(own)} of the {len(module.scan_flops())} scan flops of {args.top}")
    with open(args.out, "w") as target:
        for index, (port, start, flops, inversions) in enumerate(chains):
            expected_start = port.replace("scan_out", "scan_in")
            if start != expected_start:
                sys.exit(f"scan_chains: {port} starts at {start}, not {expected_start}")
            target.write(f"+chain_{index}_length={len(flops)} +chain_{index}_invert={inversions % 2}\n")
            print(f"{start} -> {port}: {len(flops)} flops, {inversions} inversions")
        target.write(f"+chains={len(chains)}\n")


if __name__ == "__main__":
    main()
