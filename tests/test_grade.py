"""The speed grades differ from the 900 MHz grade only where the grade says: the design files
in the core clock, the bench runs and the grade's settings file, and the settings files in
their values alone. The settings reader takes the outline's settings after the grade's, and
the square outline's design file differs from design.json in its constraints alone. Each
comparison is also seen to fail on a broken copy."""

import copy
import json
import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from grade_settings import GradeError, read_settings  # noqa: E402

BASE_GRADE = "900"
GRADES = ["1200"]
# Design files of the 900 MHz grade and their copies of each grade
DESIGNS = [("design.json", "design_{grade}.json"), ("designs/ess_partition.json", "designs/ess_partition_{grade}.json")]


def grade_file(grade):
    return f"constraints/grade_{grade}.sdc"


def load(name):
    return json.loads((ROOT / name).read_text())


def clock_period(design, port):
    return next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == port)


def differences(base, derived, grade, settings):
    """What the grade's design file changes beyond the core period, the bench runs and the
    settings file, or leaves out of them. Every run keeps the fabric at the top's period."""
    expected = copy.deepcopy(base)
    period_ns = settings["core_period"] / 1000
    for clock in expected["clocks"]:
        if clock["port"] == "clk_core":
            clock["period_ns"] = clock["target_ns"] = period_ns
    fabric_ns = clock_period(load("design.json"), "clk_fabric")
    suffix = f" +period_ns={period_ns:g} +fabric_ns={fabric_ns:g}"
    expected["bench"]["plusargs"] = [line + suffix for line in base["bench"]["plusargs"]]
    expected["flow"]["sdc"] = [grade_file(grade) if name == grade_file(BASE_GRADE) else name
                               for name in base["flow"]["sdc"]]
    found = []
    for key in sorted(set(expected) | set(derived)):
        if expected.get(key) != derived.get(key):
            found.append(f"{key}: expected {json.dumps(expected.get(key))[:200]}, found "
                         f"{json.dumps(derived.get(key))[:200]}")
    return found


@pytest.mark.parametrize("grade", GRADES)
@pytest.mark.parametrize("base, derived", DESIGNS)
def test_design_file_of_the_grade(base, derived, grade):
    settings = read_settings(ROOT / grade_file(grade))
    assert differences(load(base), load(derived.format(grade=grade)), grade, settings) == []


@pytest.mark.parametrize("grade", GRADES)
def test_grade_files_set_the_same_names(grade):
    assert set(read_settings(ROOT / grade_file(grade))) == set(read_settings(ROOT / grade_file(BASE_GRADE)))


def breaks(derived):
    """Broken copies of a grade's design file, one fault each."""
    copies = {}
    if any(clock["port"] == "clk_fabric" for clock in derived["clocks"]):
        copies["fabric clock changed"] = copy.deepcopy(derived)
        for clock in copies["fabric clock changed"]["clocks"]:
            if clock["port"] == "clk_fabric":
                clock["period_ns"] = 1.666
    copies["plusarg without the fabric"] = copy.deepcopy(derived)
    copies["plusarg without the fabric"]["bench"]["plusargs"][2] = \
        copies["plusarg without the fabric"]["bench"]["plusargs"][2].replace(" +fabric_ns=2.222", "")
    copies["run dropped"] = copy.deepcopy(derived)
    copies["run dropped"]["bench"]["plusargs"].pop()
    copies["900 MHz settings"] = copy.deepcopy(derived)
    copies["900 MHz settings"]["flow"]["sdc"][0] = grade_file(BASE_GRADE)
    copies["file list changed"] = copy.deepcopy(derived)
    copies["file list changed"]["files"] = copies["file list changed"]["files"][1:]
    copies["core target left"] = copy.deepcopy(derived)
    copies["core target left"]["clocks"][0]["target_ns"] = 1.111
    copies["key added"] = dict(copy.deepcopy(derived), extra=1)
    return copies


@pytest.mark.parametrize("base, derived", DESIGNS)
def test_broken_design_copies_fail(base, derived):
    settings = read_settings(ROOT / grade_file("1200"))
    good = load(derived.format(grade="1200"))
    for fault, broken in breaks(good).items():
        assert differences(load(base), broken, "1200", settings), fault


def test_grade_file_missing_a_name_fails(tmp_path):
    text = (ROOT / grade_file("1200")).read_text().replace("set budget_status_idle 541\n", "")
    (tmp_path / "grade_1200.sdc").write_text(text)
    assert set(read_settings(tmp_path / "grade_1200.sdc")) != set(read_settings(ROOT / grade_file(BASE_GRADE)))


@pytest.mark.parametrize("line, message", [
    ("set core_period [expr {833}]", "cannot read"),
    ("set core_period 833 ;# ps", "cannot read"),
    ("create_clock -period 833 clk", "cannot read"),
    ("set core_period 0.833ns", "cannot read"),
    ("set core_period 900", "set twice"),
])
def test_settings_reader_stops_on_what_it_cannot_read(tmp_path, line, message):
    path = tmp_path / "grade.sdc"
    path.write_text((ROOT / grade_file("1200")).read_text() + line + "\n")
    with pytest.raises(GradeError, match=message):
        read_settings(path)


