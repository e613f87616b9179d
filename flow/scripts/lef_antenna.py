#!/usr/bin/env python3
"""Antenna values on the tile's abstract, so that the block's antenna repair
and check count the gates behind each tile input.

usage: lef_antenna.py TILE.lef PINS CELL.lef [CELL.lef ...]

PINS (written by write_views.tcl) lists each signal pin of the tile with the
master/pin of every cell pin on its net inside the tile. Each input pin gets
ANTENNAGATEAREA, the sum of its loads' gate areas, and ANTENNADIFFAREA, the
sum of the diffusion of the diodes on its net (pin_diodes.tcl), from the
cells' LEFs, on the pin's own layer. Output pins get no diffusion area: the
kit's deck made stricter does not credit a driver that only a higher metal
joins, so the block protects the gates that a tile output drives itself
(tile_diodes.tcl). The abstract is rewritten in place; an unknown cell or pin,
or a tile pin missing from the abstract, is an error.
"""

import re
import sys


def read_cells(paths):
    """{master: {pin: (gate_area, diff_area)}} from LEF files."""
    cells = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
                cells[macro][pin] = [0.0, 0.0]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif pin and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                # one value for each layer that lists it: the area is the largest
                index = 0 if words[0] == "ANTENNAGATEAREA" else 1
                cells[macro][pin][index] = max(cells[macro][pin][index], float(words[1]))
    return cells


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    lef_path, pins_path, cell_lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    cells = read_cells(cell_lefs)

    values = {}
    for line in open(pins_path):
        words = line.split()
        if not words:
            continue
        name, direction, loads = words[0].strip("{}"), words[1], words[2:]
        if direction != "INPUT":
            continue
        gate = diff = 0.0
        for load in loads:
            master, _, pin = load.rpartition("/")
            if master not in cells or pin not in cells[master]:
                sys.exit(f"lef_antenna: no LEF pin {master}/{pin} (on {name})")
            gate += cells[master][pin][0]
            diff += cells[master][pin][1]
        values[name] = (gate, diff)

    text = open(lef_path).read()
    out = []
    pin = layer = None
    done = set()
    lines = text.splitlines(keepends=True)
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
            # the pin's layer: the first LAYER statement of its PORT
            layer = None
            for later in lines[index + 1:]:
                found = re.match(r"\s*LAYER\s+(\S+)\s*;", later)
                if found:
                    layer = found.group(1)
                    break
        out.append(line)
        if pin in values and words[:1] == ["USE"]:
            if layer is None:
                sys.exit(f"lef_antenna: pin {pin} has no layer in {lef_path}")
            gate, diff = values[pin]
            if diff > 0:
                out.append(f"    ANTENNADIFFAREA {diff:.4f} LAYER {layer} ;\n")
            if gate > 0:
                out.append("    ANTENNAMODEL OXIDE1 ;\n")
                out.append(f"      ANTENNAGATEAREA {gate:.4f} LAYER {layer} ;\n")
            done.add(pin)
        if words[:1] == ["END"] and words[1:2] == [pin]:
            pin = None
    missing = sorted(set(values) - done)
    if missing:
        sys.exit(f"lef_antenna: {len(missing)} input pins not in {lef_path}: {missing[:5]}")
    with open(lef_path, "w") as lef:
        lef.writelines(out)
    protected = sum(1 for gate, diff in values.values() if diff > 0)
    print(f"lef_antenna: {len(values)} input pins, {protected} with a diode, "
          f"{sum(1 for gate, diff in values.values() if gate > 0)} with a gate")


if __name__ == "__main__":
    main()
