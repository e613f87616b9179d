#!/usr/bin/env python3
"""The base layers of two GDS files are the same: a metal-only change.

Runs KLayout's strmxor in deep (hierarchical) mode on the two files and reads
its summary of the layers that differ. A layer that differs must be one of the
kit's metal or via layers (Metal1 to Metal5, TopMetal1, TopMetal2 and their
vias, any datatype: drawing, pin, fill, label); any other layer, a base layer,
fails. A failed or unread strmxor run fails too. The last line is the verdict.

usage: gds_base_layers.py START.gds CHANGED.gds [--out DIR] [--threads N]
"""

import argparse
import pathlib
import re
import subprocess
import sys

NAME = "gds_base_layers"
# GDS layer numbers of the kit's back-end layers (the kit's sg13g2.map)
METAL = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4",
         66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2"}
ROW = re.compile(r"^\s+(\d+)/(\d+)\s+\S+\s+(\d+)\s*/\s*(\d+)\s*$")


def verdict(passed, text):
    print(f"{'PASS' if passed else 'FAIL'} {NAME}: {text}")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("start")
    parser.add_argument("changed")
    parser.add_argument("--out", default="build/gds_base_layers")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout-s", type=int, default=3600)
    args = parser.parse_args()
    for path in (args.start, args.changed):
        if not pathlib.Path(path).is_file():
            return verdict(False, f"no file {path}")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    command = ["strmxor", "-u", "-n", str(args.threads), args.start, args.changed, str(out / "xor.oas")]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout_s)
    except FileNotFoundError:
        return verdict(False, "strmxor not found")
    except subprocess.TimeoutExpired:
        return verdict(False, f"strmxor ran over {args.timeout_s} s")
    (out / "strmxor.log").write_text(run.stdout + run.stderr)
    text = run.stdout + run.stderr
    # exit status 0: identical; 1: differences, listed in the summary
    if run.returncode not in (0, 1):
        return verdict(False, f"strmxor exit status {run.returncode} ({out / 'strmxor.log'})")
    rows = []
    if run.returncode == 1:
        if "Result summary" not in text:
            return verdict(False, f"strmxor gave no summary ({out / 'strmxor.log'})")
        summary = text.split("Result summary", 1)[1]
        for line in summary.splitlines():
            found = ROW.match(line)
            if found:
                rows.append(tuple(int(value) for value in found.groups()))
            elif re.match(r"^\s+\d+/\d+", line):
                return verdict(False, f"unread summary line {line.strip()!r}")
        if not rows:
            return verdict(False, f"strmxor found differences but listed no layer ({out / 'strmxor.log'})")
    base = [(layer, datatype, flat) for layer, datatype, _, flat in rows if layer not in METAL]
    metal = [(layer, datatype, flat) for layer, datatype, _, flat in rows if layer in METAL]
    for layer, datatype, flat in metal:
        print(f"  {METAL[layer]} {layer}/{datatype}: {flat} differences")
    for layer, datatype, flat in base:
        print(f"  base layer {layer}/{datatype}: {flat} differences")
    summary = (f"{len(metal)} metal and via layers differ "
               f"({sum(flat for _, _, flat in metal)} shapes of the XOR), {len(base)} base layers")
    if base:
        listed = ", ".join(f"{layer}/{datatype} ({flat})" for layer, datatype, flat in base)
        return verdict(False, f"{summary}: {listed}")
    return verdict(True, summary)


if __name__ == "__main__":
    sys.exit(main())
