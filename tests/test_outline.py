"""Builds of both outlines: make's folders and constraints against the sign-off configurations."""

import copy
import json
import os
import pathlib
import subprocess
import tomllib

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Every build: outline, grade, folder and the configurations that sign it off
BUILDS = [
    ("tall", "900", "build", "ess_partition", "ess_top"),
    ("tall", "1200", "build/1200", "ess_partition_1200", "ess_top_1200"),
    ("square", "900", "build/square", "ess_partition_square", "ess_top_square"),
]
VARIABLES = ["BUILD", "PART_DIR", "PART_NETLIST", "PART_VIEWS", "TOP_DIR", "TOP_NETLIST", "SETTINGS_SDC",
             "PART_SDC", "TOP_SDC", "OUTLINE_SETTINGS", "TOP_PIN_REFERENCE", "PARTITION_PIN_REFERENCE",
             "PART_SIGNOFF", "TOP_SIGNOFF"]
LISTS = {"SETTINGS_SDC", "PART_SDC", "TOP_SDC"}


def make(*arguments, path=None):
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("GRADE", "OUTLINE", "BUILD", "MAKEFLAGS", "MAKELEVEL", "MFLAGS")}
    if path:
        environment["PATH"] = f"{path}:{environment['PATH']}"
    return subprocess.run(["make", "-s", "--no-print-directory", *arguments], cwd=ROOT, env=environment,
                          capture_output=True, text=True, timeout=120)


def make_variables(*settings):
    """The Makefile's variables as a build with these settings sees them."""
    show = "show-variables: ; @:$(foreach name," + " ".join(VARIABLES) + ",$(info $(name)=$($(name))))"
    result = make("--eval", show, "show-variables", *settings)
    assert result.returncode == 0, result.stdout + result.stderr
    values = dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)
    return {name: values[name].split() if name in LISTS else values[name].strip() for name in VARIABLES}


def configuration(name):
    return tomllib.loads((ROOT / "signoff" / f"{name}.toml").read_text())


def mode_sdc(config, mode):
    return next(entry["sdc"] for entry in config["mode"] if entry["name"] == mode)


def mismatches(variables, partition, top):
    """Where the sign-off configurations of a build read other files than make writes for it."""
    views = variables["PART_VIEWS"]
    part_dir = variables["PART_DIR"]
    top_dir = variables["TOP_DIR"]
    settings = variables["SETTINGS_SDC"]
    macro = next(entry for entry in top["macro"] if entry["name"] == "ess_partition")
    pairs = [
        ("partition synth", partition["files"]["synth"], variables["PART_NETLIST"]),
        ("partition def", partition["files"]["def"], f"{part_dir}/final.def"),
        ("partition gds", partition["files"]["gds"], f"{part_dir}/final.gds"),
        ("partition func", mode_sdc(partition, "func"), variables["PART_SDC"]),
        ("partition shift", mode_sdc(partition, "shift"), settings + ["constraints/ess_partition_shift.sdc"]),
        ("partition design", json.loads((ROOT / partition["design"]).read_text())["flow"]["sdc"],
         variables["PART_SDC"]),
        ("top synth", top["files"]["synth"], variables["TOP_NETLIST"]),
        ("top def", top["files"]["def"], f"{top_dir}/final.def"),
        ("top gds", top["files"]["gds"], f"{top_dir}/final.gds"),
        ("top func", mode_sdc(top, "func"), variables["TOP_SDC"]),
        ("top shift", mode_sdc(top, "shift"),
         settings + ["constraints/ess_top_shift.sdc", "constraints/ess_top_crossings.sdc"]),
        ("top design", json.loads((ROOT / top["design"]).read_text())["flow"]["sdc"], variables["TOP_SDC"]),
        ("partition lef", macro["lef"], f"{views}/ess_partition.lef"),
        ("partition macro gds", macro["gds"], f"{part_dir}/final.gds"),
    ]
    pairs += [(f"partition {corner}", macro["lib"][corner], f"{views}/ess_partition_{view}.lib")
              for corner, view in (("slow", "ss"), ("typical", "tt"), ("fast", "ff"))]
    return [f"{name}: configuration {found}, make {expected}" for name, found, expected in pairs if found != expected]


