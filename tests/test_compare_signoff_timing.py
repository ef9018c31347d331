"""Sign-off's worst paths against the folder's session: a small case that matches, and the ways it must fail."""

import os
import pathlib
import shlex
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "signoff_compare"
COMPARE = ROOT / "scripts" / "compare_signoff_timing.py"


def run(*arguments):
    result = subprocess.run([sys.executable, str(COMPARE), *map(str, arguments)], capture_output=True, text=True,
                            timeout=60)
    return result.returncode, result.stdout + result.stderr


def compare(signoff, folder, out):
    return run("compare", "--level", "tiny", "--mode", "func", "--corner", "SS", "--signoff", signoff,
               "--setup", folder / "setup.tsv", "--hold", folder / "hold.tsv", "--out", out)


@pytest.fixture
def case(tmp_path):
    shutil.copytree(CASE, tmp_path / "case")
    return tmp_path / "case"


def slower(tsv, stage, picoseconds):
    """The folder's path with one stage slower, as a session would write it."""
    lines = tsv.read_text().splitlines()
    after = False
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if len(fields) != 10 or line.startswith("#"):
            continue
        if fields[2] == stage:
            fields[8] = f"{float(fields[8]) + picoseconds:.3f}"
            after = True
        if (after and fields[0] == "data") or fields[1] in ("slack", "worst_slack"):
            fields[9] = f"{float(fields[9]) + picoseconds:.3f}"
        lines[index] = "\t".join(fields)
    tsv.write_text("\n".join(lines) + "\n")


def test_matching_pair_passes(case, tmp_path):
    code, output = compare(case / "signoff", case / "folder", tmp_path / "report.tsv")
    assert code == 0, output
    assert "tiny func SS setup: worst sign-off 230.000 folder 230.000 (+0.000)" in output
    assert "0 stages differ" in output
    assert "\tmiss" not in (tmp_path / "report.tsv").read_text()


def test_a_stage_beyond_one_ps_fails_and_is_named(case, tmp_path):
    slower(case / "folder" / "hold.tsv", "slow_inverter/Y", 1.6)
    code, output = compare(case / "signoff", case / "folder", tmp_path / "report.tsv")
    assert code == 1, output
    assert "miss: hold path_slack: sign-off +33.00 ps, folder +34.60 ps (+1.600 ps)" in output
    assert "data slow_inverter/Y ^: delay 30.000 -> 31.600 (+1.600) ps" in output
    assert "\tmiss" in (tmp_path / "report.tsv").read_text()

    summary = tmp_path / "summary.txt"
    code, output = run("summary", "--build", "tiny", "--out", summary, tmp_path / "report.tsv")
    assert code == 1, output
    assert "data     slow_inverter/Y ^ delay 30.000 -> 31.600 (+1.600) ps" in summary.read_text()
    assert "tiny: 2 figures miss" in summary.read_text()


def test_within_one_ps_passes(case, tmp_path):
    slower(case / "folder" / "hold.tsv", "slow_inverter/Y", 0.9)
    code, output = compare(case / "signoff", case / "folder", tmp_path / "report.tsv")
    assert code == 0, output
    assert "1 stages differ" in output


def test_truncated_report_fails(case, tmp_path):
    report = case / "signoff" / "hold.rpt"
    lines = report.read_text().splitlines()
    report.write_text("\n".join(lines[:lines.index(next(line for line in lines if "data arrival time" in line)) + 1]))
    code, output = compare(case / "signoff", case / "folder", tmp_path / "report.tsv")
    assert code == 2
    assert "hold.rpt: the last path is cut off before its slack" in output
    assert not (tmp_path / "report.tsv").exists()


def test_unknown_line_fails(case, tmp_path):
    report = case / "signoff" / "setup.rpt"
    report.write_text(report.read_text().replace("   clock uncertainty\n", "   clock uncertainty\n"
                                                 "                              0.0010    0.4085   output delay skew\n", 1))
    code, output = compare(case / "signoff", case / "folder", tmp_path / "report.tsv")
    assert code == 2
    assert "setup.rpt:24: unparsed line" in output


def test_report_without_the_worst_path_fails(case, tmp_path):
    facts = case / "signoff" / "sta.tsv"
    facts.write_text(facts.read_text().replace("worst\tmin\t0.033000", "worst\tmin\t0.031000"))
    code, output = compare(case / "signoff", case / "folder", tmp_path / "report.tsv")
    assert code == 2
    assert "the report does not hold the worst path" in output


def test_table_cut_off_fails(case, tmp_path):
    facts = case / "signoff" / "sta.tsv"
    facts.write_text(facts.read_text().replace("end\n", ""))
    code, output = compare(case / "signoff", case / "folder", tmp_path / "report.tsv")
    assert code == 2
    assert "sta.tsv is cut off" in output


