"""The clock slew check fails on a pin over the limit, on a cut table and on a missing limit."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_clock_slew.py"
GRADE_900 = ROOT / "constraints" / "grade_900.sdc"
HEADER = "level\tmode\tcorner\tclock\tpin\tcell\tkind\tslew_ps\n"
SESSIONS = [(level, mode, corner) for level in ("ess_partition", "ess_top") for mode in ("func", "shift")
            for corner in ("slow", "typical", "fast")]


def constraints(folder, limit="60"):
    """Mode files of both levels, each with its clock-path limit unless limit is None. The limit
    may name a setting of the grade ($NAME)."""
    sdc = folder / "sdc"
    sdc.mkdir(exist_ok=True)
    for level, mode, _ in SESSIONS:
        line = f"set_max_transition -clock_path {limit} [all_clocks]\n" if limit else ""
        (sdc / f"{level}_{mode}.sdc").write_text(f"create_clock -name clk_core -period 1111 [get_ports clk_core]\n{line}")
    return sdc


def tables(folder, late=None, cut=None):
    """One table a session; late gives one pin of one session 61 ps, cut drops a table's end line."""
    paths = []
    for session in SESSIONS:
        level, mode, corner = session
        clocks = ["clk_core"] if level == "ess_partition" else ["clk_core", "clk_fabric"]
        rows = [HEADER]
        for clock in clocks:
            rows.append(f"{level}\t{mode}\t{corner}\t{clock}\tclkbuf_0_{clock}/A\tBUFx16f_ASAP7_75t_L\tpassing\t20.00\n")
            rows.append(f"{level}\t{mode}\t{corner}\t{clock}\tclkbuf_0_{clock}/Y\tBUFx16f_ASAP7_75t_L\tdriver\t41.00\n")
            slew = "61.00" if session == late and clock == "clk_core" else "59.90"
            rows.append(f"{level}\t{mode}\t{corner}\t{clock}\tstate_q/CLK\tSDFHx1_ASAP7_75t_L\tclock_pin\t{slew}\n")
        if session != cut:
            rows.append(f"# end: {len(rows) - 1} pins\n")
        path = folder / f"{level}_{mode}_{corner}.tsv"
        path.write_text("".join(rows))
        paths.append(path)
    return paths


def check(folder, paths, sdc, *options, grade=GRADE_900):
    result = subprocess.run([sys.executable, str(CHECK), "--expect", str(len(SESSIONS)), "--sdc-dir", str(sdc),
                             "--grade", str(grade), "--out", str(folder / "clock_slew.txt"), *options,
                             *map(str, paths)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_slews_under_the_limit_pass(tmp_path):
    code, output = check(tmp_path, tables(tmp_path), constraints(tmp_path))
    assert code == 0, output
    assert "clock slew: PASS, 0 pins over the limit in 12 sessions" in output


def test_pin_over_the_limit_fails(tmp_path):
    code, output = check(tmp_path, tables(tmp_path, late=("ess_top", "shift", "fast")), constraints(tmp_path))
    assert code == 1
    assert "over: ess_top shift fast: state_q/CLK (SDFHx1_ASAP7_75t_L, clock_pin) 61.0 ps over 60 ps" in output
    assert "1 pins over the limit" in output


def test_tighter_limit_fails(tmp_path):
    code, output = check(tmp_path, tables(tmp_path), constraints(tmp_path), "--limit-ps", "50")
    assert code == 1
    assert "18 pins over the limit" in output


def test_cut_table_fails(tmp_path):
    code, output = check(tmp_path, tables(tmp_path, cut=("ess_partition", "func", "typical")), constraints(tmp_path))
    assert code == 1
    assert "ess_partition_func_typical.tsv: the table does not end" in output


def test_missing_session_fails(tmp_path):
    code, output = check(tmp_path, tables(tmp_path)[1:], constraints(tmp_path))
    assert code == 1
    assert "11 sessions, expected 12" in output


def test_constraints_without_limit_fail(tmp_path):
    code, output = check(tmp_path, tables(tmp_path), constraints(tmp_path, limit=None))
    assert code == 1
    assert "no set_max_transition -clock_path" in output


def test_limit_from_the_grade(tmp_path):
    grade = tmp_path / "grade.sdc"
    grade.write_text(GRADE_900.read_text() + "set clock_slew 55\n")
    code, output = check(tmp_path, tables(tmp_path), constraints(tmp_path, limit="$clock_slew"), grade=grade)
    assert code == 1
    assert "18 pins over the limit" in output and "limit 55 ps" in output


def test_limit_the_grade_does_not_set_fails(tmp_path):
    code, output = check(tmp_path, tables(tmp_path), constraints(tmp_path, limit="$clock_slew"))
    assert code == 1
    assert "the grade and outline settings give no number clock_slew" in output


def test_limit_of_the_outline_over_the_grade(tmp_path):
    grade = tmp_path / "grade.sdc"
    grade.write_text(GRADE_900.read_text() + "set clock_slew 62\n")
    outline = tmp_path / "outline.sdc"
    outline.write_text((ROOT / "constraints" / "outline_square.sdc").read_text() + "set clock_slew 55\n")
    code, output = check(tmp_path, tables(tmp_path), constraints(tmp_path, limit="$clock_slew"), "--outline",
                         str(outline), grade=grade)
    assert code == 1
    assert "18 pins over the limit" in output and "limit 55 ps" in output
    code, output = check(tmp_path, tables(tmp_path), constraints(tmp_path, limit="$clock_slew"), grade=grade)
    assert code == 0, output


def test_unreadable_grade_fails(tmp_path):
    grade = tmp_path / "grade.sdc"
    grade.write_text(GRADE_900.read_text() + "set_max_transition -clock_path 60 [all_clocks]\n")
    code, output = check(tmp_path, tables(tmp_path), constraints(tmp_path), grade=grade)
    assert code == 1
    assert "cannot read 'set_max_transition" in output
