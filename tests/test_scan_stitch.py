"""The partition's stitching keeps the logic behind a repair buffer on a chain's last flop."""

import os
import pathlib
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "scan_stitch" / "shared_repair_buffer.def"
SCRIPT = "flow/partition/scan_chains.tcl"
# The fix as a diff against release 1.5's script, whose walk follows the scan output's buffers
# back past one that also feeds logic. Taken back from the working script, it gives that walk
# without the repository's history.
FIX = ROOT / "tests" / "cases" / "scan_stitch" / "stitch_fix.diff"


def make_variables(*names):
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("GRADE", "OUTLINE", "BUILD", "MAKEFLAGS", "MAKELEVEL", "MFLAGS")}
    show = "show-variables: ; @:$(foreach name," + " ".join(names) + ",$(info $(name)=$($(name))))"
    result = subprocess.run(["make", "-s", "--no-print-directory", "--eval", show, "show-variables"], cwd=ROOT,
                            env=environment, capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stdout + result.stderr
    values = dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)
    return [values[name].strip() for name in names]


def stitch(script, folder):
    """Gate drivers and traced chains before and after stitching, and the chains as written."""
    layout_run, platform = make_variables("layout_run", "PLATFORM_DIR")
    chains_file = folder / "chains.txt"
    environment = dict(os.environ, SCAN_CHAINS=str(script), CASE_DEF=str(CASE), PLATFORM_DIR=platform,
                       CHAINS_FILE=str(chains_file))
    result = subprocess.run([*layout_run.split(), "tests/scan_stitch.tcl"], cwd=ROOT, env=environment,
                            capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stdout[-2000:] + result.stderr[-2000:]

    found = {"before": {"logic": {}, "chain": {}}, "after": {"logic": {}, "chain": {}}}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) >= 4 and words[0] in found and words[1] in ("logic", "chain"):
            found[words[0]][words[1]][words[2]] = words[3:]
    assert len(found["after"]["chain"]) == 4, result.stdout[-2000:]

    written = {}
    for line in chains_file.read_text().splitlines():
        chain, flop = line.split()
        written.setdefault(chain, []).append(flop)
    return found, written


@pytest.fixture(scope="module")
def release(tmp_path_factory):
    folder = tmp_path_factory.mktemp("release")
    script = folder / SCRIPT
    script.parent.mkdir(parents=True)
    script.write_text((ROOT / SCRIPT).read_text())
    undone = subprocess.run(["git", "apply", "--reverse", str(FIX)], cwd=folder, capture_output=True, text=True,
                            timeout=60)
    assert undone.returncode == 0, undone.stderr
    return stitch(script, folder)


@pytest.fixture(scope="module")
def current(tmp_path_factory):
    return stitch(ROOT / SCRIPT, tmp_path_factory.mktemp("current"))


def test_case_before_stitching(current):
    found, _ = current
    assert found["before"]["logic"] == {"status_flag[0]": ["flop_7"], "status_flag[1]": ["flop_4"]}
    assert found["before"]["chain"]["0"] == ["scan_in[0]", "flop_6", "flop_7"]


def test_release_walk_moves_the_logic(release):
    found, written = release
    assert written["0"][-1] == "flop_6"
    assert found["after"]["logic"]["status_flag[0]"] == ["flop_6"]


def test_fixed_walk_keeps_the_logic(current):
    found, written = current
    assert written["0"][-1] == "flop_6"
    assert found["after"]["logic"] == {"status_flag[0]": ["flop_7"], "status_flag[1]": ["flop_4"]}


@pytest.mark.parametrize("version", ["release", "current"])
def test_chains_run_as_written(version, request):
    found, written = request.getfixturevalue(version)
    assert sorted(written) == ["0", "1", "2", "3"]
    for chain, flops in written.items():
        assert found["after"]["chain"][chain] == [f"scan_in[{chain}]", *flops]
