"""The abstract check fails on a LEF that lacks a pin, a supply pin or an obstruction, or
has a pin off its edge or layer."""

import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_abstract.py"
CASES = ROOT / "tests" / "cases"
LEF = (CASES / "abstract_block.lef").read_text()


def check(tmp_path, lef_text, def_path=CASES / "abstract_block.def"):
    lef = tmp_path / "block.lef"
    lef.write_text(lef_text)
    result = subprocess.run([sys.executable, str(CHECK), "--lef", str(lef), "--def", str(def_path),
                             "--macro", "block", "--signal-layers", "M5", "M7", "--edges", "north", "south",
                             "--supply", "VDD", "VSS", "--supply-layer", "M9"], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def without_pin(text, name):
    return re.sub(rf"  PIN {re.escape(name)}\n.*?  END {re.escape(name)}\n", "", text, flags=re.S)


def test_abstract_as_placed_passes(tmp_path):
    code, output = check(tmp_path, LEF)
    assert code == 0, output
    assert "2 signal pins on M5/M7" in output
    assert "(VDD 2, VSS 2)" in output


def test_missing_signal_pin_fails(tmp_path):
    code, output = check(tmp_path, without_pin(LEF, "data_out"))
    assert code == 1
    assert "pin data_out is missing" in output


def test_missing_supply_pin_fails(tmp_path):
    code, output = check(tmp_path, without_pin(LEF, "VSS"))
    assert code == 1
    assert "supply pin VSS is missing" in output


def test_missing_supply_stripe_fails(tmp_path):
    stripe = "    PORT\n      LAYER M9 ;\n        RECT  7.792 0.5 8.208 19.5 ;\n    END\n"
    assert stripe in LEF
    code, output = check(tmp_path, LEF.replace(stripe, ""))
    assert code == 1
    assert "pin VSS lacks its M9 shape at 7.792 0.5 8.208 19.5" in output


def test_moved_pin_fails(tmp_path):
    code, output = check(tmp_path, LEF.replace("RECT  4.984 19.93 5.016 20 ;", "RECT  4.984 10 5.016 10.07 ;"))
    assert code == 1
    assert "pin data_in lacks its M7 shape" in output
    assert "pin data_in is not on the north or south edge" in output


def test_pin_on_wrong_layer_fails(tmp_path):
    lef = LEF.replace("      LAYER M5 ;\n        RECT  4.992 0 5.016 0.084", "      LAYER M4 ;\n        RECT  4.992 0 5.016 0.084")
    code, output = check(tmp_path, lef)
    assert code == 1
    assert "pin data_out is on M4, not on M5/M7" in output


def test_missing_obstruction_fails(tmp_path):
    code, output = check(tmp_path, LEF.replace("    LAYER M8 ;\n     RECT  0 0 10 20 ;\n", ""))
    assert code == 1
    assert "no obstruction over the die on M8" in output


def test_wrong_outline_fails(tmp_path):
    code, output = check(tmp_path, LEF.replace("SIZE 10 BY 20 ;", "SIZE 10 BY 21 ;"))
    assert code == 1
    assert "size 10.0 x 21.0 um" in output


def test_missing_layout_fails(tmp_path):
    code, output = check(tmp_path, LEF, def_path=tmp_path / "none.def")
    assert code == 1
    assert "cannot check" in output
