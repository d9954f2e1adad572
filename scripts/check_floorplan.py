#!/usr/bin/env python3
"""Holds a placed slice or top, and the flow's settings, to the floorplan and
scan targets: utilization, macro and slice orientation, keep-outs, pin sides,
scan chains and routing layers.  Exits 1 on any failure."""

import argparse
import glob
import math
import re
import sys
from collections import defaultdict

SLICE_UTILIZATION = 0.53
SLICE_UTILIZATION_TOLERANCE = 0.04
SLICE_TOP_LAYER = 5
TOP_TOP_LAYER = 7
TOP_CHANNEL_MAX = 12.0
# The port buffers stand in rows between a slice's outer edge and the die edge.
TOP_EDGE_ROWS_MAX = 6.0
SRAM = "fakeram7_64x256"
SLICE = "agu_slice"

# DEF orientation names: R0 is N, MY is FN, R180 is S
ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


class Failure:
    def __init__(self):
        self.lines = []

    def check(self, ok, what, detail=""):
        mark = "pass" if ok else "FAIL"
        self.lines.append(ok)
        print(f"{mark}  {what}" + (f": {detail}" if detail else ""))
        return ok

    @property
    def failed(self):
        return not all(self.lines)


def unescape(name):
    return name.replace("\\", "")


def read_lefs(paths):
    """Size, class and signal pin boxes of every macro in the LEF files."""
    masters = {}
    name = None
    pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}, "power": set()}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = []
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    masters[name]["power"].add(pin)
                elif words[0] == "RECT" and pin:
                    masters[name]["pins"][pin].append(tuple(float(w) for w in words[1:5]))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": defaultdict(list), "rows": [], "special_layers": set(),
              "supplies": defaultdict(set)}
    section = None
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(v) for v in match.groups())
        width = max(count_x * step_x, step_x)
        height = max(count_y * step_y, 270.0)
        design["rows"].append((x / units, y / units, (x + width) / units, (y + height) / units))
    for section, statement in def_statements(text):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        if section == "COMPONENTS":
            name, master = unescape(words[1]), words[2]
            entry = {"master": master, "placed": False}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    entry["placed"] = True
                    entry["x"] = float(words[index + 2]) / units
                    entry["y"] = float(words[index + 3]) / units
                    entry["orient"] = words[index + 5]
            design["components"][name] = entry
        elif section == "PINS":
            name = unescape(words[1])
            entry = {"net": unescape(words[words.index("NET") + 1]) if "NET" in words else None}
            if "LAYER" in words:
                entry["layer"] = words[words.index("LAYER") + 1]
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    entry["x"] = float(words[index + 2]) / units
                    entry["y"] = float(words[index + 3]) / units
            if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
                entry["power"] = True
            design["pins"][name] = entry
        elif section == "NETS":
            net = unescape(words[1])
            for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
                owner, pin = unescape(match.group(1)), match.group(2)
                design["nets"][net].append((owner, pin))
        elif section == "SPECIALNETS":
            net = unescape(words[1])
            joined = statement.split(" + ")[0]
            for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", joined):
                design["supplies"][net].add(unescape(match.group(1)))
            design["special_layers"].update(re.findall(r"\b(M\d+)\b", statement))
    return design


def def_statements(text):
    """(section, statement) for each statement inside the sections that we read."""
    section = None
    statement = []
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            statement = []
            continue
        statement.append(line)
        if line.rstrip().endswith(";"):
            yield section, " ".join(statement)
            statement = []


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def core_box(design):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))


def pin_edge(pin, die):
    distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
    return min(distances, key=distances.get)


def pin_side_of_master(master):
    """Side (west or east) of a macro's signal pins in its own frame."""
    width = master["size"][0]
    xs = [rect[0] for name, rects in master["pins"].items() if name not in master["power"] for rect in rects]
    return "west" if sum(xs) / len(xs) < width / 2 else "east"


def facing(side, orient):
    if orient in ("FN", "S"):
        return {"west": "east", "east": "west"}[side]
    return side


