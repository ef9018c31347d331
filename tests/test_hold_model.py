"""The hold loop's cycle model keeps its bounds on release 1.3 and breaks them on 1.2."""

import pathlib
import subprocess
import sys

import pytest

import hold_model

MODEL = pathlib.Path(hold_model.__file__)
SHORT = ["--cycles", "3000", "--seeds", "1", "--longest-stall", "4"]
PATTERNS = ("always", "random", "sparse", "alternate")


def run_model(*arguments):
    result = subprocess.run([sys.executable, str(MODEL), *SHORT, *arguments],
                            capture_output=True, text=True, timeout=120)
    rows = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields and fields[0] in PATTERNS:
            rows[fields[0]] = fields[1:]
        elif fields[:1] == ["stall"] and fields[1].isdigit():
            rows["stall " + fields[1]] = fields[2:]
    failures = [line[5:] for line in result.stdout.splitlines() if line.startswith("FAIL ")]
    return result.returncode, rows, failures, result.stdout + result.stderr


def test_release_1_3_holds_its_bounds():
    code, rows, failures, output = run_model("--release", "1.3")
    assert code == 0, output
    assert failures == []
    assert "result: bounds hold" in output
    assert set(rows) == set(PATTERNS) | {"stall %d" % length for length in range(1, 5)}

    # max occ, overflow, deadlock, then latency from dispatch and offered after complete
    for name, fields in rows.items():
        assert fields[1:4] == ["1", "no", "no"], name
    assert rows["always"][7:] == ["138", "140"]
    for length in range(1, 5):
        fields = rows["stall %d" % length]
        assert fields[4] == str(length)
        assert fields[6:] == ["0", "138", "138", "140"]


def test_release_1_2_breaks_latency_after_short_stalls():
    code, rows, failures, output = run_model("--release", "1.2")
    assert code == 1, output
    assert "always: latency from dispatch 135-141" in failures
    assert "always: 4 fec_ready cycles in a row without a beat" in failures
    for length in range(1, 4):
        assert "stall %d: latency from dispatch %d after the stall, 138 before" % (
            length, 138 + length) in failures
        assert rows["stall %d" % length][4] == "0"
    assert "stall 4: offered 141-144 cycles after complete" in failures
    assert rows["random"][1] == "2"


@pytest.mark.parametrize("arguments, failure", [
    (["--dispatch", "credit"], "always: latency from dispatch 135-141"),
    (["--hold", "fill"], "stall 1: latency from dispatch 139 after the stall, 138 before"),
    (["--release", "1.2", "--depth", "1"], "random: collector FIFO held 2 blocks"),
])
def test_one_rule_of_1_2_is_enough_to_fail(arguments, failure):
    code, _, failures, output = run_model(*arguments, "--longest-stall", "1")
    assert code == 1, output
    assert failure in failures


@pytest.mark.parametrize("phase", range(4))
def test_start_phase(phase):
    old = hold_model.run("credit", "fill", "always", phase, cycles=600)
    new = hold_model.run("slot", "stall", "always", phase, cycles=600)

    # payload_ready rises at edge N + 1 on 1.2 and N + 1 + (4 - k) mod 4 on 1.3
    enable_edge = hold_model.FIRST_START + phase
    assert old["ready_rise"] == enable_edge + 1
    assert new["ready_rise"] == enable_edge + 1 + (4 - phase) % 4

    # 1.2 gives 140 - k, then one 4-cycle gap and 144 - k
    expected = {140} if phase == 0 else {140 - phase, 144 - phase}
    assert set(old["offered"]) == expected
    assert old["worst_idle_ready"] == (4 if phase else 0)
    assert set(new["offered"]) == {140}
    assert set(new["latency"]) == {138}
    assert new["worst_idle_ready"] == 0


@pytest.mark.parametrize("length", [1, 3, 20])
def test_hold_follows_the_stall(length):
    result = hold_model.run("slot", "stall", "stall", cycles=hold_model.STALL_CYCLES,
                            stall=(hold_model.STALL_START, length))
    assert result["hold_cycles"] == length
    assert result["max_occupancy"] == 1
    assert set(result["latency"]) == {138}
