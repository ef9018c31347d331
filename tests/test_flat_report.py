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


def report(folder, paths):
    result = subprocess.run([sys.executable, str(REPORT), "--out", str(folder), "--top-netlist", "top.v",
                             "--top-spef", "top.spef", *map(str, paths)], capture_output=True, text=True)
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
    assert flat_report.revise("func", "result", 300.0, 150.0)[0] == 722.0


def test_spine_short_gets_its_margin():
    # The spine keeps 10 ps and the partition 200: the outside grows by 20 ps, to the next 5 ps.
    assert flat_report.revise("func", "result", 210.0, 200.0)[0] == 745


def test_partition_short_gets_its_margin():
    assert flat_report.revise("func", "result", 210.0, 10.0)[0] == 700


def test_dispatch_never_below_the_specification():
    budget, reason = flat_report.revise("func", "dispatch", 210.0, 10.0)
    assert budget == 722.0
    assert "partition layout must gain" in reason


def test_no_split_when_the_slack_is_short():
    budget, reason = flat_report.revise("func", "result", 40.0, 20.0)
    assert budget == 722.0
    assert "no split" in reason
