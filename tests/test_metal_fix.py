"""The metal fix's splice takes the routed nets into the edit's DEF and keeps every other net,
and its report of rerouted nets sorts them and fails on a changed cell or special net, or on a
DEF it cannot read."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SPLICE = ROOT / "scripts" / "splice_nets.py"
REROUTED = ROOT / "scripts" / "rerouted_nets.py"

COMPONENTS = """COMPONENTS 2 ;
    - u1 INVx1_ASAP7_75t_L + PLACED ( 1000 2000 ) N ;
    - spare_t11_00 INVx1_ASAP7_75t_L + FIXED ( 3000 2000 ) N ;
END COMPONENTS
"""
SPECIAL = """SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 0 0 ) ( 9000 0 ) ;
END SPECIALNETS
"""


def design(components=COMPONENTS, special=SPECIAL, nets=""):
    return f"""VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 9000 9000 ) ;
{components}{special}NETS {nets.count(' - ')} ;
{nets}END NETS
END DESIGN
"""


KEPT = "    - kept ( u1 Y ) + USE SIGNAL\n      + ROUTED M2 ( 100 100 ) ( 900 * ) ;\n"
FIXED_OLD = "    - fixed ( u1 A ) + USE SIGNAL\n      + ROUTED M3 ( 200 100 ) ( * 900 ) ;\n"
FIXED_NEW = "    - fixed ( u1 A ) ( spare_t11_00 Y ) + USE SIGNAL\n      + ROUTED M4 ( 200 100 ) ( 3000 * ) ;\n"
MOVED_NEW = "    - kept ( u1 Y ) + USE SIGNAL\n      + ROUTED M2 ( 100 150 ) ( 900 * ) ;\n"
HELD = "    - kept ( u1 Y ) + USE SIGNAL ;\n"
HELD_SPECIAL = SPECIAL.replace("SPECIALNETS 1 ;", "SPECIALNETS 2 ;").replace(
    "END SPECIALNETS", "    - kept ( u1 Y ) + USE SIGNAL\n      + ROUTED M2 36 ( 100 100 ) ( 900 * ) ;\nEND SPECIALNETS")


def run(script, arguments):
    result = subprocess.run([sys.executable, str(script), *arguments], capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def write(tmp_path, name, text):
    path = tmp_path / name
    path.write_text(text)
    return str(path)


def touched(tmp_path, lines="touched fixed\n"):
    return write(tmp_path, "touched.txt", "# nets\n" + lines)


def test_splice_takes_routed_nets_and_keeps_held_ones(tmp_path):
    edit = write(tmp_path, "edit.def", design(nets=KEPT + "    - fixed ( u1 A ) ( spare_t11_00 Y ) + USE SIGNAL ;\n"))
    routed = write(tmp_path, "routed.def", design(special=HELD_SPECIAL, nets=HELD + FIXED_NEW))
    out = tmp_path / "final.def"
    code, output = run(SPLICE, ["--edit", edit, "--routed", routed, "--nets", touched(tmp_path), "--out", str(out)])
    assert code == 0, output
    assert "1 nets from the route, 0 more that it changed, 1 held" in output
    assert out.read_text() == design(nets=KEPT + FIXED_NEW)


def test_splice_takes_and_tells_a_net_moved_outside_the_hold(tmp_path):
    edit = write(tmp_path, "edit.def", design(nets=KEPT + "    - fixed ( u1 A ) ( spare_t11_00 Y ) + USE SIGNAL ;\n"))
    routed = write(tmp_path, "routed.def", design(nets=MOVED_NEW + FIXED_NEW))
    out = tmp_path / "final.def"
    code, output = run(SPLICE, ["--edit", edit, "--routed", routed, "--nets", touched(tmp_path), "--out", str(out)])
    assert code == 0, output
    assert "kept changed in the route as well" in output
    assert out.read_text() == design(nets=MOVED_NEW + FIXED_NEW)


def test_splice_fails_on_a_missing_net(tmp_path):
    edit = write(tmp_path, "edit.def", design(nets=KEPT))
    routed = write(tmp_path, "routed.def", design(nets=KEPT))
    code, output = run(SPLICE, ["--edit", edit, "--routed", routed, "--nets", touched(tmp_path),
                                "--out", str(tmp_path / "final.def")])
    assert code != 0
    assert "1 changed nets missing, first fixed" in output


def test_splice_fails_on_a_cut_nets_section(tmp_path):
    edit = write(tmp_path, "edit.def", design(nets=KEPT + FIXED_OLD).split("END NETS")[0])
    routed = write(tmp_path, "routed.def", design(nets=KEPT + FIXED_NEW))
    code, output = run(SPLICE, ["--edit", edit, "--routed", routed, "--nets", touched(tmp_path),
                                "--out", str(tmp_path / "final.def")])
    assert code != 0
    assert "has no complete NETS section" in output


def rerouted(tmp_path, final_text, start_text=None, lines="touched fixed\n"):
    start = write(tmp_path, "start.def", start_text or design(nets=KEPT + FIXED_OLD))
    final = write(tmp_path, "final.def", final_text)
    out = tmp_path / "rerouted.txt"
    code, output = run(REROUTED, ["--start", start, "--final", final, "--touched", touched(tmp_path, lines),
                                  "--out", str(out)])
    return code, output, out.read_text() if out.exists() else ""


def test_rerouted_sorts_touched_and_moved_nets(tmp_path):
    code, output, report = rerouted(tmp_path, design(nets=MOVED_NEW + FIXED_NEW))
    assert code == 0, output
    assert "touched fixed\n" in report and "moved kept\n" in report
    assert "nets rerouted 2: 1 touched by the fix, 0 after a router stop, 1 moved by the router" in report
    assert "cells 2, changed 0" in report


def test_rerouted_counts_only_the_fix_when_nothing_moved(tmp_path):
    code, output, report = rerouted(tmp_path, design(nets=KEPT + FIXED_NEW))
    assert code == 0, output
    assert "nets rerouted 1: 1 touched by the fix, 0 after a router stop, 0 moved by the router" in report


def test_rerouted_fails_on_a_moved_cell(tmp_path):
    moved = COMPONENTS.replace("( 1000 2000 )", "( 1054 2000 )")
    code, output, report = rerouted(tmp_path, design(components=moved, nets=KEPT + FIXED_NEW))
    assert code == 1
    assert "1 cells were added, removed, moved or resized, first u1" in output
    assert "cell u1" in report


def test_rerouted_fails_on_a_resized_cell(tmp_path):
    resized = COMPONENTS.replace("u1 INVx1_ASAP7_75t_L", "u1 INVx2_ASAP7_75t_L")
    code, output, _ = rerouted(tmp_path, design(components=resized, nets=KEPT + FIXED_NEW))
    assert code == 1
    assert "first u1" in output


def test_rerouted_fails_on_a_changed_special_net(tmp_path):
    special = SPECIAL.replace("( 9000 0 )", "( 8000 0 )")
    code, output, _ = rerouted(tmp_path, design(special=special, nets=KEPT + FIXED_NEW))
    assert code == 1
    assert "the wiring of 1 special nets changed, first VDD" in output


def test_rerouted_fails_without_a_components_section(tmp_path):
    code, output, _ = rerouted(tmp_path, design(components="", nets=KEPT + FIXED_NEW))
    assert code != 0
    assert "has no COMPONENTS section" in output


def test_rerouted_fails_on_an_unreadable_touched_list(tmp_path):
    code, output, _ = rerouted(tmp_path, design(nets=KEPT + FIXED_NEW), lines="fixed\n")
    assert code != 0
    assert "cannot read 'fixed'" in output


# The layer comparison runs in the layout viewer's batch mode, as the build runs it
LAYERS = ROOT / "flow" / "common" / "gds_layers.py"
MAKE_GDS = """
import klayout.db as db
for name, wire_x, cell_x in (("start", 0, 0), ("same", 0, 0), ("wire", 500, 0), ("cell", 0, 200)):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    inverter = layout.create_cell("INVx1_ASAP7_75t_L")
    inverter.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 100, 100))
    via = layout.create_cell("VIA_VIA23")
    via.shapes(layout.layer(25, 0)).insert(db.Box(0, 0, 20, 20))
    top.shapes(layout.layer(20, 0)).insert(db.Box(wire_x, 0, wire_x + 1000, 20))
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(cell_x, 1000)))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(wire_x, 0)))
    layout.write(f"{folder}/{name}.gds")
