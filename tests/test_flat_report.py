"""The flat timing summary fails on a miss or a missing session, and revises a split by the budget rule."""

import importlib.util
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
REPORT = ROOT / "scripts" / "flat_report.py"
spec = importlib.util.spec_from_file_location("flat_report", REPORT)
flat_report = importlib.util.module_from_spec(spec)
spec.loader.exec_module(flat_report)

GRADE_900 = ROOT / "constraints" / "grade_900.sdc"
GRADE_1200 = ROOT / "constraints" / "grade_1200.sdc"
PLAN = flat_report.budget_plan(GRADE_900)
HEADER = "mode\tcorner\tplace\tport\tdirection\tsetup_ps\thold_ps\n"


def sessions(folder, setup=300.0, hold=20.0):
    paths = []
    for corner in ("slow", "fast"):
        for place in ("flat", "alone"):
            rows = [HEADER]
            names = [f"u_partition_{index}" for index in range(8)] if place == "flat" else ["alone"]
            for name in names:
                rows.append(f"func\t{corner}\t{name}\tdispatch_valid\tinput\t{setup if place == 'flat' else 150.0}\t{hold}\n")
            if place == "flat":
                rows.append(f"func\t{corner}\ttop\tfec_valid\toutput\t100.0\t5.0\n")
            path = folder / f"func_{corner}_{place}.tsv"
            path.write_text("".join(rows))
            paths.append(path)
    return paths


