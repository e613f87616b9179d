#!/usr/bin/env python3
"""Compares the [power] window of sign-off configurations with one decode of
case peak, as the bound monitor printed it (tests/power_window/Makefile).

The window is the first decode of the run: from its LOAD to its return to
IDLE. Each configuration's from_ns and to_ns must equal those times, rounded
to whole ns, and the run must hold exactly two decodes, each a LOAD followed
by an IDLE. Any other line shape, a missing table or key fails."""

import argparse
import re
import sys
import tomllib


def decodes(log):
    loads, idles = [], []
    for line in open(log):
        m = re.match(r"^DECODE_(LOAD|IDLE)_NS (\d+\.\d+)$", line.strip())
        if m:
            (loads if m.group(1) == "LOAD" else idles).append(float(m.group(2)))
        elif line.startswith("DECODE_"):
            raise SystemExit(f"unparsed line: {line.strip()}")
    if len(loads) != 2 or len(idles) != 2:
        raise SystemExit(f"{len(loads)} LOADs and {len(idles)} IDLE returns, 2 of each expected")
    pairs = list(zip(loads, idles))
    for start, end in pairs:
        if not start < end:
            raise SystemExit(f"decode from {start} ns ends at {end} ns")
    if not pairs[0][1] < pairs[1][0]:
        raise SystemExit("the decodes overlap")
    return pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("tomls", nargs="+")
    args = parser.parse_args()
    pairs = decodes(args.log)
    start, end = round(pairs[0][0]), round(pairs[0][1])
    print(f"decodes of case peak: " + ", ".join(f"{a:.3f} to {b:.3f} ns" for a, b in pairs))
    print(f"window: {start} to {end} ns ({end - start} ns)")
    bad = 0
    for path in args.tomls:
        with open(path, "rb") as f:
            power = tomllib.load(f).get("power")
        if power is None or "from_ns" not in power or "to_ns" not in power:
            print(f"FAIL {path}: no [power] from_ns and to_ns")
            bad += 1
            continue
        if power["from_ns"] != start or power["to_ns"] != end:
            print(f"FAIL {path}: window {power['from_ns']} to {power['to_ns']} ns")
            bad += 1
        else:
            print(f"PASS {path}")
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
