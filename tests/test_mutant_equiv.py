"""The mutant equivalence runs tell a mutant that differs from one that does not, and fail on
a result that is not the listed one or on a mutant that no longer applies."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "mutant_equiv.py"
BRIDGE_LINE = "    if (busy_q && reading_q && read_back)"

CASES = """
[[mutant]]
name = "{name}"
file = "rtl/ess_table_bridge.sv"
line = 127
original = "{original}"
mutated = "{mutated}"

[context.bridge]
top = "ess_table_bridge"
files = ["rtl/ess_table_bridge.sv", "rtl/ess_sync.sv"]
clock = "clk"
resets = [{{ port = "reset", active = 1, cycles = {{ clock = 4 }} }}]

[[check]]
mutant = "{name}"
context = "bridge"
expect = "{expect}"
"""


def run(tmp_path, name, mutated, expect, original=BRIDGE_LINE):
    cases = tmp_path / "cases.toml"
    cases.write_text(CASES.format(name=name, original=original, mutated=mutated, expect=expect))
    result = subprocess.run([sys.executable, str(SCRIPT), "--cases", str(cases), "--out", str(tmp_path / "out"),
                             "--jobs", "1", "--timeout", "300"], cwd=ROOT, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def test_unchanged_line_is_equivalent(tmp_path):
    status, output = run(tmp_path, "same", BRIDGE_LINE, "equivalent")
    assert status == 0, output
    assert "same.bridge" in output and " equivalent " in output


def test_survivor_differs_at_the_bridge_alone(tmp_path):
    status, output = run(tmp_path, "read_back", "    if (busy_q && reading_q && 1'b1)", "differs")
    assert status == 0, output
    assert "differs at read_word" in output
    assert (tmp_path / "out" / "read_back.bridge" / "trace.txt").exists()


def test_unlisted_result_fails(tmp_path):
    status, output = run(tmp_path, "inverted", "    if (!(busy_q && reading_q && read_back))", "equivalent")
    assert status == 1, output
    assert "FAIL" in output and " differs " in output


def test_mutant_that_no_longer_applies_fails(tmp_path):
    status, output = run(tmp_path, "stale", BRIDGE_LINE, "equivalent", original="    if (busy_q)")
    assert status == 1, output
    assert "no longer reads" in output