def settings(flow_dir):
    """Settings read from the flow's own stage scripts."""
    text = ""
    for path in sorted(glob.glob(f"{flow_dir}/*.tcl")):
        with open(path) as handle:
            text += handle.read() + "\n"
    found = {}
    for name in ("utilization", "halo_x", "halo_y"):
        match = re.search(rf"^\s*set {name} ([0-9.]+)", text, re.M)
        if match:
            found[name] = float(match.group(1))
    found["signal_layers"] = [tuple(int(v) for v in pair) for pair in re.findall(r"set_routing_layers[^\n]*-signal M(\d+)-M(\d+)", text)]
    found["clock_layers"] = [tuple(int(v) for v in pair) for pair in re.findall(r"set_routing_layers[^\n]*-clock M(\d+)-M(\d+)", text)]
    found["stripe_layers"] = sorted({int(v) for v in re.findall(r"add_pdn_stripe[^\n]*-layer M(\d+)", text)})
    return found


def is_flop(master):
    return re.match(r"^(DFF|SDF)", master) is not None


def is_buffer(master):
    return re.match(r"^(BUF|HB\d|INV)", master) is not None


def output_nets(design):
    found = {}
    for net, members in design["nets"].items():
        for owner, pin in members:
            if pin in ("QN", "Q", "Y", "scan_out"):
                found[(owner, pin)] = net
    return found


def next_stages(design, outputs, start_net, end_port):
    """Scan inputs (and the end port) that a net reaches through buffers and
    inverters."""
    stages = set()
    stack = [start_net]
    seen = set()
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for owner, pin in design["nets"].get(net, []):
            if owner == "PIN":
                if pin == end_port:
                    stages.add(("PIN", end_port))
                continue
            master = design["components"].get(owner, {}).get("master", "")
            if pin == "SI" or (pin == "scan_in" and master == SLICE):
                stages.add((owner, pin))
            elif pin == "A" and is_buffer(master):
                stack.append(outputs.get((owner, "Y")))
    return stages


def trace_chain(design, start_net, end_port):
    """Flops (and slices) along a chain from a net to an output port; None if
    the chain breaks or forks."""
    outputs = output_nets(design)
    flops = []
    net = start_net
    while True:
        stages = next_stages(design, outputs, net, end_port)
        if stages == {("PIN", end_port)}:
            return flops
        if len(stages) != 1:
            return None
        owner, pin = stages.pop()
        if owner in flops:
            return None
        flops.append(owner)
        net = outputs.get((owner, "scan_out" if pin == "scan_in" else "QN"))


