#!/usr/bin/env python3
"""The hand-off folder's manifest: each file with its size in bytes, its
SHA-256 and the layout run it comes from, under the project's commit.

A level's layout run is named by its finish stage's content stamp
(agu_<level>/finish.sig, first 12 hex digits) and the time that stage
started (finish.start).  The stamp hashes the finish stage's inputs, which
chain back through every stage to synthesis, so two files with the same run
come from the same layout.  The top's stages also hash the slice's views.
"written" is the time the file itself was written; the copies keep it.
"""
import argparse
import datetime
import hashlib
import os
import re
import subprocess

NOTES = [
    "SPEF: one extraction a level serves SS, TT and FF. The kit has one set of"
    " extraction rules (rcx_patterns.rules, one density model), so there is no"
    " per-corner SPEF; read the same file at every corner.",
    "Liberty: _slow is SS, _typical is TT, _fast is FF; each is written in a"
    " session with that corner alone, from constraints without port drivers.",
    "SDC: one a level and mode (func, shift), written by OpenSTA after reading"
    " constraints/<level>.sdc with SIGNOFF_MODE set, on the netlist and SPEF"
    " below with SS, TT and FF loaded. It loads by itself with the kit's Liberty"
    " (and the slice's, for agu_top).",
    "Netlist: the final netlist with the scan chains, from final.odb (the .odb).",
    "Flat timing reports (func_*, shift_*): both levels read flat, from the .v"
    " and .spef of this folder.",
]


def utc(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S")


def layout_run(build, level):
    with open(os.path.join(build, level, "finish.sig")) as stamp:
        run = f"{level}:{stamp.read().split()[0][:12]}"
    with open(os.path.join(build, level, "finish.start")) as start:
        return run, utc(int(start.read().strip()))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="the hand-off folder")
    parser.add_argument("--build", required=True, help="the build folder whose runs made the files")
    args = parser.parse_args()

    commit = git("rev-parse", "HEAD")
    state = "modified" if git("status", "--porcelain") else "clean"
    runs = {level: layout_run(args.build, level) for level in ("agu_slice", "agu_top")}

    print("Silica-AGU hand-off manifest")
    print(f"commit   {commit} ({state})")
    print(f"made     {utc(datetime.datetime.now().timestamp())} UTC")
    for run, started in runs.values():
        print(f"run      {run}, finish stage started {started} UTC")
    for note in NOTES:
        print(f"note     {note}")
    print()
    print(f"{'file':<26} {'bytes':>11}  {'sha256':<64}  {'run':<45} written (UTC)")
    for name in sorted(os.listdir(args.folder)):
        path = os.path.join(args.folder, name)
        if name == "MANIFEST.txt" or not os.path.isfile(path):
            continue
        level = re.match(r"(agu_slice|agu_top)", name)
        run = runs[level.group(1)][0] if level else " ".join(run for run, _ in runs.values())
        print(f"{name:<26} {os.path.getsize(path):>11}  {sha256(path)}  {run:<45} {utc(os.path.getmtime(path))}")


if __name__ == "__main__":
    main()
