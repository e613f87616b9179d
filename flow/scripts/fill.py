#!/usr/bin/env python3
"""Metal and Activ fill of a level's GDS, as flat shapes in its top cell.

usage: fill.py IN.gds OUT.gds [--no-activ] [--no-topmetal2] [--report FILE]

The kit's own fill scripts (libs.tech/klayout/tech/macros/sg13g2_filler_*.lym,
run by scripts/filler.py) fill only inside a seal ring, their Activ step takes
tens of minutes on a die of this size, and their patterns (3.4 um Activ
squares at 5 um, 3.5 um metal squares 1.5 to 2 um apart) left the block under
the density minimums (trial F1 in runs/records/pwr.rst: Activ 33.2%, Metal2
23.9%). This script keeps the kit's fill rules, with the die's box less 1 um
as the frame:

- Activ:filler (1/22) only where no cell stands: the outline of each
  instance in the top cell that holds a base layer (cells, SRAMs, tiles),
  grown by 1.1 um, keeps the fill off every device layer, NWell edge and
  contact inside it (AFil.c, c1, d, e). The routing vias are instances there
  too, with metal and cut layers alone; they do not count, so that a change
  of wiring alone leaves the Activ fill as it was.
- Metal1 to Metal5 :filler (8, 10, 30, 50, 67 / 22), KEEPOUT from every
  drawn shape and pin of the layer (MnFil.c at least 0.42 um). Metal1, Metal4
  and Metal5 take squares of 4 um, then strips of 1 x 3 um along the layer's
  direction, then 1 um squares, 0.6 um apart (MnFil.a1 at least 1 um, MnFil.b
  at least 0.42 um).
- Activ, Metal2 and Metal3 take the free area's own shape, cut by a grid of
  squares (4.6 um for Activ, at most 5 um by AFil.a; 4 um for metal) 0.6 um
  apart and opened to 1 um width; parts that end closer than 0.42 um or
  narrower than 1 um are dropped. Metal2 and Metal3 carry most signal wires,
  and squares on a grid fit too few of their gaps (trial F3: Metal2 30.8%).
- TopMetal1 and TopMetal2 :filler (126, 134 / 22), 5 x 10 um at 8.05 x 13.05
  um, 3 um from the layer's shapes (TM1Fil.a, b, c), as the kit draws them.

Every area marked nofill (n/23), slit (n/24), TRANS (26/0) or NoMetFiller
(160/0) stays free, as in the kit's scripts. The fill is floating metal and
is not in the database, so sign-off's extraction does not see it.
"""

import argparse
import sys
import time

import klayout.db as db

# GDS layer numbers of the kit's metal and via layers (sg13g2.map); every
# other layer is a base layer
METAL_LAYERS = {8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}
EDGE_MARGIN = 1.0        # um kept free inside the die's edge
KEEPOUT = 0.42           # um from a layer's own shapes to its fill (MnFil.c, as the kit draws it)

METALS = [  # name, GDS layer, preferred direction
    ("Metal1", 8, "x"), ("Metal2", 10, "y"), ("Metal3", 30, "x"), ("Metal4", 50, "y"), ("Metal5", 67, "x"),
]
# Metal2 and Metal3 carry most of the signal wires: squares and strips fit
# too few of their gaps, so their fill follows the free area's own shape.
CUT_METALS = ("Metal2", "Metal3")
METAL_SPACE = 0.6        # between fill shapes (MnFil.b at least 0.42 um)
# squares of 4 um, then strips of 1 x 3 um along the layer's direction, then
# squares of 1 um (MnFil.a1 at least 1 um): strips fit unused track spans
METAL_PASSES = {"x": [(4.0, 4.0), (3.0, 1.0), (1.0, 1.0)], "y": [(4.0, 4.0), (1.0, 3.0), (1.0, 1.0)]}
ACTIV_CELL, ACTIV_SPACE, ACTIV_MARGIN = 4.6, 0.6, 1.1


