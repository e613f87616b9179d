#!/usr/bin/env python3
"""The tile's inputs against a long wire from the block, by the kit's antenna
deck made stricter (scripts/antenna_strict.py).

usage: tile_pin_antenna.py TILE.gds TILE.lef --out DIR [--threads N] [--length UM]

A probe cell holds the tile and, on each input pin, a wire of the pin's layer
and width running LENGTH um (default 2,000 um) out from the tile's edge: far
more metal than any block wire to a tile pin. Without a diode that joins the
net at the pin's layer or below, every gate behind the pin breaks the ratio
of 200. The check fails when the deck lists any gate, and lists them.
"""

import argparse
import os
import subprocess
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from antenna_strict import read_report, write_deck  # noqa: E402

# GDS layers of the pin layers, as the kit's layer map gives them (drawing)
LAYERS = {"Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0)}


def read_pins(lef_path):
    """[(name, layer, (x1, y1, x2, y2))] of the input pins, and the tile's size."""
    pins, size = [], None
    name = direction = layer = None
    for line in open(lef_path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            name, direction, layer = words[1], None, None
        elif words[0] == "DIRECTION" and name:
            direction = words[1]
        elif words[0] == "LAYER" and name:
            layer = words[1]
        elif words[0] == "RECT" and name and direction == "INPUT" and layer in LAYERS:
            pins.append((name, layer, tuple(float(word) for word in words[1:5])))
            name = None
        elif words[0] == "END" and words[1:2] == [name]:
            if direction == "INPUT":
                sys.exit(f"tile_pin_antenna: input pin {name} has no rectangle on {sorted(LAYERS)}")
            name = None
    if size is None:
        sys.exit(f"tile_pin_antenna: no SIZE in {lef_path}")
    return pins, size


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("lef")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--length", type=float, default=2000.0)
    args = parser.parse_args()
    # the deck resolves a relative report path against the input's folder
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)

    pins, (width, height) = read_pins(args.lef)
    if not pins:
        sys.exit(f"tile_pin_antenna: no input pins in {args.lef}")
    layout = db.Layout()
    layout.read(args.gds)
    tile = layout.cell("tdec_lane")
    if tile is None:
        sys.exit(f"tile_pin_antenna: no cell tdec_lane in {args.gds}")
    probe = layout.create_cell("tile_pin_probe")
    probe.insert(db.DCellInstArray(tile.cell_index(), db.DTrans()))
    sides = {"south": 0, "north": 0}
    for name, layer, (x1, y1, x2, y2) in pins:
        index = layout.layer(*LAYERS[layer])
        if y1 <= 0.0:
            box, side = db.DBox(x1, -args.length, x2, y2), "south"
        elif y2 >= height:
            box, side = db.DBox(x1, y1, x2, height + args.length), "north"
        elif x1 <= 0.0:
            box, side = db.DBox(-args.length, y1, x2, y2), "west"
        elif x2 >= width:
            box, side = db.DBox(x1, y1, width + args.length, y2), "east"
        else:
            sys.exit(f"tile_pin_antenna: pin {name} is not on the tile's edge")
        probe.shapes(index).insert(box)
        sides[side] = sides.get(side, 0) + 1
    probe_gds = os.path.join(args.out, "tile_pin_probe.gds")
    layout.write(probe_gds)
    print(f"tile_pin_antenna: {len(pins)} input pins, a {args.length:g} um wire on each ({sides})")

    kit_deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    deck = os.path.join(args.out, "antenna_strict.drc")
    write_deck(kit_deck, deck)
    report = os.path.join(args.out, "tile_pin_probe.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    with open(os.path.join(args.out, "klayout.log"), "w") as log:
        run = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"input={probe_gds}", "-rd", "topcell=tile_pin_probe",
                              "-rd", f"report={report}", "-rd", f"threads={args.threads}"],
                             stdout=log, stderr=subprocess.STDOUT)
    if run.returncode != 0 or not os.path.exists(report):
        sys.exit(f"tile_pin_antenna: klayout failed ({run.returncode}), see {args.out}/klayout.log")
    gates = read_report(report)
    for poly, gate in sorted(gates.items(), key=lambda entry: -entry[1]["ratio"]):
        print(f"tile_pin_antenna: gate ({poly}) ratio {gate['ratio']:.1f}, {', '.join(sorted(set(gate['categories'])))}")
    verdict = "FAIL" if gates else "PASS"
    print(f"{verdict} tile_pin_antenna: {len(gates)} gate shapes listed behind {len(pins)} input pins with "
          f"{args.length:g} um wires ({report})")
    return 1 if gates else 0


if __name__ == "__main__":
    sys.exit(main())