SPEF = """*SPEF "ieee 1481-1999"
*DESIGN "tiny"
*DATE "{date}"
*T_UNIT 1 PS

*D_NET first_qn {cap}
*CONN
*I first_q$_DFF_P_:QN O
*I slow_inverter:A I
*END
"""


def spef_check(folder, parasitics, out):
    return run("spef", "--level", "tiny", "--configuration", "tiny", "--folder-spef", folder,
               "--parasitics", parasitics, "--out", out)


@pytest.mark.parametrize("changed, expected, code", [
    ({}, "tiny.spef equals sign-off's SS.spef", 0),
    ({"folder": "0.71"}, "tiny.spef differs from sign-off's SS.spef at line 6", 1),
    ({"FF": "0.69"}, "sign-off's SS.spef and FF.spef differ at line 6: *D_NET first_qn 0.7 | *D_NET first_qn 0.69; "
                     "the folder would need one SPEF per corner", 1),
])
def test_spef_apart_from_date(tmp_path, changed, expected, code):
    parasitics = tmp_path / "parasitics"
    parasitics.mkdir()
    for number, corner in enumerate(("SS", "TT", "FF")):
        (parasitics / f"{corner}.spef").write_text(SPEF.format(date=f"day {number}", cap=changed.get(corner, "0.7")))
    folder = tmp_path / "tiny.spef"
    folder.write_text(SPEF.format(date="another day", cap=changed.get("folder", "0.7")))
    result, output = spef_check(folder, parasitics, tmp_path / "spef.txt")
    assert result == code, output
    assert expected in output


def test_spef_missing_corner_fails(tmp_path):
    parasitics = tmp_path / "parasitics"
    parasitics.mkdir()
    for corner in ("SS", "FF"):
        (parasitics / f"{corner}.spef").write_text(SPEF.format(date="", cap="0.7"))
    (tmp_path / "tiny.spef").write_text(SPEF.format(date="", cap="0.7"))
    result, output = spef_check(tmp_path / "tiny.spef", parasitics, tmp_path / "spef.txt")
    assert result == 2
    assert "TT.spef is missing" in output


def timer_command():
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("GRADE", "OUTLINE", "BUILD", "MAKEFLAGS", "MAKELEVEL", "MFLAGS")}
    show = "show-timer: ; @echo $(HANDOFF_TIMER)"
    result = subprocess.run(["make", "-s", "--no-print-directory", "--eval", show, "show-timer"], cwd=ROOT,
                            env=environment, capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stdout + result.stderr
    return shlex.split(result.stdout.strip())


def test_session_refuses_a_truncated_report(case, tmp_path):
    report = case / "signoff" / "setup.rpt"
    report.write_text("".join(report.read_text().splitlines(keepends=True)[:40]))
    environment = dict(os.environ, HANDOFF_LEVEL="tiny", SIGNOFF_MODE="func", SIGNOFF_CORNER="SS",
                       SIGNOFF_TIMING=str(case / "signoff"), SIGNOFF_PATHS_PREFIX=str(tmp_path / "tiny"))
    result = subprocess.run([*timer_command(), str(ROOT / "scripts" / "signoff_paths.tcl")], cwd=tmp_path,
                            env=environment, capture_output=True, text=True, timeout=120)
    assert result.returncode != 0
    assert "setup.rpt: the last path is cut off before its slack" in result.stdout + result.stderr
    assert not list(tmp_path.glob("tiny_*.tsv"))


def test_listed_miss_is_kept_and_a_listed_match_fails(case, tmp_path):
    compare(case / "signoff", case / "folder", tmp_path / "match.tsv")
    slower(case / "folder" / "hold.tsv", "slow_inverter/Y", 1.6)
    compare(case / "signoff", case / "folder", tmp_path / "miss.tsv")
    level = (tmp_path / "miss.tsv").read_text().splitlines()[-1].split("\t")[0]
    listed = f"{level}:func:a cause given with the list"

    summary = tmp_path / "summary.txt"
    code, output = run("summary", "--build", "tiny", "--out", summary, "--known", listed, tmp_path / "miss.tsv")
    assert code == 0, output
    assert "listed miss" in summary.read_text()
    assert f"listed miss, {level} func: a cause given with the list" in summary.read_text()

    code, output = run("summary", "--build", "tiny", "--out", summary, "--known", listed, tmp_path / "match.tsv")
    assert code == 1, output
    assert "listed as a miss, but every figure of it matches" in summary.read_text()

    code, output = run("summary", "--build", "tiny", "--out", summary, "--known", "no such entry", tmp_path / "match.tsv")
    assert code != 0