def fanout_pins(design, start_net, pin_name):
    """Pins of the given name reached from a net through buffers."""
    by_net = design["nets"]
    output_net = {}
    for net, members in by_net.items():
        for owner, pin in members:
            if pin == "Y":
                output_net[owner] = net
    reached = set()
    stack = [start_net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net is None:
            continue
        seen.add(net)
        for owner, pin in by_net.get(net, []):
            master = design["components"].get(owner, {}).get("master", "")
            if pin == pin_name:
                reached.add(owner)
            elif pin == "A" and re.match(r"^(BUF|HB\d)", master):
                stack.append(output_net.get(owner))
    return reached


def check_supplies(result, design, masters):
    """Every cell with supply pins is joined to VDD and VSS."""
    for net in ("VDD", "VSS"):
        joined = design["supplies"].get(net, set())
        loose = sorted(name for name, c in design["components"].items()
                       if masters.get(c["master"], {}).get("power") and "*" not in joined and name not in joined)
        result.check(not loose, f"every cell is joined to {net}", f"{len(loose)} are not, such as {loose[:3]}" if loose else "")


def check_layers(result, found, top_layer):
    signal = found["signal_layers"]
    result.check(bool(signal), "routing layers are set in the flow")
    for low, high in signal + found["clock_layers"]:
        result.check(high <= top_layer, "routing layers", f"M{low}-M{high}, top at M{top_layer}")


def check_scan(result, design, chains, exempt):
    """Every flop but the reset synchronizers' is a scan flop and lies on one of the chains."""
    components = design["components"]
    flops = {name for name, c in components.items() if is_flop(c["master"])}
    plain = sorted(name for name in flops if not components[name]["master"].startswith("SDF") and not exempt(name))
    result.check(not plain, "every flop is a scan flop", f"{len(plain)} are not, such as {plain[:3]}" if plain else f"{len(flops)} flops")
    async_scan = sorted(name for name in flops if components[name]["master"].startswith("SDF") and exempt(name))
    result.check(not async_scan, "reset synchronizers stay out of the chains", ", ".join(async_scan[:3]))
    on_chains = set()
    for in_port, out_port in chains:
        pin = design["pins"].get(in_port)
        chain = trace_chain(design, pin["net"], out_port) if pin else None
        ok = chain is not None and len(chain) > 0
        result.check(ok, f"chain {in_port} -> {out_port} is stitched", f"{len(chain)} stages" if ok else "broken or missing")
        if ok:
            last = chain[-1]
            result.check(not re.search(r"sync.*stage1", last), f"chain {in_port} does not end on a synchronizer's first stage", last)
            on_chains.update(chain)
    scan = {name for name in flops if components[name]["master"].startswith("SDF")}
    missing = sorted(scan - on_chains)
    result.check(not missing, "every scan flop is on a chain", f"{len(missing)} are not, such as {missing[:3]}" if missing else "")
    enable = design["pins"].get("scan_en", {}).get("net")
    enabled = fanout_pins(design, enable, "SE")
    result.check(scan <= enabled, "scan_en reaches every SE pin through buffers", f"{len(scan - enabled)} not reached" if scan - enabled else "")


def check_slice(args, result, design, masters, found):
    die = design["die"]
    core = core_box(design)
    components = design["components"]

    # Utilization: cells and macros over the core
    cells = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in components.values())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = cells / core_area
    result.check(found.get("utilization") == SLICE_UTILIZATION, "flow's utilization setting", f"{found.get('utilization')} against {SLICE_UTILIZATION}")
    result.check(abs(utilization - SLICE_UTILIZATION) <= SLICE_UTILIZATION_TOLERANCE, "placed utilization",
                 f"{100 * utilization:.1f}% against {100 * SLICE_UTILIZATION:.0f}% +- {100 * SLICE_UTILIZATION_TOLERANCE:.0f}")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    result.check(0.9 <= aspect <= 1.1, "near-square core", f"{core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um")

    # Macros: two columns of two against the west and east edges from the
    # north edge, sector k in column k % 2 and row k // 2, pins to the middle
    srams = sorted((name for name, c in components.items() if c["master"] == SRAM), key=natural)
    result.check(len(srams) == 4, "four macros", str(len(srams)))
    middle = (core[0] + core[2]) / 2
    side = pin_side_of_master(masters[SRAM])
    for sector, name in enumerate(srams):
        c = components[name]
        box = box_of(c, masters)
        column = "west" if (box[0] + box[2]) / 2 < middle else "east"
        want_column = "west" if sector % 2 == 0 else "east"
        result.check(column == want_column, f"macro {sector} column", f"{name} in the {column} column")
        pins_face = facing(side, c["orient"])
        toward = "east" if column == "west" else "west"
        want = "MY" if column == "west" else "R0"
        result.check(pins_face == toward and ORIENT.get(c["orient"]) == want, f"macro {sector} orientation",
                     f"{ORIENT.get(c['orient'])}, pins face {pins_face}, want {want}")
        edge = box[0] - core[0] if column == "west" else core[2] - box[2]
        result.check(edge < 0.1, f"macro {sector} against the {column} edge", f"{edge:.3f} um off")
        if sector < 2:
            result.check(core[3] - box[3] < 0.1, f"macro {sector} at the north edge", f"{core[3] - box[3]:.3f} um below")

    # Keep-outs: no standard cell within the halo of a macro
    halo_x, halo_y = found.get("halo_x", 0.0), found.get("halo_y", 0.0)
    result.check(halo_x >= 2.0 and halo_y >= 1.0, "macro halos set", f"{halo_x} x {halo_y} um")
    halos = [box_of(components[name], masters) for name in srams]
    halos = [(b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for b in halos]
    inside = []
    for name, c in components.items():
        if c["master"] == SRAM or not c.get("placed"):
            continue
        box = box_of(c, masters)
        for halo in halos:
            if box[0] < halo[2] - 1e-3 and box[2] > halo[0] + 1e-3 and box[1] < halo[3] - 1e-3 and box[3] > halo[1] + 1e-3:
                inside.append(name)
                break
    result.check(not inside, "no cell inside a macro's halo", f"{len(inside)}, such as {inside[:3]}" if inside else "")

    # Pin sides
    rules = [
        (r"^(rd|ret|sec)_", "north"),
        (r"^(clk|rst_n|strip_.*|scan_.*|err)$", "south"),
        (r"^ring_in_", "west"),
        (r"^ring_out_", "east"),
    ]
    misplaced = []
    for name, pin in design["pins"].items():
        if pin.get("power"):
            continue
        base = name.split("[")[0]
        for pattern, edge in rules:
            if re.match(pattern, base):
                if "x" not in pin or pin_edge(pin, die) != edge:
                    misplaced.append(f"{name} not on the {edge} edge")
                elif edge in ("west", "east") and pin["y"] > (die[1] + die[3]) / 2:
                    misplaced.append(f"{name} in the north half")
                break
        else:
            misplaced.append(f"{name} has no rule")
    result.check(not misplaced, "pin sides", "; ".join(misplaced[:4]))
    clock = design["pins"].get("clk", {})
    offset = abs(clock.get("x", 0) - (die[0] + die[2]) / 2)
    result.check(offset < 1.0, "clock pin at the centre of the south edge", f"{offset:.2f} um off")

    check_scan(result, design, [("scan_in", "scan_out")], lambda name: "reset_sync" in name)
    check_supplies(result, design, masters)
    check_layers(result, found, SLICE_TOP_LAYER)
    result.check(max(found["stripe_layers"] or [0]) <= SLICE_TOP_LAYER, "power straps", f"M{max(found['stripe_layers'] or [0])}")


def check_top(args, result, design, masters, found):
    die = design["die"]
    components = design["components"]
    slices = {int(re.search(r"(\d+)$", name).group(1)): name for name, c in components.items() if c["master"] == SLICE}
    result.check(sorted(slices) == list(range(8)), "eight slices", str(sorted(slices)))
    boxes = {index: box_of(components[name], masters) for index, name in slices.items()}
    for index, name in sorted(slices.items()):
        orient = ORIENT.get(components[name]["orient"])
        want = "R0" if index < 4 else "R180"
        result.check(orient == want, f"slice {index} orientation", f"{orient}, want {want}")
        box = boxes[index]
        if index < 4:
            result.check(die[3] - box[3] < TOP_EDGE_ROWS_MAX, f"slice {index} outer edge on the north die edge", f"{die[3] - box[3]:.2f} um")
        else:
            result.check(box[1] - die[1] < TOP_EDGE_ROWS_MAX, f"slice {index} outer edge on the south die edge", f"{box[1] - die[1]:.2f} um")
    if len(boxes) == 8:
        for row in ([0, 1, 2, 3], [7, 6, 5, 4]):
            for west, east in zip(row, row[1:]):
                channel = boxes[east][0] - boxes[west][2]
                result.check(0 <= channel <= TOP_CHANNEL_MAX, f"channel between slices {west} and {east}", f"{channel:.2f} um")
        spine = min(b[1] for i, b in boxes.items() if i < 4) - max(b[3] for i, b in boxes.items() if i >= 4)
        result.check(spine > 0, "spine between the rows", f"{spine:.2f} um")

    misplaced = []
    for name, pin in design["pins"].items():
        if pin.get("power"):
            continue
        base = name.split("[")[0]
        match = re.match(r"^(rd|ret|sec)(\d)_", base)
        if match:
            index = int(match.group(2))
            edge = "north" if index < 4 else "south"
            box = boxes.get(index)
            if "x" not in pin or pin_edge(pin, die) != edge:
                misplaced.append(f"{name} not on the {edge} edge")
            elif box and not box[0] <= pin["x"] <= box[2]:
                misplaced.append(f"{name} not over slice {index}")
        elif re.match(r"^(req_|reg_|scan_|rst_n$|cfg_rst_n$|cfg_clk$)", base):
            if "x" not in pin or pin_edge(pin, die) != "west":
                misplaced.append(f"{name} not on the west edge")
        elif base == "clk":
            corner = math.hypot(die[2] - pin.get("x", 0), die[3] - pin.get("y", 0))
            if corner > 10.0:
                misplaced.append(f"clk {corner:.1f} um from the northeast corner")
        else:
            misplaced.append(f"{name} has no rule")
    result.check(not misplaced, "pin sides", "; ".join(misplaced[:4]))

    chains = [(f"scan_in[{n}]", f"scan_out[{n}]") for n in range(10)]
    check_scan(result, design, chains, lambda name: "reset_sync" in name)
    check_supplies(result, design, masters)
    check_layers(result, found, TOP_TOP_LAYER)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flow", required=True, help="folder of the level's stage scripts")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    design = read_def(args.def_file)
    found = settings(args.flow)
    result = Failure()
    if args.level == "slice":
        check_slice(args, result, design, masters, found)
    else:
        check_top(args, result, design, masters, found)
    failures = result.lines.count(False)
    print(f"{len(result.lines) - failures} passed, {failures} failed")
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
