# Picture of the fixed top around its used spares: cell outlines, the used spares in red, the
# island boxes framed, and the wires of the nets that the fix touched
# klayout -zz -r fix_picture.py -rd def_file=... -rd used=used_spares.txt -rd touched=touched_nets.txt
#   -rd spares=spares.txt -rd partition_lef=... -rd picture=... [-rd window="x0 y0 x1 y1"] [-rd width=PIXELS]
import os
import sys

import pya

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from def_reader import place_boxes, read_def, read_lef  # noqa: E402

platform = os.environ["PLATFORM_DIR"]
pixels = int(globals().get("width") or 900)
x_low, y_low, x_high, y_high = (float(value) for value in (globals().get("window") or "100 440 145 520").split())

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] \
    + [f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "SL")] \
    + [os.path.abspath(partition_lef)]
lefdef.lef_files = lef_files
lefdef.produce_routing = True
lefdef.produce_special_routing = False
lefdef.produce_pins = False
lefdef.produce_lef_pins = False
lefdef.produce_obstructions = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (1000/0)"
lefdef.produce_placement_blockages = False
lefdef.net_property_name = "net"

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
area = pya.DBox(x_low, y_low, x_high, y_high)


def column(path, index):
    with open(path) as channel:
        return {line.split()[index] for line in channel if line.strip() and not line.startswith("#")}


used_cells = column(used, 0)
touched_nets = column(touched, -1)

# A flat drawing of its own: cell outlines, used spares, island boxes and the touched wires
drawing = pya.Layout()
drawing.dbu = layout.dbu
sheet = drawing.create_cell("fix")
outline_layer = drawing.layer(1, 0)
used_layer = drawing.layer(2, 0)
island_layer = drawing.layer(3, 0)
wire_layer = drawing.layer(4, 0)

# Cell boxes from the DEF's places and the LEF's sizes, since the reader draws no outline
# into the kit's cells
macros, _ = read_lef(lef_files)
placed = read_def(def_file)
place_boxes(placed, macros)
found = 0
for component in placed.components.values():
    box = getattr(component, "box", None)
    if box is None:
        continue
    box = pya.DBox(*(value / placed.dbu for value in box))
    if not box.overlaps(area):
        continue
    sheet.shapes(outline_layer).insert(box)
    if component.name in used_cells:
        sheet.shapes(used_layer).insert(box)
        found += 1
if found != len(used_cells):
    raise RuntimeError(f"fix picture: {found} of {len(used_cells)} used spares found in {def_file}")

with open(spares) as island_list:
    for line in island_list:
        words = line.split("#", 1)[0].split()
        if words and words[0] == "island":
            box = pya.DBox(*(float(word) for word in words[2:6]))
            if box.overlaps(area):
                sheet.shapes(island_layer).insert(box)

for index in layout.layer_indexes():
    for shape in top.shapes(index).each():
        if shape.property("net") in touched_nets:
            sheet.shapes(wire_layer).insert(shape.dbbox())

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(drawing, False)
view.max_hier()
view.clear_layers()
for index, color, pattern, width in ((outline_layer, 0xb0b0b0, 1, 1), (island_layer, 0x0000c0, 1, 2),
                                     (wire_layer, 0x000000, 0, 1), (used_layer, 0xe00000, 0, 1)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{drawing.get_info(index).layer}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(area)
view.save_image(picture, pixels, int(pixels * area.height() / area.width()))
print(f"fix picture: {picture}, {len(used_cells)} used spares, {len(touched_nets)} nets")
