"""The speed grades differ from the 900 MHz grade only where the grade says: the design files
in the core clock, the bench runs and the grade's settings file, and the settings files in
their values alone. Each comparison is also seen to fail on a broken copy."""

import copy
import json
import pathlib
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