def test_settings_reader_gives_the_grade():
    settings = read_settings(ROOT / grade_file("1200"))
    assert settings["core_period"] == 833.0 and settings["core_setup_uncertainty"] == 25.0
    assert read_settings(ROOT / grade_file(BASE_GRADE))["core_setup_uncertainty"] == 33.3


# Outline settings: words, "" and braced lists, read after the grade's

def test_settings_reader_reads_words_empty_values_and_lists(tmp_path):
    path = tmp_path / "outline.sdc"
    path.write_text('# outline\nset arrangement rows\nset width ""\nset islands {\n  w0 1.0 2 3.5 4 clk_core\n\n'
                    '  w1 -1 2 3 4 clk_fabric }\nset empty {}\nset short {a 1}\n')
    settings = read_settings(path)
    assert settings["arrangement"] == "rows" and settings["width"] == ""
    assert settings["islands"] == ["w0", "1.0", "2", "3.5", "4", "clk_core", "w1", "-1", "2", "3", "4", "clk_fabric"]
    assert settings["empty"] == [] and settings["short"] == ["a", "1"]


def test_settings_reader_reads_nested_lists(tmp_path):
    path = tmp_path / "outline.sdc"
    path.write_text("set boxes {0 {-0.5 0.5} 1 {0 1}\n  2 {{} {-1 0}}}\nset after 1\n")
    settings = read_settings(path)
    assert settings["boxes"] == ["0", ["-0.5", "0.5"], "1", ["0", "1"], "2", [[], ["-1", "0"]]]
    assert settings["after"] == 1.0


@pytest.mark.parametrize("text, message", [
    ("set islands {\n  w0 1 2 3 4 clk_core\n", "outline.sdc:1: the list islands is never closed"),
    ("set islands {\n  w0 1 2 {3 4 clk_core\n}\n", "outline.sdc:1: the list islands is never closed"),
    ("set islands {\n  w0 1 2 3{4} clk_core\n}\n", "outline.sdc:2: cannot read 'w0 1 2 3{4} clk_core'"),
    ("set islands {\n  w0 1 2 {3 4}} clk_core\n}\n", "outline.sdc:2: cannot read 'w0 1 2 {3 4}} clk_core'"),
    ("set islands {\n  w0 1 2 3 4 clk_core;\n}\n", "outline.sdc:2: cannot read 'w0 1 2 3 4 clk_core;'"),
    ("set islands {\n  # west\n  w0 1 2 3 4 clk_core\n}\n", "outline.sdc:2: cannot read '# west' in the list islands"),
    ("set islands {\n  w0 1 2 3 4 clk_core\n} ;# west\n", "outline.sdc:3: cannot read"),
    ("set islands {w0 1 2} x\n", "outline.sdc:1: cannot read"),
    ("set islands [list w0 1 2]\n", "outline.sdc:1: cannot read"),
    ("set arrangement $rows\n", "outline.sdc:1: cannot read"),
    ("set arrangement rows\nset arrangement columns\n", "outline.sdc:2: arrangement is set twice"),
])
def test_settings_reader_stops_on_a_list_it_cannot_read(tmp_path, text, message):
    path = tmp_path / "outline.sdc"
    path.write_text(text)
    with pytest.raises(GradeError, match=re.escape(message)):
        read_settings(path)


def test_outline_settings_override_the_grade(tmp_path):
    outline = tmp_path / "outline.sdc"
    outline.write_text("set budget_result 700\nset top_aspect_min 0.9\n")
    settings = read_settings(ROOT / grade_file(BASE_GRADE), outline)
    assert settings["budget_result"] == 700.0 and settings["budget_dispatch"] == 722.0
    assert settings["top_aspect_min"] == 0.9
    assert read_settings(ROOT / grade_file(BASE_GRADE), "")["budget_result"] == 722.0


def test_both_outlines_read():
    tall = read_settings(ROOT / grade_file(BASE_GRADE), ROOT / "constraints" / "outline_tall.sdc")
    square = read_settings(ROOT / grade_file(BASE_GRADE), ROOT / "constraints" / "outline_square.sdc")
    assert (tall["partition_arrangement"], square["partition_arrangement"]) == ("columns", "rows")
    # The square's first budget set is the frozen set of the 900 MHz grade
    budgets = sorted(name for name in tall if name.startswith("budget_"))
    assert [square[name] for name in budgets] == [tall[name] for name in budgets]


# The frame check covers the square outline's design file through design.json's run

def frame_check(design, base):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "frame_check.py"), "--design", str(design),
                             "--covered-by", str(base)], cwd=ROOT, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_square_design_file_is_covered_by_the_frame_check_of_design_json():
    code, output = frame_check("design_square.json", "design.json")
    assert code == 0, output
    assert "differs only in the flow's constraints" in output


def test_design_file_with_another_bench_is_not_covered(tmp_path):
    derived = load("design_square.json")
    derived["bench"]["plusargs"] = derived["bench"]["plusargs"][1:]
    (tmp_path / "design_square.json").write_text(json.dumps(derived))
    code, output = frame_check(tmp_path / "design_square.json", "design.json")
    assert code != 0
    assert "differs from design.json in bench" in output
    code, output = frame_check("design_1200.json", "design.json")
    assert code != 0
    assert "differs from design.json in bench, clocks" in output
