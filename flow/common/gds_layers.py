# Layers whose shapes differ between two GDS files of one top: the top cell's wires and its
# via instances, layer by layer, and the cells placed in it, so that a metal fix names its
# masks. klayout -zz -r gds_layers.py -rd start=A.gds -rd final=B.gds -rd lyt=TECH.lyt -rd out=layers.txt
import re

import klayout.db as db


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


start = load(start)
final = load(final)
# The viewer's batch mode exits 0 on sys.exit with a message, so faults are raised.
if start.top_cell().name != final.top_cell().name:
    raise RuntimeError(f"layers: top cells differ, {start.top_cell().name} and {final.top_cell().name}")

names = {}
with open(lyt) as channel:
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", channel.read()):
        names[(int(layer), int(datatype))] = name

# Differences of the top cell, shape by shape and instance by instance
shapes = {}
instances = {"gone": [], "new": []}
current = {"layer": None, "cell": None}


def begin_layer(layer, index_a, index_b):
    current["layer"] = (layer.layer, layer.datatype)


def begin_cell(cell_a, cell_b):
    current["cell"] = (cell_a or cell_b).name


def shape_differs(*arguments):
    shapes.setdefault(current["layer"], [0, 0])
    shapes[current["layer"]][0] += 1


def instance(kind, layout):
    def record(array, property_id):
        instances[kind].append((current["cell"], layout.cell(array.cell_index).name))
    return record


diff = db.LayoutDiff()
diff.on_begin_layer(begin_layer)
diff.on_begin_cell(begin_cell)
for event in ("on_polygon_in_a_only", "on_polygon_in_b_only", "on_box_in_a_only", "on_box_in_b_only",
              "on_path_in_a_only", "on_path_in_b_only", "on_edge_in_a_only", "on_edge_in_b_only"):
    getattr(diff, event)(shape_differs)
diff.on_instance_in_a_only(instance("gone", start))
diff.on_instance_in_b_only(instance("new", final))
diff.compare(start.top_cell(), final.top_cell(), db.LayoutDiff.Verbose)

# A via placed or taken away changes every layer of the via cell
def layers_of(layout, cell_name):
    cell = layout.cell(cell_name)
    return {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()
            if not cell.shapes(index).is_empty()}


vias = {"gone": 0, "new": 0}
cells = []
for kind, layout in (("gone", start), ("new", final)):
    for parent, child in instances[kind]:
        if parent == start.top_cell().name and child.startswith("VIA_"):
            vias[kind] += 1
            for key in layers_of(layout, child):
                shapes.setdefault(key, [0, 0])
                shapes[key][1] += 1
        else:
            cells.append(f"{kind} {child} in {parent}")

lines = [f"# Wires and vias of the top cell compared shape by shape: {start.top_cell().name}"]
changed = []
for key in sorted(set(shapes) | {(info.layer, info.datatype) for info in start.layer_infos()}):
    label = names.get(key, f"{key[0]}/{key[1]}")
    wires, via_count = shapes.get(key, (0, 0))
    if wires or via_count:
        changed.append(label)
        lines.append(f"{label} ({key[0]}/{key[1]}): changed, {wires} wire shapes and {via_count} vias differ")
    else:
        lines.append(f"{label} ({key[0]}/{key[1]}): same")
lines.append(f"vias: {vias['gone']} gone, {vias['new']} new")
lines.append(f"cells placed: {'same' if not cells else f'{len(cells)} differ, first {cells[0]}'}")
lines.append(f"layers changed {len(changed)}: {' '.join(changed) if changed else 'none'}")
with open(out, "w") as channel:
    channel.write("\n".join(lines) + "\n")
if cells:
    raise RuntimeError(f"layers: {len(cells)} placed cells differ, first {cells[0]}")
