#!/usr/bin/env python3
"""Copy of the top's DEF with the H-tree's upper nets cut into short shapes.

Sign-off's extraction gives each routed shape one RC section, so a held run
of 160 um reads as one lumped section.  The copy draws the same metal as a
chain of pieces of at most the given length, so that the same extraction
follows the wire.  Nothing else in the DEF changes.
"""
import argparse
import re
import sys

HELD = re.compile(r"^(clk|htree_(trunk|root|west|east)_\S*)$")
SEGMENT = re.compile(r"(NEW|ROUTED) (M6|M7)( TAPER)? \( (\d+) (\d+) \) \( (\S+) (\S+) \)")


def cut(match, step, counts):
    keyword, layer, taper, x0, y0, x1, y1 = match.groups()
    if (x1 == "*") == (y1 == "*"):
        return match.group(0)
    horizontal = y1 == "*"
    start = int(x0) if horizontal else int(y0)
    end = int(x1) if horizontal else int(y1)
    if abs(end - start) <= step:
        return match.group(0)
    direction = step if end > start else -step
    points = list(range(start + direction, end, direction)) + [end]
    counts["pieces"] += len(points)
    counts["runs"] += 1
    chain = " ".join(f"( {p} * )" if horizontal else f"( * {p} )" for p in points)
    return f"{keyword} {layer}{taper or ''} ( {x0} {y0} ) {chain}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--step", type=float, default=4.0, help="longest piece in um")
    args = parser.parse_args()

    text = open(args.source).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start = text.find("\nNETS ")
    end = text.find("END NETS", start)
    if not units or start < 0 or end < 0:
        sys.exit(f"cut_tree_runs: no units or NETS section in {args.source}")
    step = int(args.step * int(units.group(1)))

    counts = {"nets": 0, "runs": 0, "pieces": 0}
    nets = text[start:end].split(";")
    for index, net in enumerate(nets):
        name = re.search(r"-\s+(\S+)", net)
        if name and HELD.match(name.group(1)):
            counts["nets"] += 1
            nets[index] = SEGMENT.sub(lambda match: cut(match, step, counts), net)
    if counts["nets"] == 0 or counts["runs"] == 0:
        sys.exit(f"cut_tree_runs: no held run of the H-tree found in {args.source}")

    with open(args.target, "w") as channel:
        channel.write(text[:start] + ";".join(nets) + text[end:])
    print(f"cut_tree_runs: {counts['runs']} runs of {counts['nets']} nets cut into "
          f"{counts['pieces']} pieces of at most {args.step:g} um")


if __name__ == "__main__":
    main()
