"""The reset structure check: the RTL as it stands passes, and it fails where a slave register
reads the fabric reset synchronizer's output without the slave's reset register between,
where a listed register is reached by no reset, and where a design file is missing."""

import json
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_reset_structure.py"

sys.path.insert(0, str(ROOT / "scripts"))
import check_reset_structure  # noqa: E402


def run(*args):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True, text=True,
                            cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def rtl_copy(tmp_path):
    rtl = tmp_path / "rtl"
    shutil.copytree(ROOT / "rtl", rtl)
    return rtl


def test_rtl_passes(tmp_path):
    code, output = run("--out", tmp_path / "report.txt")
    assert code == 0, output
    assert "listed   u_ahb_slave.reset_q (D)" in output
    assert (tmp_path / "report.txt").read_text() == output


def test_slave_reading_the_synchronizer_fails(tmp_path):
    """Every slave register reads the synchronizer's output straight, as before the slave had
    its reset register: the state machine, the request and the held operands are found."""
    rtl = rtl_copy(tmp_path)
    slave = rtl / "ess_ahb_slave.sv"
    lines = slave.read_text().split("\n")
    kept = ("logic reset_q;", "reset_q <= reset;")
    patched = [line if line.strip() in kept else re.sub(r"\breset_q\b", "reset", line) for line in lines]
    assert patched != lines
    slave.write_text("\n".join(patched))
    code, output = run("--rtl-dir", rtl)
    assert code == 1, output
    for register in ("u_ahb_slave.state_q", "u_ahb_slave.request_q", "u_ahb_slave.request_operation_q",
                     "u_ahb_slave.request_data_q", "u_ahb_slave.table_address_q", "u_ahb_slave.read_hi_q"):
        assert f"UNLISTED {register} (D)" in output
    assert "UNMATCHED u_ahb_slave.reset_q" in output
    assert output.rstrip().split("\n")[-1].startswith("FAIL")


def test_a_listed_register_that_no_reset_reaches_fails():
    reached = {name: {"D"} for name in check_reset_structure.ALLOWED}
    del reached["u_spine_reset.head_n_q"]
    unlisted, unmatched = check_reset_structure.judge(reached)
    assert not unlisted
    assert unmatched == ["u_spine_reset.head_n_q"]


def test_a_missing_design_file_fails(tmp_path):
    rtl = rtl_copy(tmp_path)
    (rtl / "ess_ahb_slave.sv").unlink()
    code, output = run("--rtl-dir", rtl)
    assert code == 1
    assert "ess_ahb_slave.sv is missing" in output


def test_an_asynchronous_register_outside_a_synchronizer_fails(tmp_path):
    rtl = rtl_copy(tmp_path)
    sync = rtl / "ess_reset_sync.sv"
    sync.write_text(sync.read_text().replace("sync_stage2", "stage_two"))
    code, output = run("--rtl-dir", rtl)
    assert code == 1
    assert "is not a synchronizer stage" in output
