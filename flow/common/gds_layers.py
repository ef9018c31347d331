# Layers whose shapes differ between two GDS files of one top: the top cell's own shapes and
# its vias, layer by layer, and the cells placed in it, so that a metal fix names its masks
# klayout -zz -r gds_layers.py -rd start=A.gds -rd final=B.gds -rd lyt=TECH.lyt -rd out=layers.txt
import re

import klayout.db as db


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def instances(layout):
    top = layout.top_cell()
    return sorted((layout.cell(inst.cell_index).name, str(inst.trans)) for inst in top.each_inst()
                  if not layout.cell(inst.cell_index).name.startswith("VIA_"))


# Wires and vias: the top cell's shapes and those of its via cells, which the DEF reader
# makes, but none of the standard cells or the partition
def wiring(layout, index):
    iterator = layout.top_cell().begin_shapes_rec(index)
    iterator.unselect_all_cells()
    iterator.select_cells(layout.top_cell().name)
    iterator.select_cells("VIA_*")
    return db.Region(iterator)


start = load(start)
final = load(final)
# The viewer's batch mode exits 0 on sys.exit with a message, so faults are raised.
if start.top_cell().name != final.top_cell().name:
    raise RuntimeError(f"layers: top cells differ, {start.top_cell().name} and {final.top_cell().name}")

names = {}
with open(lyt) as channel:
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", channel.read()):
        names[(int(layer), int(datatype))] = name

lines = [f"# Shapes of the top cell compared layer by layer: {start.top_cell().name}"]
keys = sorted({(info.layer, info.datatype) for layout in (start, final) for info in layout.layer_infos()})
changed = []
for layer, datatype in keys:
    regions = []
    for layout in (start, final):
        index = layout.find_layer(layer, datatype)
        region = db.Region()
        if index is not None:
            region = wiring(layout, index)
        regions.append(region)
    difference = regions[0] ^ regions[1]
    area = difference.area() * start.dbu * start.dbu
    label = names.get((layer, datatype), f"{layer}/{datatype}")
    lines.append(f"{label} ({layer}/{datatype}): {regions[0].count()} and {regions[1].count()} shapes, "
                 f"{'changed' if not difference.is_empty() else 'same'}"
                 f"{f', {area:.4f} um2 differ' if not difference.is_empty() else ''}")
    if not difference.is_empty():
        changed.append(label)

same_instances = instances(start) == instances(final)
lines.append(f"cells placed in the top cell: {'same' if same_instances else 'different'}")
lines.append(f"layers changed {len(changed)}: {' '.join(changed) if changed else 'none'}")
with open(out, "w") as channel:
    channel.write("\n".join(lines) + "\n")
if not same_instances:
    raise RuntimeError("layers: the cells placed in the top cell differ")
