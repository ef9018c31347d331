"""The pin comparison passes two equal abstracts and fails on a moved, missing, extra or
changed pin, or on a line it cannot read."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
COMPARE = ROOT / "scripts" / "compare_pins.py"
LEF = (ROOT / "tests" / "cases" / "abstract_block.lef").read_text()
DATA_OUT = "  PIN data_out\n    DIRECTION OUTPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER M5 ;\n" \
           "        RECT  4.992 0 5.016 0.084 ;\n    END\n  END data_out\n"


def compare(tmp_path, new_text, reference_text=LEF, macro="block"):
    reference = tmp_path / "reference.lef"
    new = tmp_path / "new.lef"
    reference.write_text(reference_text)
    new.write_text(new_text)
    result = subprocess.run([sys.executable, str(COMPARE), "--macro", macro, str(reference), str(new)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_equal_abstracts_pass(tmp_path):
    code, output = compare(tmp_path, LEF)
    assert code == 0, output
    assert "PASS  pins  block: 4 pins and 6 shapes" in output


def test_pins_in_another_order_pass(tmp_path):
    assert DATA_OUT in LEF
    code, output = compare(tmp_path, LEF.replace(DATA_OUT, "").replace("  PIN data_in\n", DATA_OUT + "  PIN data_in\n"))
    assert code == 0, output


def test_moved_pin_fails(tmp_path):
    code, output = compare(tmp_path, LEF.replace("RECT  4.984 19.93 5.016 20 ;", "RECT  5.704 19.93 5.736 20 ;"))
    assert code == 1
    assert "pin data_in moved: was M7 rect 4.984 19.93 5.016 20; now M7 rect 5.704 19.93 5.736 20" in output
    assert "1 differences" in output and "1 moved" in output


def test_pin_on_another_layer_fails(tmp_path):
    code, output = compare(tmp_path, LEF.replace(DATA_OUT, DATA_OUT.replace("LAYER M5", "LAYER M4")))
    assert code == 1
    assert "pin data_out moved: was M5 rect" in output


def test_missing_and_extra_pins_fail(tmp_path):
    code, output = compare(tmp_path, LEF.replace(DATA_OUT, DATA_OUT.replace("data_out", "data_ready")))
    assert code == 1
    assert "pin data_out is missing" in output
    assert "pin data_ready is new" in output


def test_changed_direction_fails(tmp_path):
    code, output = compare(tmp_path, LEF.replace(DATA_OUT, DATA_OUT.replace("DIRECTION OUTPUT", "DIRECTION INOUT")))
    assert code == 1
    assert "pin data_out is INOUT SIGNAL, was OUTPUT SIGNAL" in output


def test_changed_outline_fails(tmp_path):
    code, output = compare(tmp_path, LEF.replace("SIZE 10 BY 20 ;", "SIZE 10 BY 21 ;"))
    assert code == 1
    assert "outline 10 x 21 um, was 10 x 20 um" in output


def test_unread_line_fails(tmp_path):
    code, output = compare(tmp_path, LEF.replace(DATA_OUT, DATA_OUT.replace("USE SIGNAL ;", "USE SIGNAL ;\n    WIRE 3 ;")))
    assert code == 1
    assert "unread pin statement WIRE 3" in output


def test_missing_macro_or_file_fails(tmp_path):
    code, output = compare(tmp_path, LEF, macro="other")
    assert code == 1
    assert "no macro other" in output
    reference = tmp_path / "reference.lef"
    result = subprocess.run([sys.executable, str(COMPARE), "--macro", "block", str(reference), str(tmp_path / "none.lef")],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "none.lef not found" in result.stdout
