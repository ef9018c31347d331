# Picture of a placed or routed DEF with its spare islands drawn over the cell outlines,
# without wiring: klayout -zz -r spares_picture.py -rd def_file=... -rd outline=... -rd level=...
# -rd picture=... (-rd partition_lef=... at the top, -rd width=PIXELS)
import os
import sys

import pya

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from grade_settings import listing, read_settings  # noqa: E402

platform = os.environ["PLATFORM_DIR"]
partition_lef = globals().get("partition_lef")
macro_lef = os.path.abspath(partition_lef) if partition_lef else f"{platform}/lef/fakeram7_128x64.lef"
pixels = int(globals().get("width") or 1200)

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] \
    + [f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "SL")] \
    + [macro_lef]
lefdef.produce_routing = False
lefdef.produce_special_routing = False
lefdef.produce_pins = False
lefdef.produce_lef_pins = False
lefdef.produce_obstructions = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (1000/0)"
lefdef.produce_placement_blockages = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Island boxes from the outline's settings (name, box in um and domain of each)
islands = layout.layer(2000, 0)
words = listing(read_settings(outline), f"{level}_islands", outline)
if not words or len(words) % 6:
    raise ValueError(f"{outline}: {level}_islands has {len(words)} words, not six to an island")
count = 0
for start in range(0, len(words), 6):
    x_low, y_low, x_high, y_high = (float(word) for word in words[start + 1:start + 5])
    top.shapes(islands).insert(pya.DBox(x_low, y_low, x_high, y_high))
    count += 1

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    if index == islands:
        properties.fill_color = 0xe00000
        properties.frame_color = 0xe00000
        properties.dither_pattern = 0
        properties.width = 3
    else:
        properties.fill_color = 0xb0b0b0
        properties.frame_color = 0x808080
        properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
box = top.dbbox()
view.save_image(picture, pixels, int(pixels * box.height() / box.width()))
print(f"spares picture: {picture}, {count} islands")