"""


def compare_layers(tmp_path, final):
    script = tmp_path / "make_gds.py"
    script.write_text(MAKE_GDS)
    subprocess.run(["klayout", "-zz", "-r", str(script), "-rd", f"folder={tmp_path}"], check=True, timeout=60)
    lyt = write(tmp_path, "tech.lyt", "<layer-map>layer_map('M1 : 19/0';'M2 : 20/0';'V2 : 25/0')</layer-map>")
    out = tmp_path / "layers.txt"
    result = subprocess.run(["klayout", "-zz", "-r", str(LAYERS), "-rd", f"start={tmp_path}/start.gds",
                             "-rd", f"final={tmp_path}/{final}.gds", "-rd", f"lyt={lyt}", "-rd", f"out={out}"],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr, out.read_text() if out.exists() else ""


def test_layers_of_an_equal_layout_are_the_same(tmp_path):
    code, output, report = compare_layers(tmp_path, "same")
    assert code == 0, output
    assert "layers changed 0: none" in report


def test_layers_name_a_moved_wire_and_its_via(tmp_path):
    code, output, report = compare_layers(tmp_path, "wire")
    assert code == 0, output
    assert "layers changed 2: M2 V2" in report
    assert "M2 (20/0): changed, 2 wire shapes and 0 vias differ" in report
    assert "V2 (25/0): changed, 0 wire shapes and 2 vias differ" in report
    assert "M1 (19/0): same" in report


def test_layers_fail_on_a_moved_cell(tmp_path):
    code, output, report = compare_layers(tmp_path, "cell")
    assert code != 0
    assert "placed cells differ" in output
