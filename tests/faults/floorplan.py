#!/usr/bin/env python3
# deliberate test bug: the placed slice with a pin on the wrong edge
# (pin) or its first macro facing the wall (macro)
import os
import re
import sys

PLACED = "build/agu_slice/place.def"


def main():
    fault = sys.argv[1] if len(sys.argv) > 1 else ""
    with open(PLACED) as handle:
        text = handle.read()

    # err moves from the south edge to the north edge
    if fault == "pin":
        top = int(re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)", text).group(1))
        pin = re.compile(r"^(    - err \+ NET err .*?\+ (?:FIXED|PLACED) \( -?\d+ )-?\d+ \) N ;", re.M | re.S)
        text, count = pin.subn(lambda match: f"{match.group(1)}{top - 42} ) S ;", text, count=1)

    # the west column's first macro turned from MY to R0
    elif fault == "macro":
        macro = re.compile(r"^(    - u_sram0\.u_macro fakeram7_64x256 \+ FIXED \( \d+ \d+ \) )FN ;", re.M)
        text, count = macro.subn(r"\1N ;", text, count=1)
    else:
        sys.exit("floorplan.py: pin or macro")

    if count != 1:
        sys.exit(f"floorplan.py: no {fault} to move in {PLACED}")

    # A new file replaces the old one, so that a copy sharing its data with
    # the real build is never written through.
    with open(PLACED + ".new", "w") as handle:
        handle.write(text)
    os.replace(PLACED + ".new", PLACED)


if __name__ == "__main__":
    main()
