#!/usr/bin/env python3
"""The block's static drop at each tile's supply pins, from sign-off's IR
solution (OUT/ir/NET.voltage.csv of the block's sign-off run).

usage: ir_tiles.py SIGNOFF_OUT [--supply 1.2] [--tile gen_lane]

For each supply net it prints, for each tile, the worst drop among the
solver's nodes on that tile's pins, and then the worst tile. A drop is the
node's voltage for a ground net and the supply less it for a power net. It
judges nothing; it fails when a net's file is missing, holds no tile node or
has a line it cannot read.
"""

import argparse
import csv
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--tile", default="gen_lane")
    parser.add_argument("--nets", default="VDD,VSS")
    args = parser.parse_args()
    pattern = re.compile(rf"^{re.escape(args.tile)}\\?\[(\d+)\\?\]\.")
    for net in args.nets.split(","):
        path = os.path.join(args.out, "ir", f"{net}.voltage.csv")
        if not os.path.exists(path):
            sys.exit(f"ir_tiles: no {path}")
        ground = net.upper().startswith("VSS") or net.upper().startswith("GND")
        worst = {}
        with open(path) as handle:
            for row in csv.DictReader(handle):
                try:
                    voltage = float(row["Voltage"])
                    x, y = float(row["X location"]), float(row["Y location"])
                except (KeyError, TypeError, ValueError):
                    sys.exit(f"ir_tiles: unreadable line in {path}: {row}")
                found = pattern.match(row["Instance"])
                if not found:
                    continue
                drop = voltage if ground else args.supply - voltage
                tile = int(found.group(1))
                if tile not in worst or drop > worst[tile][0]:
                    worst[tile] = (drop, x, y)
        if not worst:
            sys.exit(f"ir_tiles: no node of {args.tile}[*] in {path}")
        for tile in sorted(worst):
            drop, x, y = worst[tile]
            print(f"{net} tile {tile}: {drop * 1000:.3f} mV ({100 * drop / args.supply:.3f}%) at ({x:.2f}, {y:.2f}) um")
        tile = max(worst, key=lambda key: worst[key][0])
        drop, x, y = worst[tile]
        print(f"{net} worst tile {tile}: {drop * 1000:.3f} mV ({100 * drop / args.supply:.3f}%) at ({x:.2f}, {y:.2f}) um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
