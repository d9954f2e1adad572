#!/usr/bin/env python3
"""Functional ECO patch: the changed registers' fan-in cones of a new netlist,
written as edits on the start layout's netlist."""

import argparse
import fnmatch
import gzip
import random
import re
import sys
from pathlib import Path

sys.setrecursionlimit(200000)

VECTORS = 4096
MASK = (1 << VECTORS) - 1

# A net is taken from the start only when its signature has at least this
# many ones and zeros.  Rare or constant functions (a wide compare, a tie)
# look alike on random vectors, so their gates are copied instead.
LEAST_MIXED = 64


# ---------------------------------------------------------------- Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            cells[name] = parse_cell(body)
    return cells


def group_body(text, open_brace):
    depth = 0
    for index in range(open_brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_brace + 1:index]
    raise ValueError("unbalanced Liberty group")


def parse_cell(body):
    cell = {"pins": {}, "sequential": False}
    if re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
        cell["sequential"] = True
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)\s*\{", body):
        kind, name = match.groups()
        pin_body = group_body(body, match.end() - 1)
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
        width = 1
        if kind == "bus":
            width = None
        cell["pins"][name] = {
            "direction": direction.group(1) if direction else "input",
            "function": function.group(1) if function else None,
            "bus": width is None,
        }
    return cell


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    code = compile(expression, "<liberty>", "eval")
    return names, code


# ---------------------------------------------------------------- netlist
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens_of(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


class Netlist:
    def __init__(self, path, cells, macro_widths):
        self.cells = cells
        self.macro_widths = macro_widths
        self.widths = {}
        self.ports = {}
        self.insts = {}
        self.assigns = []
        self.parse(tokens_of(Path(path).read_text()))
        self.connect()

    def parse(self, tokens):
        position = tokens.index("module")
        position = tokens.index(";", position) + 1
        while tokens[position] != "endmodule":
            word = tokens[position]
            if word in ("input", "output", "inout", "wire"):
                position = self.declaration(tokens, position)
            elif word == "assign":
                end = tokens.index(";", position)
                equal = tokens.index("=", position)
                left = self.expand(tokens[position + 1:equal])
                right = self.expand(tokens[equal + 1:end])
                self.assigns.extend(zip(left, right))
                position = end + 1
            else:
                position = self.instance(tokens, position)

    def declaration(self, tokens, position):
        kind = tokens[position]
        end = tokens.index(";", position)
        body = tokens[position + 1:end]
        low = high = None
        if body and body[0] == "[":
            high, low = int(body[1]), int(body[3])
            body = body[5:]
        for name in [token for token in body if token != ","]:
            if high is not None:
                self.widths[name] = (high, low)
            if kind != "wire":
                for bit in self.bits(name):
                    self.ports[bit] = kind
        return end + 1

    def bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def expand(self, expression):
        expression = [token for token in expression if token not in ("{", "}")]
        bits = []
        index = 0
        while index < len(expression):
            token = expression[index]
            if token == ",":
                index += 1
                continue
            if re.match(r"\d+'[bB]", token):
                size, value = token.split("'")
                digits = value[1:].replace("_", "")
                bits.extend(f"1'b{digit}" for digit in digits.rjust(int(size), "0"))
                index += 1
                continue
            if index + 1 < len(expression) and expression[index + 1] == "[":
                if expression[index + 3] == ":":
                    high, low = int(expression[index + 2]), int(expression[index + 4])
                    step = -1 if high >= low else 1
                    bits.extend(f"{token}[{bit}]" for bit in range(high, low + step, step))
                    index += 6
                else:
                    bits.append(f"{token}[{expression[index + 2]}]")
                    index += 4
                continue
            bits.extend(self.bits(token))
            index += 1
        return bits

    def instance(self, tokens, position):
        cell, name = tokens[position], tokens[position + 1]
        assert tokens[position + 2] == "(", (cell, name)
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            assert tokens[position] == ".", tokens[position:position + 5]
            pin = tokens[position + 1]
            depth = 0
            start = position + 3
            end = start
            while True:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            bits = self.expand(tokens[start:end])
            if len(bits) == 1 and pin not in self.macro_widths.get(cell, {}):
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            position = end + 1
        self.insts[name] = (cell, pins)
        return tokens.index(";", position) + 1

    def pin_direction(self, cell, pin):
        base = pin.split("[")[0]
        info = self.cells.get(cell, {}).get("pins", {})
        if pin in info:
            return info[pin]["direction"]
        if base in info:
            return info[base]["direction"]
        raise KeyError(f"no direction for {cell}/{pin}")

    def connect(self):
        self.driver = {}
        self.loads = {}
        for bit, kind in self.ports.items():
            if kind == "input":
                self.driver[bit] = ("port", bit)
            else:
                self.loads.setdefault(bit, []).append(("port", bit))
        for left, right in self.assigns:
            self.driver[left] = ("assign", right)
            self.loads.setdefault(right, []).append(("assign", left))
        for name, (cell, pins) in self.insts.items():
            for pin, net in pins.items():
                if net.startswith("1'b"):
                    continue
                if self.pin_direction(cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_register(self, name):
        cell = self.insts[name][0]
        return self.cells.get(cell, {}).get("sequential", False)

    def is_macro(self, name):
        return self.insts[name][0] in self.macro_widths


# ---------------------------------------------------------------- signatures
class Signatures:
    """Values of every net on random vectors, with registers, ports and
    block outputs as free inputs, named alike in both netlists."""

    def __init__(self, netlist, seed_values, functions):
        self.netlist = netlist
        self.values = {}
        self.seed_values = seed_values
        self.functions = functions

    def source(self, key):
        if key not in self.seed_values:
            self.seed_values[key] = random.getrandbits(VECTORS)
        return self.seed_values[key]

    def of(self, net):
        if net in self.values:
            return self.values[net]
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return MASK
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = self.source("undriven:" + current)
                stack.pop()
                continue
            name, pin = driver
            if name == "port":
                self.values[current] = self.source("port:" + pin)
                stack.pop()
                continue
            if name == "assign":
                if pin.startswith("1'b"):
                    self.values[current] = 0 if pin == "1'b0" else MASK
                    stack.pop()
                elif pin in self.values:
                    self.values[current] = self.values[pin]
                    stack.pop()
                else:
                    stack.append(pin)
                continue
            cell, pins = self.netlist.insts[name]
            if self.netlist.is_macro(name):
                self.values[current] = self.source(f"macro:{name}/{pin}")
                stack.pop()
                continue
            info = self.netlist.cells[cell]
            function = info["pins"][pin]["function"]
            if info["sequential"]:
                state = self.source("register:" + name)
                if function and "IQN" in function or pin.startswith("QN"):
                    state = ~state & MASK
                self.values[current] = state
                stack.pop()
                continue
            names, code = self.functions.setdefault(function, compile_function(function))
            pending = [pins[input_pin] for input_pin in names
                       if pins[input_pin] not in self.values and not pins[input_pin].startswith("1'b")]
            if pending:
                stack.extend(pending)
                continue
            inputs = {input_pin: self.of_ready(pins[input_pin]) for input_pin in names}
            self.values[current] = eval(code, {}, inputs) & MASK
            stack.pop()
        return self.values[net]

    def of_ready(self, net):
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return MASK
        return self.values[net]


def mixed(value):
    ones = bin(value).count("1")
    return LEAST_MIXED <= ones <= VECTORS - LEAST_MIXED


# ---------------------------------------------------------------- the patch
def cell_kind(cell):
    match = re.match(r"([A-Z]+[0-9]*)x", cell)
    return match.group(1) if match else cell


def through_buffers(netlist, net):
    while True:
        driver = netlist.driver.get(net)
        if not driver or driver[0] not in netlist.insts or netlist.is_register(driver[0]) or netlist.is_macro(driver[0]):
            return net
        if cell_kind(netlist.insts[driver[0]][0]) not in ("BUF", "HB1", "HB2", "HB3", "HB4"):
            return net
        net = netlist.insts[driver[0]][1][data_pins(netlist, driver[0])[0]]


def frontier_nets(new, start, new_values, start_values, entry, removed_registers):
    """Start nets where a changed pin's cone first differs from the new
    netlist's, each with the new net whose function it must take.  Below a
    gate that matches, every input is followed; where an input cannot be
    made equal so, the gate's own output net is the one to change.  None
    where the pin cannot be reached so."""
    memo = {}

    # A net of a gate or of a removed register can take new logic.
    def rewirable(net):
        driver = start.driver.get(net)
        return (driver and driver[0] in start.insts and not start.is_macro(driver[0])
                and (not start.is_register(driver[0]) or driver[0] in removed_registers)
                and all(name in start.insts for name, pin in start.loads.get(net, [])))

    def descend(new_net, start_net):
        key = (new_net, start_net)
        if key in memo:
            return memo[key]
        memo[key] = None
        if new_values.of(new_net) == start_values.of(start_net):
            memo[key] = {}
            return memo[key]
        new_net = through_buffers(new, new_net)
        start_net = through_buffers(start, start_net)
        new_driver = new.driver.get(new_net)
        start_driver = start.driver.get(start_net)
        gates = all(driver and driver[0] in netlist.insts and not netlist.is_register(driver[0])
                    and not netlist.is_macro(driver[0])
                    for netlist, driver in ((new, new_driver), (start, start_driver)))
        if gates and cell_kind(new.insts[new_driver[0]][0]) == cell_kind(start.insts[start_driver[0]][0]) \
                and new_driver[1] == start_driver[1]:
            new_pins = new.insts[new_driver[0]][1]
            start_pins = start.insts[start_driver[0]][1]
            below = {}
            for pin in data_pins(new, new_driver[0]):
                found = descend(new_pins[pin], start_pins[pin])
                if found is None or not merge_nets(new_values, below, found):
                    below = None
                    break
            if below is not None:
                memo[key] = below
                return below
        if rewirable(start_net):
            memo[key] = {start_net: new_net}
        return memo[key]

    return descend(entry[2], entry[3])


def merge_nets(new_values, into, found):
    for start_net, new_net in found.items():
        if start_net in into and new_values.of(into[start_net]) != new_values.of(new_net):
            return False
        into[start_net] = new_net
    return True


def fan_in(netlist, nets):
    """Every net in the combinational fan-in of the given nets, themselves
    included."""
    seen = set()
    work = list(nets)
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if not driver or driver[0] not in netlist.insts or netlist.is_register(driver[0]) \
                or netlist.is_macro(driver[0]):
            continue
        work.extend(netlist.insts[driver[0]][1][pin] for pin in data_pins(netlist, driver[0]))
    return seen


def data_pins(netlist, name):
    cell, pins = netlist.insts[name]
    info = netlist.cells[cell]
    found = []
    for pin in sorted(pins):
        if netlist.pin_direction(cell, pin) != "input":
            continue
        if info["sequential"]:
            if pin in ("D", "ENA"):
                found.append(pin)
        else:
            found.append(pin)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--macro-lib", nargs="+", default=[], help="Liberty of blocks, taken as black boxes")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--tcl", required=True, help="edits, as Tcl calls to the ECO stage's procedures")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rewire", action="store_true",
                        help="give the start's nets of changed function the new logic, where the cones match above them")
    parser.add_argument("--inserted", nargs="*", default=["scan_*"],
                        help="ports and block pins that the layout adds or rewires, not compared")
    args = parser.parse_args()

    def inserted(name):
        return any(fnmatch.fnmatchcase(name.split("[")[0], pattern) for pattern in args.inserted)

    random.seed(args.seed)

    cells = read_liberty(args.lib)
    macro_widths = {}
    for path in args.macro_lib:
        for name, cell in read_liberty([path]).items():
            cells[name] = cell
            macro_widths[name] = {pin for pin, info in cell["pins"].items() if info["bus"]}
    new = Netlist(args.new, cells, macro_widths)
    start = Netlist(args.start, cells, macro_widths)

    seeds = {}
    functions = {}
    new_values = Signatures(new, seeds, functions)
    start_values = Signatures(start, seeds, functions)

    # Index of the start's nets by value
    by_value = {}
    for net in sorted(set(start.driver) | set(start.loads)):
        if net.startswith("1'b"):
            continue
        value = start_values.of(net)
        by_value.setdefault(value, []).append(net)

    def start_net_for(value):
        candidates = by_value.get(value)
        if not candidates:
            return None
        direct = [net for net in candidates if start.driver.get(net, ("", ""))[0] in ("port",)
                  or (start.driver.get(net, ("assign", ""))[0] not in ("assign",)
                      and start.driver[net][0] in start.insts
                      and (start.is_register(start.driver[net][0]) or start.is_macro(start.driver[net][0])))]
        return sorted(direct or candidates)[0]

    # Endpoints: data pins of registers, clock gates and blocks, and outputs
    new_registers = {name for name in new.insts if new.is_register(name)}
    start_registers = {name for name in start.insts if start.is_register(name)}
    added_registers = sorted(new_registers - start_registers)
    removed_registers = sorted(name for name in start_registers - new_registers
                               if start.insts[name][0].startswith(("SDF", "DFF")))
    changed = []
    for name in sorted(new_registers & start_registers) + sorted(n for n in new.insts if new.is_macro(n)):
        for pin in data_pins(new, name):
            if new.is_macro(name) and inserted(pin):
                continue
            new_net = new.insts[name][1].get(pin)
            start_net = start.insts[name][1].get(pin)
            if new_net is None or start_net is None:
                continue
            if new_values.of(new_net) != start_values.of(start_net):
                changed.append((name, pin, new_net, start_net))
    for bit, kind in sorted(new.ports.items()):
        if inserted(bit):
            continue
        if kind == "output" and start_values.of(bit) != new_values.of(bit):
            raise SystemExit(f"eco_cones: output {bit} changes function, which the ECO does not take")

    # A removed register whose value the patched netlist now computes from
    # other registers (s2_reject as the OR of its terms, say) is replaced by
    # that logic on its own output net, which keeps every load and the
    # start's gates behind it.  A changed pin that such a replacement makes
    # equal again needs no copied cone.
    substitutes = {}
    resolved = set()
    for name in removed_registers:
        trial = dict(seeds)
        trial["register:" + name] = random.getrandbits(VECTORS)
        moved = Signatures(start, trial, functions)
        dependent = [entry for entry in changed if moved.of(entry[3]) != start_values.of(entry[3])]
        if not dependent:
            continue
        candidates = set()
        pending = [entry[2] for entry in dependent]
        while pending:
            net = pending.pop()
            if net in candidates or net.startswith("1'b"):
                continue
            candidates.add(net)
            driver = new.driver.get(net)
            if not driver or driver[0] in ("port", "assign") or new.is_register(driver[0]) or new.is_macro(driver[0]):
                continue
            cell_name, pins = new.insts[driver[0]]
            pending.extend(pins[pin] for pin in data_pins(new, driver[0]))
        for candidate in sorted(candidates):
            trial = dict(seeds)
            trial["register:" + name] = new_values.of(candidate)
            replaced = Signatures(start, trial, functions)
            if all(replaced.of(entry[3]) == new_values.of(entry[2]) for entry in dependent):
                substitutes[name] = candidate
                resolved.update(id(entry) for entry in dependent)
                break
    remaining = [entry for entry in changed if id(entry) not in resolved]

    # With --rewire, the cones of the changed pins are followed down both
    # netlists while their gates match (buffers of the start skipped), to the
    # nets where the function first differs, and those start nets take a
    # copy of the new logic for all their loads, so that the gates above
    # them stay.  Random simulation then checks every register pin and
    # output.  A pin whose nets clash with another's, or whose nets change a
    # pin that should keep its function, takes its own copied cone, and the
    # check is made again.
    rewired = {}
    if args.rewire and remaining:
        routes = {id(entry): frontier_nets(new, start, new_values, start_values, entry, set(removed_registers))
                  for entry in remaining}
        kept = [entry for entry in remaining if routes[id(entry)] is not None]
        while kept:
            rewired = {}
            clashing = [entry for entry in kept if not merge_nets(new_values, rewired, routes[id(entry)])]
            if clashing:
                kept = [entry for entry in kept if entry not in clashing]
                continue
            trial = Signatures(start, seeds, functions)
            for start_net, new_net in rewired.items():
                trial.values[start_net] = new_values.of(new_net)
            for entry in remaining:
                if entry not in kept:
                    trial.values[entry[3]] = new_values.of(entry[2])
            differing = []
            for name in sorted(new_registers & start_registers):
                for pin in data_pins(new, name):
                    new_net = new.insts[name][1].get(pin)
                    start_net = start.insts[name][1].get(pin)
                    if new_net is not None and start_net is not None and trial.of(start_net) != new_values.of(new_net):
                        differing.append(start_net)
            for bit, kind in new.ports.items():
                if kind == "output" and not inserted(bit) and trial.of(bit) != new_values.of(bit):
                    differing.append(bit)
            if not differing:
                break
            reached = fan_in(start, differing)
            bad = {net for net in rewired if net in reached}
            kept = [entry for entry in kept if not bad & set(routes[id(entry)])] if bad else []
            rewired = {}
        if not kept:
            rewired = {}
        remaining = [entry for entry in remaining if entry not in kept]
        print(f"eco_cones: {len(kept)} of the changed pins kept by rewiring {len(rewired)} start nets")

    lines = []
    copied = {}
    inverters = 0
    made_nets = {}
    referenced = set()
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return f"{args.prefix}_{kind}_{counter[0]}"

    def net_for(new_net):
        nonlocal inverters
        if new_net in made_nets:
            return made_nets[new_net]
        if new_net in ("1'b0", "1'b1"):
            raise SystemExit(f"eco_cones: a copied gate takes the constant {new_net}")
        value = new_values.of(new_net)
        driver = new.driver.get(new_net)
        is_new_register = driver and driver[0] in added_registers
        if not is_new_register and mixed(value):
            found = start_net_for(value)
            if found:
                made_nets[new_net] = found
                return found
            found = start_net_for(~value & MASK)
            if found:
                referenced.add(found)
                net = fresh("net")
                cell = fresh("inv")
                lines.append(f"eco_net {net}")
                lines.append(f"eco_cell {cell} INVx1_ASAP7_75t_R")
                lines.append(f"eco_connect {cell} A {{{found}}}")
                lines.append(f"eco_connect {cell} Y {net}")
                inverters += 1
                made_nets[new_net] = net
                return net
        if driver is None or driver[0] in ("port", "assign"):
            raise SystemExit(f"eco_cones: {new_net} has no gate to copy and no net in the start")
        name, pin = driver
        net = fresh("net")
        made_nets[new_net] = net
        lines.append(f"eco_net {net}")
        if is_new_register:
            lines.append(f"eco_connect {{{name}}} {pin} {net}")
            return net
        cell_name, pins = new.insts[name]
        if new.is_macro(name) or new.cells[cell_name]["sequential"]:
            raise SystemExit(f"eco_cones: {new_net} comes from {name}, which is not in the start")
        cell = copied.get(name)
        if cell is None:
            cell = fresh("cell")
            copied[name] = cell
            lines.append(f"eco_cell {cell} {cell_name}")
        lines.append(f"eco_connect {cell} {pin} {net}")
        for input_pin in data_pins(new, name):
            lines.append(f"eco_connect {cell} {input_pin} {{{net_for(pins[input_pin])}}}")
        return net

    # New registers, their data cones, then the changed pins
    for name in added_registers:
        cell_name = new.insts[name][0]
        lines.append(f"eco_flop {{{name}}} {cell_name}")
    for name in added_registers:
        for pin in data_pins(new, name):
            lines.append(f"eco_connect {{{name}}} {pin} {{{net_for(new.insts[name][1][pin])}}}")
    old_nets = []
    for name, pin, new_net, start_net in remaining:
        lines.append(f"eco_connect {{{name}}} {pin} {{{net_for(new_net)}}}")
        old_nets.append(start_net)
    # A scan input stays on its net: the chain is joined again around a
    # removed flop, and new flops are stitched, by the ECO stage.
    moved_loads = {}
    for start_net, new_net in sorted(rewired.items()):
        target = net_for(new_net)
        moved_loads[start_net] = [(name, pin) for name, pin in start.loads.get(start_net, []) if pin not in ("SI", "SE")]
        for name, pin in moved_loads[start_net]:
            lines.append(f"eco_connect {{{name}}} {pin} {{{target}}}")
        old_nets.append(start_net)
    replaced_outputs = {}
    for name, candidate in substitutes.items():
        source = net_for(candidate)
        for pin, net in start.insts[name][1].items():
            if start.pin_direction(start.insts[name][0], pin) != "output":
                continue
            cell = fresh("cell")
            master = "INVx2_ASAP7_75t_R" if pin.startswith("QN") else "BUFx2_ASAP7_75t_R"
            replaced_outputs[name] = (cell, net)
            lines.append(f"eco_cell {cell} {master}")
            lines.append(f"eco_connect {cell} A {{{source}}}")
            inverters += 1

    # Removed registers, then every gate left without loads
    used = set(made_nets.values()) | referenced
    removed = set(removed_registers)
    for name in removed_registers:
        lines.append(f"eco_remove_flop {{{name}}}")
        if name in replaced_outputs:
            cell, net = replaced_outputs[name]
            lines.append(f"eco_connect {cell} Y {{{net}}}")
            used.add(net)
        old_nets.extend(net for pin, net in start.insts[name][1].items()
                        if start.pin_direction(start.insts[name][0], pin) == "input" and pin not in ("CLK", "SE", "SI"))
    loads = {net: list(items) for net, items in start.loads.items()}
    for name, pin, new_net, start_net in remaining:
        loads[start_net] = [item for item in loads.get(start_net, []) if item != (name, pin)]
    for start_net, moved in moved_loads.items():
        loads[start_net] = [item for item in loads.get(start_net, []) if item not in moved]
    for name in removed_registers:
        for pin, net in start.insts[name][1].items():
            if start.pin_direction(start.insts[name][0], pin) == "input":
                loads[net] = [item for item in loads.get(net, []) if item[0] != name]
    swept = []
    work = list(old_nets)
    while work:
        net = work.pop()
        if net in used or loads.get(net):
            continue
        driver = start.driver.get(net)
        if not driver or driver[0] in ("port", "assign") or driver[0] in removed:
            continue
        name = driver[0]
        if start.is_register(name) or start.is_macro(name):
            continue
        cell_name, pins = start.insts[name]
        outputs = [pin_net for pin, pin_net in pins.items() if start.pin_direction(cell_name, pin) == "output"]
        if any(loads.get(output) or output in used for output in outputs):
            continue
        removed.add(name)
        swept.append(name)
        for pin, pin_net in pins.items():
            if start.pin_direction(cell_name, pin) == "input":
                loads[pin_net] = [item for item in loads.get(pin_net, []) if item[0] != name]
                work.append(pin_net)
    for name in sorted(swept):
        lines.append(f"eco_remove {{{name}}}")

    with open(args.tcl, "w") as handle:
        handle.write("# Generated by scripts/eco_cones.py from the patched netlist and the start layout's\n")
        handle.write("\n".join(lines) + "\n")

    units = {}
    for name in added_registers:
        unit = name.rsplit(".", 1)[0]
        units[unit] = units.get(unit, 0) + 1
    with open(args.summary, "w") as handle:
        handle.write(f"flops_added {len(added_registers)}\n")
        handle.write(f"flops_removed {len(removed_registers)}\n")
        handle.write(f"gates_copied {len(copied)}\n")
        handle.write(f"inverters_added {inverters}\n")
        handle.write(f"gates_swept {len(swept)}\n")
        handle.write(f"pins_changed {len(changed)}\n")
        handle.write(f"pins_kept_by_replacement {len(changed) - len(remaining)}\n")
        handle.write(f"nets_rewired {len(rewired)}\n")
        for start_net, new_net in sorted(rewired.items()):
            handle.write(f"rewired {start_net} to the logic of {new_net}, {len(moved_loads[start_net])} loads\n")
        for name, candidate in substitutes.items():
            handle.write(f"replaced {name} by the logic of {candidate}\n")
        for unit, count in sorted(units.items()):
            handle.write(f"flops_in {unit} {count}\n")
        for name in removed_registers:
            handle.write(f"removed {name}\n")
        for name, pin, new_net, start_net in remaining:
            handle.write(f"changed {name}/{pin}\n")
    print(Path(args.summary).read_text(), end="")


if __name__ == "__main__":
    main()
