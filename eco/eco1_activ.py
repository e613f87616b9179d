#!/usr/bin/env python3
"""ECO 1: the frozen block's Activ fill in the ECO's GDS.

flow/scripts/fill.py keeps Activ fill off every instance's box in the top cell,
and the merged GDS holds each routing via as an instance there. New vias of a
metal-only change would thus move Activ fill, a base layer (trial EL9: 5 shapes
of 1/22 differ from release 1.3's GDS). The ECO's GDS is therefore filled with
fill.py --no-activ, and this script copies the Activ fill (1/22) of the frozen
block's top cell into it unchanged. The cells, and so every device layer, are
the frozen block's (sign-off's frozen check), so the copied fill keeps its
spacing to them.

usage: eco1_activ.py ECO_IN.gds FROZEN.gds OUT.gds
It fails if the ECO's GDS already holds Activ fill or the frozen GDS holds none.
"""

import sys

import klayout.db as db

ACTIV_FILL = (1, 22)


def top_of(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"eco1_activ: {len(tops)} top cells in {path}, expected one")
    return tops[0]


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.split("\n\n")[-2])
    eco_in, frozen_in, out = sys.argv[1:4]
    eco = db.Layout()
    eco.read(eco_in)
    frozen = db.Layout()
    frozen.read(frozen_in)
    eco_top = top_of(eco, eco_in)
    frozen_top = top_of(frozen, frozen_in)
    if eco_top.name != frozen_top.name or abs(eco.dbu - frozen.dbu) > 1e-12:
        sys.exit(f"eco1_activ: top {eco_top.name} ({eco.dbu}) against {frozen_top.name} ({frozen.dbu})")
    if eco_top.bbox() != frozen_top.bbox():
        sys.exit(f"eco1_activ: the two top cells' boxes differ: {eco_top.bbox()} and {frozen_top.bbox()}")
    info = db.LayerInfo(*ACTIV_FILL)
    target = eco.layer(info)
    if not eco_top.shapes(target).is_empty():
        sys.exit(f"eco1_activ: {eco_in} already holds Activ fill ({eco_top.shapes(target).size()} shapes)")
    source = frozen.find_layer(info)
    if source is None or frozen_top.shapes(source).is_empty():
        sys.exit(f"eco1_activ: {frozen_in} holds no Activ fill in its top cell")
    count = 0
    for shape in frozen_top.shapes(source).each():
        eco_top.shapes(target).insert(shape)
        count += 1
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    eco.write(out, options)
    print(f"eco1_activ: {count} Activ fill shapes of {frozen_in} copied into {out}")


if __name__ == "__main__":
    main()
