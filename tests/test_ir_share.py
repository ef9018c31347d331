"""The IR share check fails on a level over its share, over the rail limit, or without its figure."""

import json
import os
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_ir_share.py"
SIGNOFF = pathlib.Path(os.environ.get("SIGNOFF_DIR", ROOT / "build" / "signoff"))


def report(folder, name, drop):
    path = folder / f"{name}.json"
    figures = {"power_mw": 43.1} if drop is None else {"power_mw": 43.1, "ir_drop_pct": drop}
    path.write_text(json.dumps({"name": name, "verdict": "PASS", "figures": figures}))
    return path


def check(partition, top):
    result = subprocess.run([sys.executable, str(CHECK), "--partition", str(partition), "--top", str(top)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_both_within_their_shares(tmp_path):
    code, output = check(report(tmp_path, "ess_partition", 0.6), report(tmp_path, "ess_top", 1.5))
    assert code == 0, output
    assert "sum                2.10%   3.00%" in output


def test_partition_over_its_share(tmp_path):
    code, output = check(report(tmp_path, "ess_partition", 1.6), report(tmp_path, "ess_top", 0.5))
    assert code != 0
    assert "ess_partition drops 1.600%, over its 1.5% share" in output
    assert "together" not in output


def test_top_over_its_share_and_the_rail(tmp_path):
    code, output = check(report(tmp_path, "ess_partition", 1.5), report(tmp_path, "ess_top", 2.64))
    assert code != 0
    assert "ess_top drops 2.640%, over its 1.5% share" in output
    assert "the levels drop 4.140% together, over 3.0% per rail" in output


def test_missing_report(tmp_path):
    code, output = check(report(tmp_path, "ess_partition", 0.6), tmp_path / "ess_top.json")
    assert code != 0
    assert "no report" in output


def test_missing_figure(tmp_path):
    code, output = check(report(tmp_path, "ess_partition", None), report(tmp_path, "ess_top", 1.0))
    assert code != 0
    assert "gives no ir_drop_pct figure" in output


@pytest.mark.parametrize("value", ["0.6", None, float("nan"), True])
def test_figure_not_a_number(tmp_path, value):
    path = tmp_path / "ess_partition.json"
    path.write_text(json.dumps({"figures": {"ir_drop_pct": value}}))
    code, output = check(path, report(tmp_path, "ess_top", 1.0))
    assert code != 0
    assert "gives no ir_drop_pct figure" in output


def test_truncated_report(tmp_path):
    path = tmp_path / "ess_partition.json"
    path.write_text('{"figures": {"ir_drop_pct": 0.6')
    code, output = check(path, report(tmp_path, "ess_top", 1.0))
    assert code != 0
    assert "is not JSON" in output


def test_edited_signoff_report_fails(tmp_path):
    """The partition's last sign-off report, with its drop raised over the share."""
    source = SIGNOFF / "ess_partition" / "report.json"
    if not source.exists():
        pytest.skip(f"{source} not built: run the partition's sign-off")
    data = json.loads(source.read_text())
    top = report(tmp_path, "ess_top", 1.0)
    path = tmp_path / "ess_partition.json"
    path.write_text(json.dumps(data))
    code, output = check(path, top)
    assert code == 0, output

    data["figures"]["ir_drop_pct"] = 1.51
    path.write_text(json.dumps(data))
    code, output = check(path, top)
    assert code != 0
    assert "ess_partition drops 1.510%, over its 1.5% share" in output
