#!/usr/bin/env python3
"""Nets whose wires on the low layers cover the cells that an ECO added, moved
or resized, on M1 and M2, so
that the router can reach those cells' pins once the nets are routed again.
With --keepout, the boxes of the low-layer wires of the named nets instead,
in um, where an ECO's new cells must not be placed."""

import argparse
import fnmatch
import re
from collections import defaultdict

LAYERS = {"M1", "M2", "V1"}
BUCKET = 5000


def components(path):
    found = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    found[name.replace("\\", "")] = (master, int(x), int(y))
    return found


def sizes(lef_paths, units):
    size = {}
    for path in lef_paths:
        master = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    master = match.group(1)
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and master:
                    size[master] = (round(float(match.group(1)) * units), round(float(match.group(2)) * units))
    return size


def routed_nets(path):
    """Yields each net's name with its boxes on the low layers."""
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    for block in re.split(r"\n\s*- ", text[start:end])[1:]:
        name = block.split(None, 1)[0].replace("\\", "")
        boxes = []
        for part in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            tokens = re.findall(r"\(|\)|[^\s()]+", part)
            layer = tokens[0] if tokens else None
            points = []
            index = 1
            while index < len(tokens):
                if tokens[index] == "(":
                    x, y = tokens[index + 1], tokens[index + 2]
                    last = points[-1] if points else (0, 0)
                    point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                    points.append(point)
                    index = tokens.index(")", index) + 1
                else:
                    token = tokens[index]
                    if token == "RECT":
                        index = tokens.index(")", index) + 1
                        continue
                    if token.startswith("VIA12") and points:
                        x, y = points[-1]
                        boxes.append(("V1", x - 20, y - 20, x + 20, y + 20))
                    elif token in ("+", ";"):
                        break
                    index += 1
            if layer in LAYERS:
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    boxes.append((layer, min(x0, x1) - 10, min(y0, y1) - 10, max(x0, x1) + 10, max(y0, y1) + 10))
                if len(points) == 1:
                    x, y = points[0]
                    boxes.append((layer, x - 50, y - 50, x + 50, y + 50))
        yield name, boxes


def def_units(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
    return 1000


def keepout(args):
    units = def_units(args.def_path)
    count = 0
    with open(args.out, "w") as handle:
        for name, boxes in routed_nets(args.def_path):
            if not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.keepout):
                continue
            count += 1
            for layer, x0, y0, x1, y1 in boxes:
                handle.write(f"{name} {layer} {x0 / units:.4f} {y0 / units:.4f} {x1 / units:.4f} {y1 / units:.4f}\n")
    print(f"eco_blocking: low-layer wires of {count} nets kept free of new cells")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", help="DEF of the start layout")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF after the edits, or the start with --keepout")
    parser.add_argument("--lef", nargs="+")
    parser.add_argument("--skip", help="nets already to be routed, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=float, default=0.0, help="um around each new cell")
    parser.add_argument("--keepout", nargs="+", help="name patterns of the nets whose wires to write")
    args = parser.parse_args()
    if args.keepout:
        keepout(args)
        return
    if not (args.start and args.lef and args.skip):
        parser.error("--start, --lef and --skip are needed")

    units = def_units(args.def_path)
    size = sizes(args.lef, units)
    before = components(args.start)
    after = components(args.def_path)
    margin = round(args.margin * units)
    buckets = defaultdict(list)
    added = 0
    for name, (master, x, y) in after.items():
        if before.get(name) == (master, x, y) or master.startswith("FILLER"):
            continue
        width, height = size[master]
        box = (x - margin, y - margin, x + width + margin, y + height + margin)
        added += 1
        for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                buckets[(bx, by)].append(box)

    skip = set(open(args.skip).read().split())
    blocking = []
    for name, boxes in routed_nets(args.def_path):
        if name in skip:
            continue
        hit = False
        for layer, x0, y0, x1, y1 in boxes:
            for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
                for by in range(y0 // BUCKET, y1 // BUCKET + 1):
                    for cx0, cy0, cx1, cy1 in buckets.get((bx, by), ()):
                        if x0 < cx1 and x1 > cx0 and y0 < cy1 and y1 > cy0:
                            hit = True
                            break
                    if hit:
                        break
                if hit:
                    break
            if hit:
                break
        if hit:
            blocking.append(name)
    with open(args.out, "w") as handle:
        handle.write("\n".join(sorted(blocking)) + ("\n" if blocking else ""))
    print(f"eco_blocking: {len(blocking)} nets cross the {added} added or changed cells on M1 and M2")


if __name__ == "__main__":
    main()