@pytest.fixture(scope="module")
def square():
    return make_variables("OUTLINE=square")


def test_square_folders(square):
    assert square["BUILD"] == "build/square"
    assert square["PART_DIR"] == "build/square/partition"
    assert square["TOP_DIR"] == "build/square/top"
    assert square["PART_NETLIST"] == "build/square/partition/synth/ess_partition.v"


def test_square_constraints(square):
    settings = ["constraints/grade_900.sdc", "constraints/outline_square.sdc"]
    assert square["OUTLINE_SETTINGS"] == "constraints/outline_square.sdc"
    assert square["SETTINGS_SDC"] == settings
    assert square["PART_SDC"] == settings + ["constraints/ess_partition_func.sdc"]
    assert square["TOP_SDC"] == settings + ["constraints/ess_top_func.sdc", "constraints/ess_top_crossings.sdc"]


def test_square_keeps_the_pins_of_its_release_1_6_abstract(square):
    assert square["TOP_PIN_REFERENCE"] == "reference/release-1.6-square/ess_top.lef"
    assert square["PARTITION_PIN_REFERENCE"] == ""


def test_tall_outline_reads_no_outline_settings():
    tall = make_variables()
    assert tall["BUILD"] == "build"
    assert tall["SETTINGS_SDC"] == ["constraints/grade_900.sdc"]
    assert tall["TOP_PIN_REFERENCE"] == "reference/release-1.2/ess_top.lef"


@pytest.mark.parametrize("outline, grade, folder, partition, top", BUILDS)
def test_configuration_names(outline, grade, folder, partition, top):
    variables = make_variables(f"OUTLINE={outline}", f"GRADE={grade}")
    assert (variables["BUILD"], variables["PART_SIGNOFF"], variables["TOP_SIGNOFF"]) == (folder, partition, top)


@pytest.mark.parametrize("outline, grade, folder, partition, top", BUILDS)
def test_configurations_read_what_make_builds(outline, grade, folder, partition, top):
    variables = make_variables(f"OUTLINE={outline}", f"GRADE={grade}")
    assert mismatches(variables, configuration(partition), configuration(top)) == []


def broken_configurations():
    partition = configuration("ess_partition_square")
    top = configuration("ess_top_square")
    copies = {}
    copies["partition def of the tall build"] = (copy.deepcopy(partition), top)
    copies["partition def of the tall build"][0]["files"]["def"] = "build/partition/final.def"
    copies["func without the outline"] = (copy.deepcopy(partition), top)
    copies["func without the outline"][0]["mode"][0]["sdc"].remove("constraints/outline_square.sdc")
    copies["settings swapped"] = (copy.deepcopy(partition), top)
    copies["settings swapped"][0]["mode"][1]["sdc"][:2] = ["constraints/outline_square.sdc",
                                                          "constraints/grade_900.sdc"]
    copies["tall partition model"] = (partition, copy.deepcopy(top))
    copies["tall partition model"][1]["macro"][0]["lib"]["slow"] = "build/partition/views/ess_partition_ss.lib"
    copies["tall design file"] = (partition, dict(copy.deepcopy(top), design="design.json"))
    return copies


@pytest.mark.parametrize("fault", list(broken_configurations()))
def test_broken_configuration_is_found(square, fault):
    partition, top = broken_configurations()[fault]
    assert mismatches(square, partition, top)


def test_other_folder_is_found():
    variables = make_variables("OUTLINE=square", "BUILD=build/other")
    assert mismatches(variables, configuration("ess_partition_square"), configuration("ess_top_square"))


