#!/usr/bin/env python3
"""Nets whose wires on the low layers cover the cells that an ECO added, moved
or resized, on M1 and M2, so
that the router can reach those cells' pins once the nets are routed again."""

import argparse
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF after the edits")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--skip", required=True, help="nets already to be routed, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=float, default=0.0, help="um around each new cell")
    args = parser.parse_args()

    units = 1000
    with open(args.def_path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
                break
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
