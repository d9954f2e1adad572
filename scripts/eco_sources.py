#!/usr/bin/env python3
"""Copy of the released sources with an ECO's patches applied in order, and
the design file of the ECO's sign-off, which names the copy."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

SOURCES = ["rtl", "sim", "tb", "model", "tests/cases", "designs/agu_top.json"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", nargs="+", required=True, help="patches, applied in this order")
    parser.add_argument("--out", required=True, help="folder of the copy, under the build folder")
    parser.add_argument("--design", required=True, help="design file to write for the copy")
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    for source in SOURCES:
        target = out / source
        target.parent.mkdir(parents=True, exist_ok=True)
        if Path(source).is_dir():
            shutil.copytree(source, target, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy2(source, target)

    # Each patch must apply exactly, with no fuzz and no offset.
    for patch in args.patch:
        result = subprocess.run(["patch", "-p1", "-F0", "--no-backup-if-mismatch", "-d", str(out), "-i",
                                 str(Path(patch).resolve())], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"eco_sources: {patch} does not apply exactly")

    # Paths in a design file count from the project's root.
    design = json.loads((out / "designs/agu_top.json").read_text())
    design["files"] = [str(out / name) for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [str(out / name) for name in bench["files"]]
    bench["data"] = [str(out / name) for name in bench["data"]]
    bench["plusargs"] = [f"{entry} +cases={out / 'tests/cases'}" for entry in bench["plusargs"]]
    if design.get("spec"):
        design["spec"] = str(design["spec"])
    design["model"] = str(out / design["model"])
    Path(args.design).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