def region_of(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    it = db.RecursiveShapeIterator(layout, top, index)
    region = db.Region(it)
    region.merged_semantics = True
    return region


def um(layout, value):
    return int(round(value / layout.dbu))


def base_outlines(layout, top):
    """The merged outlines of the top cell's instances whose cells hold a
    shape on a base layer, at any depth."""
    base = [index for index in layout.layer_indexes() if layout.get_info(index).layer not in METAL_LAYERS]
    holds_base = {}
    outlines = db.Region()
    for inst in top.each_inst():
        cell = inst.cell
        index = cell.cell_index()
        if index not in holds_base:
            holds_base[index] = any(not cell.bbox_per_layer(layer).empty() for layer in base)
        if holds_base[index]:
            outlines.insert(inst.bbox())
    outlines.merge()
    return outlines


def fill(layout, top, target, allowed, passes, name, space, min_space):
    """Fills allowed with rectangles, pass by pass: each pass fills what the
    ones before left, space away from their shapes. passes holds (width,
    height) in um; the pitch is the size plus space. fill_region aligns each
    polygon of the region on its own, so shapes of two neighbouring polygons
    can stand closer than space (trial F4: 19 Metal4 and 1 Metal1 fill
    spacing faults); shapes closer than min_space to another are dropped.
    Returns the number of shapes drawn into target (a layer index), flat in
    the top cell."""
    work = layout.create_cell(f"TDEC_FILL_{name}")
    remaining = allowed
    names = [f"TDEC_FILL_{name}"]
    margin = db.Vector(um(layout, space), um(layout, space))
    for index, (width, height) in enumerate(passes):
        cell = layout.create_cell(f"TDEC_FILL_{name}_{index}")
        names.append(cell.name)
        box = db.Box(0, 0, um(layout, width), um(layout, height))
        cell.shapes(target).insert(box)
        left = db.Region()
        work.fill_region(remaining, cell.cell_index(), box, db.Vector(um(layout, width + space), 0),
                         db.Vector(0, um(layout, height + space)), None, left, margin, None)
        remaining = left
    # copy the fill flat into the top cell, and drop the helper cells
    shapes = db.Region(db.RecursiveShapeIterator(layout, work, target))
    close = shapes.space_check(um(layout, min_space)).polygons(1)
    shapes -= shapes.interacting(close)
    top.shapes(target).insert(shapes)
    count = shapes.count()
    for inst in list(work.each_inst()):
        inst.delete()
    for cell_name in names:
        layout.delete_cell(layout.cell(cell_name).cell_index())
    return count


def cut_fill(layout, top, target, allowed, frame, cell, space, min_width, min_space):
    """Fills allowed with its own shape, cut by a grid of squares of side cell
    space apart (which caps the fill's share of free area and its size), less
    every part narrower than min_width. Parts that then stand closer than
    min_space to one another are dropped. Returns the shapes drawn."""
    grid = db.Region()
    box = frame.bbox()
    step = um(layout, cell + space)
    side = um(layout, cell)
    y = box.bottom
    while y < box.top:
        x = box.left
        while x < box.right:
            grid.insert(db.Box(x, y, x + side, y + side))
            x += step
        y += step
    half = um(layout, min_width) // 2
    shapes = (allowed & grid).sized(-half).sized(half)
    close = shapes.space_check(um(layout, min_space)).polygons(1)
    narrow = shapes.width_check(um(layout, min_width)).polygons(1)
    shapes -= shapes.interacting(close + narrow)
    top.shapes(target).insert(shapes)
    return shapes.count()


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("gds_in")
    parser.add_argument("gds_out")
    parser.add_argument("--no-activ", action="store_true")
    parser.add_argument("--no-topmetal2", action="store_true")
    parser.add_argument("--keepout", type=float, default=KEEPOUT)
    parser.add_argument("--report")
    args = parser.parse_args()

    start = time.time()
    layout = db.Layout()
    layout.read(args.gds_in)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"fill.py: {len(tops)} top cells in {args.gds_in}, expected one")
    top = tops[0]
    frame_box = top.bbox()
    frame = db.Region(frame_box).sized(-um(layout, EDGE_MARGIN))
    lines = [f"fill of {top.name}: frame {frame_box.to_dtype(layout.dbu)} um"]

    outlines = base_outlines(layout, top)
    trans = region_of(layout, top, 26, 0)
    no_metal = region_of(layout, top, 160, 0)

    def new_layer(layer, datatype):
        return layout.layer(db.LayerInfo(layer, datatype))

    # Activ
    if not args.no_activ:
        keep = (outlines.sized(um(layout, ACTIV_MARGIN)) | trans.sized(um(layout, 1.0))
                | region_of(layout, top, 1, 23))
        allowed = frame - keep
        count = cut_fill(layout, top, new_layer(1, 22), allowed, frame, ACTIV_CELL, ACTIV_SPACE, 1.0, 0.42)
        lines.append(f"Activ: {count} shapes")

    for name, layer, direction in METALS:
        drawn = region_of(layout, top, layer, 0) | region_of(layout, top, layer, 2)
        keep = (drawn.sized(um(layout, args.keepout)) | region_of(layout, top, layer, 23)
                | region_of(layout, top, layer, 24) | trans.sized(um(layout, 1.0)) | no_metal)
        allowed = frame - keep
        if name in CUT_METALS:
            count = cut_fill(layout, top, new_layer(layer, 22), allowed, frame, METAL_PASSES[direction][0][0],
                             METAL_SPACE, 1.0, 0.42)
        else:
            count = fill(layout, top, new_layer(layer, 22), allowed, METAL_PASSES[direction], name, METAL_SPACE,
                         0.42)
        lines.append(f"{name}: {count} shapes")

    tops_metal = [("TopMetal1", 126)] + ([] if args.no_topmetal2 else [("TopMetal2", 134)])
    for name, layer in tops_metal:
        drawn = region_of(layout, top, layer, 0) | region_of(layout, top, layer, 2)
        keep = (drawn.sized(um(layout, 3.0)) | region_of(layout, top, layer, 23) | region_of(layout, top, layer, 24)
                | trans.sized(um(layout, 4.9)) | no_metal)
        allowed = frame - keep
        count = fill(layout, top, new_layer(layer, 22), allowed, [(5.0, 10.0)], name, 3.05, 3.0)
        lines.append(f"{name}: {count} shapes")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"   # the Makefile writes to NAME.gds.tmp first
    layout.write(args.gds_out, options)
    lines.append(f"written {args.gds_out} in {time.time() - start:.0f} s")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
