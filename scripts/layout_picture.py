"""Writes a PNG of a placed or routed block from its DEF, with the kit's LEF views.

Run as: klayout -zz -r scripts/layout_picture.py -rd deffile=X.def -rd png=X.png -rd lefs="A.lef B.lef"
Add -rd box="X0 Y0 X1 Y1" (um) to draw only that part of the layout.
"""

import pya

layout_options = pya.LoadLayoutOptions()
config = layout_options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(deffile, layout_options, True)
view.max_hier()
# cell names (the frames of cells drawn from LEF) would cover the picture
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
if "box" in globals() and box:
    view.zoom_box(pya.DBox(*(float(v) for v in box.split())))
else:
    view.zoom_fit()
view.save_image(png, 1600, 1100)