@pytest.mark.parametrize("settings, message", [
    (["OUTLINE=square", "GRADE=1200"], "OUTLINE=square is built at GRADE=900 only, not at GRADE=1200"),
    (["OUTLINE=round"], "OUTLINE=round has no settings file constraints/outline_round.sdc"),
    (["OUTLINE="], "OUTLINE= has no settings file"),
])
def test_make_stops(settings, message):
    result = make("help", *settings)
    assert result.returncode != 0
    assert message in result.stderr


def test_design_files_of_the_square():
    for base, derived in (("design.json", "design_square.json"),
                          ("designs/ess_partition.json", "designs/ess_partition_square.json")):
        expected = json.loads((ROOT / base).read_text())
        expected["flow"]["sdc"].insert(1, "constraints/outline_square.sdc")
        assert json.loads((ROOT / derived).read_text()) == expected, derived


# Sign-off and hand-off

def test_signoff_covers_every_build():
    result = make("-n", "signoff")
    assert result.returncode == 0, result.stderr
    assert "bash scripts/signoff_steps.sh 900 1200 square-900" in result.stdout


# Should the refusal fail, the steps' bash is a stand-in and the hand-off's makes are false, so
# that no build starts and only a scratch folder is emptied.
@pytest.mark.parametrize("target", ["signoff", "handoff"])
@pytest.mark.parametrize("setting", ["OUTLINE=square", "GRADE=1200"])
def test_whole_runs_take_no_build(tmp_path, target, setting):
    stand_in = tmp_path / "bash"
    stand_in.write_text("#!/bin/sh\necho started\nexit 3\n")
    stand_in.chmod(0o755)
    scratch = ["MAKE=false", f"HANDOFF={tmp_path}/handoff"] if target == "handoff" else []
    result = make(target, setting, *scratch, path=tmp_path)
    assert result.returncode != 0
    assert f"make {target} covers the builds" in result.stdout
    assert "started" not in result.stdout


def test_handoff_folders():
    result = make("-n", "handoff", "HANDOFF_AS_BUILT=1")
    assert result.returncode == 0, result.stderr
    for settings in ("OUTLINE=tall GRADE=900 BUILD=build HANDOFF=build/handoff/grade-900",
                     "OUTLINE=tall GRADE=1200 BUILD=build/1200 HANDOFF=build/handoff/grade-1200",
                     "OUTLINE=square GRADE=900 BUILD=build/square HANDOFF=build/handoff/square-900"):
        assert settings in result.stdout


def signoff_steps(*builds):
    result = subprocess.run(["bash", "scripts/signoff_steps.sh", "--list", *builds], cwd=ROOT,
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


def square_steps(output):
    return [line for line in output.splitlines() if line.startswith("== square-900")]


def test_square_signoff_steps():
    status, output = signoff_steps("900", "1200", "square-900")
    assert status == 0
    assert "sign_off ess_partition_square" in output and "sign_off ess_top_square" in output
    commands = [line.strip() for line in output.splitlines() if "OUTLINE=square" in line]
    assert commands and all(line.startswith("make --no-print-directory GRADE=900 OUTLINE=square") for line in commands)
    steps = square_steps(output)
    assert "== square-900 frame-check (design file only)" in steps
    assert not any("frame-check (RTL" in line for line in steps)
    assert "== square-900 top-pins" in steps
    assert any(line.endswith("pins-compare") for line in commands)


def test_square_alone_runs_the_frame_check_of_the_tall_outline():
    status, output = signoff_steps("square-900")
    assert status == 0
    steps = square_steps(output)
    assert steps.index("== square-900 frame-check (RTL, tall 900)") < steps.index(
        "== square-900 frame-check (design file only)")
    assert "make --no-print-directory GRADE=900 OUTLINE=tall frame-check" in output


@pytest.mark.parametrize("build", ["round-900", "square", "900x"])
def test_signoff_steps_refuse_unknown_builds(build):
    status, output = signoff_steps(build)
    assert status != 0 and "signoff steps:" in output
