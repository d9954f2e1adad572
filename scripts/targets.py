#!/usr/bin/env python3
"""Holds a finished level to the specification's targets that the sign-off
command doesn't measure: hold-buffer area, SLVT share and, for the slice,
utilization and aspect ratio.  Exits 1 on a miss or on anything it can't read."""

import argparse
import sys

from check_floorplan import core_box, read_def, read_lefs

HOLD_BUFFER_LIMIT = 0.10
SLVT_LIMIT = 0.35
SLICE_UTILIZATION = 0.53
SLICE_UTILIZATION_TOLERANCE = 0.01
SLICE_ASPECT = (0.9, 1.1)


def standard_cells(design, masters):
    """Name, master and area of each standard cell that does work: fillers,
    taps and blocks left out."""
    cells = []
    for name, component in design["components"].items():
        master = component["master"]
        if master not in masters:
            raise SystemExit(f"targets: no LEF for {master}")
        if masters[master]["class"].startswith("BLOCK"):
            continue
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        width, height = masters[master]["size"]
        cells.append((name, master, width * height))
    if not cells:
        raise SystemExit("targets: the DEF holds no standard cells")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    design = read_def(args.def_file)
    cells = standard_cells(design, masters)
    rows = []

    # Hold buffers, named hold* by the repair, against all working cells
    total_area = sum(area for _, _, area in cells)
    hold_area = sum(area for name, _, area in cells if name.startswith("hold"))
    hold_share = hold_area / total_area
    rows.append((hold_share < HOLD_BUFFER_LIMIT, "hold buffers",
                 f"{100 * hold_share:.1f}% of {total_area:.0f} um2 of cells, against under {100 * HOLD_BUFFER_LIMIT:.0f}%"))

    # SLVT cells by count
    slvt = sum(1 for _, master, _ in cells if master.endswith("_SL"))
    slvt_share = slvt / len(cells)
    rows.append((slvt_share <= SLVT_LIMIT, "SLVT cells",
                 f"{100 * slvt_share:.1f}% of {len(cells)} cells, against at most {100 * SLVT_LIMIT:.0f}%"))

    # The slice's outline: cells and macros over the core, and its shape
    if args.level == "slice":
        core = core_box(design)
        width, height = core[2] - core[0], core[3] - core[1]
        blocks = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                     for c in design["components"].values()
                     if masters[c["master"]]["class"].startswith("BLOCK"))
        taps = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                   for c in design["components"].values() if c["master"].startswith("TAPCELL"))
        utilization = (total_area + taps + blocks) / (width * height)
        rows.append((abs(utilization - SLICE_UTILIZATION) <= SLICE_UTILIZATION_TOLERANCE, "utilization",
                     f"{100 * utilization:.1f}% of a {width:.1f} x {height:.1f} um core, against "
                     f"{100 * SLICE_UTILIZATION:.0f}% +- {100 * SLICE_UTILIZATION_TOLERANCE:.0f}"))
        aspect = width / height
        rows.append((SLICE_ASPECT[0] <= aspect <= SLICE_ASPECT[1], "aspect ratio",
                     f"{aspect:.3f}, against {SLICE_ASPECT[0]} to {SLICE_ASPECT[1]}"))

    for passed, label, text in rows:
        print(f"{'pass' if passed else 'FAIL'}  {args.level} {label}: {text}")
    failed = sum(1 for passed, _, _ in rows if not passed)
    print(f"{'PASS' if not failed else 'FAIL'}  {args.level} targets: {len(rows) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
