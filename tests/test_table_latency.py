"""The read-latency proof holds a failing bound and a time-out to what they are, and the mutant
run's table path check runs only on a passing, current record of that proof."""

import hashlib
import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PROOF = ROOT / "scripts" / "table_latency_proof.py"
EQUIVALENCE = ROOT / "scripts" / "mutant_equiv.py"
BRIDGE_LINE = "    if (busy_q && reading_q && read_back)"

# The bridge alone, made to rest on the rule so that the check is quick once it may run
CASES = """
[[mutant]]
name = "same"
file = "rtl/ess_table_bridge.sv"
line = 127
original = "{line}"
mutated = "{line}"

[context.bridge]
top = "ess_table_bridge"
files = ["rtl/ess_table_bridge.sv", "rtl/ess_sync.sv"]
clock = "clk"
resets = [{{ port = "reset", active = 1, cycles = {{ clock = 4 }} }}]
environment = "  // since_read > 4'd8"
rests_on = {{ proof = "table_latency", bound = 8, assumed = "since_read > 4'd8" }}

[[check]]
mutant = "same"
context = "bridge"
expect = "equivalent"
"""


def record(proofs, proved=True, bound=8, digests=None):
    folder = proofs / "table_latency"
    folder.mkdir(parents=True, exist_ok=True)
    paths = ["rtl/ess_table_bridge.sv", "rtl/ess_spine_station.sv", "formal/table_latency_properties.sv"]
    inputs = {path: hashlib.sha256((ROOT / path).read_bytes()).hexdigest() for path in paths}
    inputs.update(digests or {})
    tasks = {"latency": {"expected": "PASS", "status": "PASS" if proved else "UNKNOWN", "as_expected": proved}}
    (folder / "record.json").write_text(json.dumps({"bound": bound, "proved": proved, "tasks": tasks, "inputs": inputs}))


def equivalence(tmp_path, proofs):
    cases = tmp_path / "cases.toml"
    cases.write_text(CASES.format(line=BRIDGE_LINE))
    result = subprocess.run([sys.executable, str(EQUIVALENCE), "--cases", str(cases), "--out", str(tmp_path / "out"),
                             "--proofs", str(proofs), "--jobs", "1", "--timeout", "300"],
                            cwd=ROOT, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def test_missing_record_is_an_unproved_rule(tmp_path):
    status, output = equivalence(tmp_path, tmp_path / "proofs")
    assert status == 1, output
    assert "rests on an unproved rule: no record" in output


def test_undecided_proof_is_an_unproved_rule(tmp_path):
    record(tmp_path / "proofs", proved=False)
    status, output = equivalence(tmp_path, tmp_path / "proofs")
    assert status == 1, output
    assert "rests on an unproved rule: the table_latency proof did not pass (latency)" in output


def test_record_of_changed_rtl_is_an_unproved_rule(tmp_path):
    record(tmp_path / "proofs", digests={"rtl/ess_spine_station.sv": "0" * 64})
    status, output = equivalence(tmp_path, tmp_path / "proofs")
    assert status == 1, output
    assert "rtl/ess_spine_station.sv changed after the table_latency proof" in output


def test_other_bound_is_an_unproved_rule(tmp_path):
    record(tmp_path / "proofs", bound=7)
    status, output = equivalence(tmp_path, tmp_path / "proofs")
    assert status == 1, output
    assert "has bound 7, the environment assumes 8" in output


def test_current_record_lets_the_check_run(tmp_path):
    record(tmp_path / "proofs")
    status, output = equivalence(tmp_path, tmp_path / "proofs")
    assert status == 0, output
    assert "same.bridge" in output and " equivalent " in output


def test_time_out_is_not_a_pass(tmp_path):
    result = subprocess.run([sys.executable, str(PROOF), "--out", str(tmp_path), "--only", "latency", "--timeout", "5"],
                            cwd=ROOT, capture_output=True, text=True, timeout=300)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "TIMEOUT" in result.stdout
    assert json.loads((tmp_path / "record.json").read_text())["proved"] is False


def test_short_bound_fails_with_a_trace(tmp_path):
    result = subprocess.run([sys.executable, str(PROOF), "--out", str(tmp_path), "--only", "short_bound"],
                            cwd=ROOT, capture_output=True, text=True, timeout=3600)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "short_bound  FAIL      FAIL" in result.stdout
    trace = (tmp_path / "short_bound" / "engine_0" / "trace.txt").read_text()
    assert trace.startswith("step rst_core_n")
    assert json.loads((tmp_path / "record.json").read_text())["proved"] is False
