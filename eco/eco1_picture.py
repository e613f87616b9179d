"""ECO 1: a PNG of the block's layout around the change, with the wires of the
changed nets drawn alone over the cell outlines.

Run as: klayout -zz -r eco/eco1_picture.py -rd deffile=final.def -rd lefs="A.lef B.lef"
  -rd nets=eco1_nets.txt -rd png=out.png [-rd box="X0 Y0 X1 Y1"] (um)
nets holds the changed nets' names, one a line (eco1_layout.tcl writes it). A
net left with no wire (a tie net that lost its loads) is named; the script
fails when no net has a wire.
"""

import sys

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.produce_net_names = True
config.net_property_name = "net"

layout = pya.Layout()
layout.read(deffile, options)
top = layout.top_cell()
wanted = {line.strip() for line in open(nets) if line.strip()}
highlight = layout.layer(pya.LayerInfo(1000, 0, "ECO1_WIRES"))
found = set()
for index in list(layout.layer_indexes()):
    if index == highlight:
        continue
    for shape in top.shapes(index).each():
        name = shape.property("net")
        if name is None:
            continue
        name = str(name).replace("\\", "")
        if name in wanted:
            top.shapes(highlight).insert(shape)
            found.add(name)
missing = sorted(wanted - found)
if missing:
    print(f"eco1_picture: no wire of {len(missing)} nets: {' '.join(missing[:8])}")
if not found:
    sys.exit(1)
print(f"eco1_picture: {len(found)} of {len(wanted)} nets drawn")

# the layout with the changed wires on a layer of their own, read back into a view
import os
import tempfile
folder = tempfile.mkdtemp()
copy = os.path.join(folder, "eco1_picture.oas")
layout.write(copy)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(copy, True)
view.max_hier()
# every layer hidden but the cell outlines and the changed wires
layers = view.begin_layers()
drawn = []
while not layers.at_end():
    properties = layers.current().dup()
    name = properties.source_name or ""
    if properties.source_layer == 1000:
        name = "ECO1_WIRES"
    if name == "ECO1_WIRES":
        properties.fill_color = 0xd00000
        properties.frame_color = 0xd00000
        properties.dither_pattern = 0
        properties.visible = True
    else:
        properties.visible = "OUTLINE" in name.upper()
        # outlines hollow and grey, so that the cells show as frames
        properties.dither_pattern = 1
        properties.frame_color = 0x909090
    view.set_layer_properties(layers, properties)
    if properties.visible:
        drawn.append(name)
    layers.next()
print(f"eco1_picture: layers drawn: {' '.join(drawn)}")
if "debug" in globals():
    layers = view.begin_layers()
    while not layers.at_end():
        print("layer", layers.current().source)
        layers.next()
if "ECO1_WIRES" not in drawn:
    sys.exit(1)
if "box" in globals() and box:
    view.zoom_box(pya.DBox(*(float(v) for v in box.split())))
else:
    view.zoom_fit()
view.save_image(png, 1600, 1100)
os.remove(copy)
os.rmdir(folder)
