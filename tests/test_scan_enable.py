"""The scan enable check fails on negative slack, on an untimed scan_en and on a missing row."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_scan_enable.py"
HEADER = "mode\tcorner\tplace\tport\tdirection\tsetup_ps\thold_ps\n"


def table(folder, setup="843.8", rows=1):
    """A session's table with the payload pin and rows of scan_en, each with the given setup slack."""
    path = folder / "scan_enable_slow.tsv"
    body = "func\tslow\ttop\tpayload_valid\tinput\t193.0\t4.0\n"
    body += f"func\tslow\ttop\tscan_en\tinput\t{setup}\t\n" * rows
    path.write_text(HEADER + body)
    return path


def check(path):
    result = subprocess.run([sys.executable, str(CHECK), str(path)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_positive_slack_passes(tmp_path):
    code, output = check(table(tmp_path))
    assert code == 0, output
    assert "scan enable: PASS, setup slack +843.8 ps" in output


def test_negative_slack_fails(tmp_path):
    code, output = check(table(tmp_path, setup="-0.4"))
    assert code == 1
    assert "scan enable: FAIL, setup slack -0.4 ps" in output


def test_untimed_enable_fails(tmp_path):
    code, output = check(table(tmp_path, setup=""))
    assert code == 1
    assert "scan_en is untimed" in output


def test_missing_row_fails(tmp_path):
    code, output = check(table(tmp_path, rows=0))
    assert code == 1
    assert "0 rows for scan_en" in output


def test_two_rows_fail(tmp_path):
    code, output = check(table(tmp_path, rows=2))
    assert code == 1
    assert "2 rows for scan_en" in output


def test_missing_table_fails(tmp_path):
    code, output = check(tmp_path / "none.tsv")
    assert code == 1
    assert "is missing" in output
