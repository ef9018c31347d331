# GDS of a routed DEF: the kit's cell layouts as instances, and at the top the partition's
# own GDS, layers by the platform's map
import os

import pya

platform = os.environ["PLATFORM_DIR"]
cell_libraries = ["L", "SL"]
blackbox_prefix = "fakeram7_"

technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options

# Given at the top only, with -rd partition_lef=... -rd partition_gds=...
partition_lef = globals().get("partition_lef")
partition_gds = globals().get("partition_gds")
macro_lef = os.path.abspath(partition_lef) if partition_lef else f"{platform}/lef/fakeram7_128x64.lef"

# LEF paths in the technology file count from the DEF's folder, so they are given here in
# full. Cells and the partition are read as empty placeholders, which the GDS files fill.
lefdef = options.lefdef_config
lefdef.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] \
    + [f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in cell_libraries] \
    + [macro_lef]
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

for flavour in cell_libraries:
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{flavour}_220121a.gds")

# The partition's GDS holds its own copies of the kit's cells and vias. Cells that the top
# already has are kept as they are, so that only the partition's placeholder is filled.
if partition_gds:
    partition_options = pya.LoadLayoutOptions()
    partition_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    layout.read(partition_gds, partition_options)

# Library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

empty = [layout.cell(index).name for index in top.called_cells()
         if layout.cell(index).is_empty() and not layout.cell(index).name.startswith(blackbox_prefix)]
if empty:
    raise RuntimeError(f"stream: no layout for {len(empty)} cells, such as {', '.join(empty[:5])}")

# No time stamps, so the same database always streams the same GDS
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_file, options)
print(f"stream: {gds_file}, top cell {top.name}, {len(top.called_cells())} cells below it")
