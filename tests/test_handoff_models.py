"""The model comparison fails where a model is more than 2 ps off its layout at any port,
lacks a figure, or holds a check at a pin that the constraints bound by a path delay."""

import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "handoff_models"
COMPARE = ROOT / "scripts" / "compare_models.py"
LAYOUT = (CASES / "layout.tsv").read_text()
MODEL = (CASES / "model.tsv").read_text()


def make_variables(*names):
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("GRADE", "OUTLINE", "BUILD", "MAKEFLAGS", "MAKELEVEL", "MFLAGS")}
    show = "show-variables: ; @:$(foreach name," + " ".join(names) + ",$(info $(name)=$($(name))))"
    result = subprocess.run(["make", "-s", "--no-print-directory", "--eval", show, "show-variables"], cwd=ROOT,
                            env=environment, capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stdout + result.stderr
    values = dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)
    return [values[name].strip() for name in names]


def compare(folder, layout=LAYOUT, model=MODEL, name="compare_ess_top_func_ss.tsv"):
    (folder / "layout.tsv").write_text(layout)
    (folder / "model.tsv").write_text(model)
    result = subprocess.run([sys.executable, str(COMPARE), "compare", "--layout", str(folder / "layout.tsv"),
                             "--model", str(folder / "model.tsv"), "--title", "block", "--out", str(folder / name)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def summary(folder, *reports):
    result = subprocess.run([sys.executable, str(COMPARE), "summary", "--title", "block",
                             "--out", str(folder / "summary.txt"), *map(str, reports)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_constructed_figures_pass(tmp_path):
    code, output = compare(tmp_path)
    assert code == 0, output
    assert "7 figures, largest difference -0.073 ps (dout, clock to output, min)" in output
    report = (tmp_path / "compare_ess_top_func_ss.tsv").read_text()
    assert "max_delay\trst_n\tclk\t612.400\t\t\tbound" in report


def test_figure_off_by_3_ps_fails(tmp_path):
    code, output = compare(tmp_path, model=MODEL.replace("93.335", "96.335"))
    assert code == 1
    assert "dout clock to output, max against clk: model 96.33 ps, layout 93.34 ps, +3.00 ps" in output


def test_missing_figure_fails(tmp_path):
    code, output = compare(tmp_path, model=MODEL.replace("hold\tdin\tclk\t8.290\n", ""))
    assert code == 1
    assert "din hold slack against clk: the model has none" in output


def test_check_at_a_bound_pin_fails(tmp_path):
    code, output = compare(tmp_path, model=MODEL.replace("max_delay\trst_n\t\t", "max_delay\trst_n\tclk\t"))
    assert code == 1
    assert "rst_n bound by set_max_delay against clk: the model holds a check" in output


def test_unread_line_fails(tmp_path):
    code, output = compare(tmp_path, layout=LAYOUT.replace("hold\tdin", "slack\tdin"))
    assert code == 1
    assert "cannot compare" in output and "unread line" in output


def test_summary_fails_on_a_miss(tmp_path):
    code, _ = compare(tmp_path, name="compare_ess_top_func_ss.tsv")
    assert code == 0
    good = tmp_path / "compare_ess_top_func_ss.tsv"
    code, output = summary(tmp_path, good)
    assert code == 0, output
    assert re.search(r"ess_top\s+func\s+SS\s+4\s+7\s+-0\.07", output)

    failed_folder = tmp_path / "failed"
    failed_folder.mkdir()
    code, _ = compare(failed_folder, model=MODEL.replace("93.335", "96.335"), name="compare_ess_top_func_tt.tsv")
    assert code == 1
    code, output = summary(tmp_path, good, failed_folder / "compare_ess_top_func_tt.tsv")
    assert code == 1
    assert "1 figures missed" in output


def test_summary_fails_on_a_missing_report(tmp_path):
    code, output = summary(tmp_path, tmp_path / "compare_ess_top_shift_ff.tsv")
    assert code == 1
    assert "No such file" in output


def timed_block(folder, model_lib):
    """The block's netlist and its model, each in its own session, and their comparison."""
    layout_run, platform = make_variables("layout_run", "PLATFORM_DIR")
    libraries = " ".join(str(path) for kind in ("SEQ", "INVBUF", "SIMPLE")
                         for path in sorted(pathlib.Path(platform, "lib", "NLDM").glob(
                             f"asap7sc7p5t_{kind}_LVT_SS_nldm_2*.lib*")))
    common = dict(os.environ, PLATFORM_DIR=platform, THREADS="1", MODEL_LEVEL="block", MODEL_OUT_DIR=str(folder))
    sessions = [
        dict(MODEL_SIDE="layout", MODEL_LIBS=libraries, MODEL_NETLIST=str(CASES / "block.v"), MODEL_SPEF="",
             MODEL_SDC=str(CASES / "block.sdc"), MODEL_TSV=str(folder / "layout.tsv")),
        dict(MODEL_SIDE="model", MODEL_LIBS=str(model_lib), MODEL_TSV=str(folder / "model.tsv")),
    ]
    for settings in sessions:
        result = subprocess.run([*layout_run.split(), "scripts/model_timing.tcl"], cwd=ROOT,
                                env=dict(common, **settings), capture_output=True, text=True, timeout=120)
        assert result.returncode == 0, result.stdout[-2000:] + result.stderr[-2000:]
    return compare(folder, (folder / "layout.tsv").read_text(), (folder / "model.tsv").read_text())


def block_model(folder):
    layout_run, platform = make_variables("layout_run", "PLATFORM_DIR")
    libraries = " ".join(str(path) for kind in ("SEQ", "INVBUF", "SIMPLE")
                         for path in sorted(pathlib.Path(platform, "lib", "NLDM").glob(
                             f"asap7sc7p5t_{kind}_LVT_SS_nldm_2*.lib*")))
    model = folder / "block_ss.lib"
    result = subprocess.run([*layout_run.split(), str(CASES / "write_model.tcl")], cwd=ROOT,
                            env=dict(os.environ, MODEL_LIBS=libraries, VIEW=str(model)),
                            capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stdout[-2000:] + result.stderr[-2000:]
    return model


def shift_setup(text, pin, shift_ps):
    """The model with every setup figure of one pin later by shift_ps."""
    start = text.index(f'pin("{pin}")')
    group = text.index("timing_type : setup_rising;", start)
    end = text.index("\n      }\n", group)

    def later(match):
        return '"' + ",".join(f"{float(value) + shift_ps:g}" for value in match.group(1).split(",")) + '"'

    return text[:group] + re.sub(r'"([-0-9.,]+)"', later, text[group:end]) + text[end:]


def test_model_of_the_block_passes(tmp_path):
    code, output = timed_block(tmp_path, block_model(tmp_path))
    assert code == 0, output
    assert "model comparison: block: 12 figures" in output


def test_model_with_a_setup_arc_3_ps_late_fails(tmp_path):
    model = block_model(tmp_path)
    shifted = tmp_path / "shifted.lib"
    shifted.write_text(shift_setup(model.read_text(), "din", 3.0))
    code, output = timed_block(tmp_path, shifted)
    assert code == 1
    assert re.search(r"din setup slack against clk: model [\d.]+ ps, layout [\d.]+ ps, -(2\.99|3\.0\d) ps", output), output
