"""The hand-off guide is written from a folder's reports and refuses a folder that lacks one."""

import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "handoff_guide"
PLATFORM = pathlib.Path(os.environ.get("PLATFORM_DIR") or
                        pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))


def write_guide(folder):
    out = folder / "GUIDE.rst"
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "handoff_guide.py"), "--folder", str(folder),
                             "--name", "grade-900", "--grade", "900", "--outline", "tall", "--platform", str(PLATFORM),
                             "--commit", "0123abc", "--out", str(out)], capture_output=True, text=True, timeout=60)
    return result, out


def test_guide_gives_every_figure(tmp_path):
    folder = tmp_path / "grade-900"
    shutil.copytree(CASE, folder)
    result, out = write_guide(folder)
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert "243.81 x 520.02 um" in text
    assert "ess_top        scan_enable  +0.83  +0.41  +0.54  419" in text
    assert "ess_partition  shift        0.00  0.00  0.00  270" in text
    assert "``ess_top`` PASS with 36 chains and 49,889 flops" in text
    assert "ess_top        ess_top        355.14      0.993            0.993" in text
    assert "1,111 ps" in text and "2,222 ps" in text
    assert re.search(r"^constraints/ess_top_shift_CORNER.sdc +ess_partition_shift_CORNER.lib$", text, re.M)
    assert re.search(r"^ess_top +func +FF +298.48 / 298.74 +3.32 / 3.32 +match$", text, re.M)
    assert re.search(r"^ess_partition +shift +SS +6357.76 / 6391.40 +26.94 / 49.34 +listed miss$", text, re.M)
    assert "Listed miss, ``ess_partition`` in shift mode: the folder's session passes no clock edge" in text
    assert "the constraints' driver (``BUFx4_ASAP7_75t_L``)" in text


def test_guide_fails_without_the_signoff_comparison(tmp_path):
    folder = tmp_path / "grade-900"
    shutil.copytree(CASE, folder)
    summary = folder / "checks" / "signoff" / "signoff_summary.txt"
    summary.write_text("".join(line for line in summary.read_text().splitlines(keepends=True)
                               if not line.startswith("ess_top        shift  FF     hold")))
    result, out = write_guide(folder)
    assert result.returncode != 0
    assert "signoff_summary.txt does not give both sides" in result.stderr


def test_guide_fails_without_a_report(tmp_path):
    folder = tmp_path / "grade-900"
    shutil.copytree(CASE, folder)
    (folder / "checks" / "scan" / "scan_summary.txt").unlink()
    result, out = write_guide(folder)
    assert result.returncode != 0
    assert "scan_summary.txt is missing" in result.stderr
    assert not out.exists()


def test_guide_fails_on_a_missing_comparison(tmp_path):
    folder = tmp_path / "grade-900"
    shutil.copytree(CASE, folder)
    summary = folder / "checks" / "constraints" / "constraints_summary.txt"
    summary.write_text("".join(line for line in summary.read_text().splitlines(keepends=True)
                               if not line.startswith("ess_top        shift        tt")))
    result, _ = write_guide(folder)
    assert result.returncode != 0
    assert "no row for ess_top shift TT" in result.stderr
