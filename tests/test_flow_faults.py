"""The partition's place stage stops on a broken copy of its input and passes an unbroken one."""

import os
import pathlib
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOWCHECKS = ROOT / "build" / "flowchecks"
CHECKS = ("read with no warning", "macros inside the core", "no unconstrained endpoint", "supply pins on VDD and VSS")


def place_stage(fault):
    settings = [f"FAULT={fault}", f"THREADS={os.environ.get('THREADS', '4')}"]
    if "CHECK_PARTITION_DIR" in os.environ:
        settings.append(f"CHECK_PART_DIR={os.environ['CHECK_PARTITION_DIR']}")
    result = subprocess.run(["make", "-s", "flow-fault", *settings], cwd=ROOT, capture_output=True, text=True,
                            timeout=600)
    log = FLOWCHECKS / fault / "place.log"
    return result.returncode, result.stdout + result.stderr, log.read_text() if log.exists() else ""


def test_unbroken_copy_passes():
    code, output, log = place_stage("none")
    assert code == 0, output
    passed = [line for line in log.splitlines() if line.startswith("check:")]
    assert all(any(check in line for line in passed) for check in CHECKS), passed


@pytest.mark.parametrize("fault, message", [
    ("unmatched_constraint", "port 'status_idel' not found"),
    ("unconstrained_endpoint", "There is 1 unconstrained endpoint"),
    ("cell_overlap", "Overlap check failed"),
    ("macro_overlap", "overlaps g_bank\\[0\\].u_bank.u_memory"),
    ("macro_outside_core", "lies outside the core"),
    ("macro_off_grid", "off the manufacturing grid"),
    ("macro_off_track", "stands off the M4 tracks"),
    ("open_supply", "supply pins not on VDD or VSS"),
])
def test_fault_stops_the_stage(fault, message):
    code, output, log = place_stage(fault)
    assert code != 0, output
    assert message in log, log[-2000:]
    assert not (FLOWCHECKS / fault / "7_place.odb").exists()