def report(folder, paths, grade=GRADE_900, outline=None):
    options = ["--outline", str(outline)] if outline else []
    result = subprocess.run([sys.executable, str(REPORT), "--out", str(folder), "--top-netlist", "top.v",
                             "--top-spef", "top.spef", "--grade", str(grade), *options, *map(str, paths)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_every_port_meets(tmp_path):
    code, output = report(tmp_path, sessions(tmp_path))
    assert code == 0, output
    assert "every port meets" in (tmp_path / "summary.txt").read_text()
    assert len((tmp_path / "flat_timing.tsv").read_text().splitlines()) == 1 + 2 * 10


def test_hold_miss_fails(tmp_path):
    code, output = report(tmp_path, sessions(tmp_path, hold=-3.0))
    assert code != 0
    assert "func hold dispatch u_partition_0: -3.0 ps" in output


def test_missing_session_fails(tmp_path):
    paths = sessions(tmp_path)
    paths[1].unlink()
    code, output = report(tmp_path, paths)
    assert code != 0
    assert "missing sessions" in output


def test_split_kept_with_both_margins():
    assert flat_report.revise(PLAN, "func", "result", 300.0, 150.0)[0] == 722.0


def test_spine_short_gets_its_margin():
    # The spine keeps 10 ps and the partition 200: the outside grows by 20 ps, to the next 5 ps.
    assert flat_report.revise(PLAN, "func", "result", 210.0, 200.0)[0] == 745


def test_partition_short_gets_its_margin():
    assert flat_report.revise(PLAN, "func", "result", 210.0, 10.0)[0] == 700


def test_dispatch_never_below_the_specification():
    budget, reason = flat_report.revise(PLAN, "func", "dispatch", 210.0, 10.0)
    assert budget == 722.0
    assert "partition layout must gain" in reason


def test_no_split_when_the_slack_is_short():
    budget, reason = flat_report.revise(PLAN, "func", "result", 40.0, 20.0)
    assert budget == 722.0
    assert "no split" in reason


def test_budgets_of_the_900_grade():
    in_force, floors = PLAN
    assert in_force[("func", "dispatch")] == 722.0
    assert in_force[("func", "scan_in")] == 725.0 and in_force[("func", "scan_out")] == 755.0
    assert in_force[("shift", "scan_in")] == 3170.0 and in_force[("shift", "scan_out")] == 3200.0
    assert in_force[("shift", "result")] == 3000.0
    assert floors == {("func", "dispatch"): 722.0, ("func", "credit_return"): 722.0}


def test_budgets_and_floors_follow_the_1200_grade(tmp_path):
    plan = flat_report.budget_plan(GRADE_1200)
    in_force, floors = plan
    assert in_force[("func", "dispatch")] == 575.0 and in_force[("func", "result")] == 541.0
    assert in_force[("func", "scan_in")] == 605.0 and in_force[("func", "scan_out")] == 625.0
    assert in_force[("shift", "scan_in")] == 3190.0 and in_force[("shift", "scan_out")] == 3205.0
    assert in_force[("shift", "dispatch")] == 3000.0
    assert floors == {("func", "dispatch"): 575.0, ("func", "credit_return"): 541.0}
    # The spine keeps 10 ps of 541: 20 ps more, to 565 after rounding
    assert flat_report.revise(plan, "func", "result", 210.0, 200.0)[0] == 565
    # The partition keeps 10 ps: dispatch would drop to 555 but stays at the grade's 575
    budget, reason = flat_report.revise(plan, "func", "dispatch", 210.0, 10.0)
    assert budget == 575.0 and "held at the specification's 575 ps" in reason

    code, output = report(tmp_path, sessions(tmp_path), GRADE_1200)
    assert code == 0, output
    assert "func  dispatch         575 ->   575  spine keeps 150 ps, inside 150 ps: kept" in output


def test_unreadable_grade_fails(tmp_path):
    grade = tmp_path / "grade.sdc"
    grade.write_text(GRADE_900.read_text().replace("set budget_result 722", "set budget_result [expr 722]"))
    code, output = report(tmp_path, sessions(tmp_path), grade)
    assert code != 0
    assert "cannot read 'set budget_result [expr 722]'" in output


def test_grade_without_a_budget_fails(tmp_path):
    grade = tmp_path / "grade.sdc"
    grade.write_text(GRADE_900.read_text().replace("set budget_table_out 722\n", ""))
    code, output = report(tmp_path, sessions(tmp_path), grade)
    assert code != 0
    assert "does not set budget_table_out" in output


def test_grade_without_a_shift_budget_fails(tmp_path):
    grade = tmp_path / "grade.sdc"
    grade.write_text(GRADE_900.read_text().replace("set budget_shift_scan_out 3200\n", ""))
    code, output = report(tmp_path, sessions(tmp_path), grade)
    assert code != 0
    assert "does not set budget_shift_scan_out" in output


def test_missing_grade_fails(tmp_path):
    code, output = report(tmp_path, sessions(tmp_path), tmp_path / "grade_999.sdc")
    assert code != 0
    assert "cannot read the settings" in output


def test_port_table_names_its_generator_and_every_place(tmp_path):
    paths = sessions(tmp_path)
    extra = "func\tslow\tu_partition_3\tresult_data[7]\toutput\t-12.5\t4.0\n"
    paths[0].write_text(paths[0].read_text() + extra)
    code, output = report(tmp_path, paths)
    assert code != 0
    lines = (tmp_path / "ports.txt").read_text().splitlines()
    assert lines[0] == f"# Generated by scripts/flat_report.py from the flat sessions in {tmp_path}"
    assert "budgets in force from " + str(GRADE_900) in lines
    header = lines.index("func setup") + 1
    assert lines[header].split() == ["port", "p0", "p1", "p2", "p3", "p4", "p5", "p6", "p7", "alone", "worst"]
    assert lines[header + 1].split() == ["dispatch", "(1", "ports)"] + ["300"] * 8 + ["150", "300"]
    assert lines[header + 2].split() == ["dispatch_valid"] + ["300"] * 8 + ["150", "300"]
    assert "  result_data[7]              -      -      -    -12      -      -      -      -      -    -12" in lines


def test_outline_budgets_override_the_grade(tmp_path):
    outline = tmp_path / "outline.sdc"
    outline.write_text((ROOT / "constraints" / "outline_square.sdc").read_text()
                       .replace("set budget_result 722", "set budget_result 700"))
    in_force, floors = flat_report.budget_plan(GRADE_900, outline)
    assert in_force[("func", "result")] == 700.0 and in_force[("func", "dispatch")] == 722.0
    in_force, _ = flat_report.budget_plan(GRADE_900, ROOT / "constraints" / "outline_square.sdc")
    assert in_force == PLAN[0]
    code, output = report(tmp_path, sessions(tmp_path), GRADE_900, outline)
    assert code == 0, output
    assert f"budgets in force from {GRADE_900} and {outline}" in output
    assert "func  result           700 ->   700  untimed, kept" in output
