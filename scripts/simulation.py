"""Cell models and simulator runs for the scan and reset simulations."""

import glob
import json
import os
import pathlib
import re
import signal
import subprocess

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLAVOURS = ("L", "SL")
SRAM_MODEL = ROOT / "tb" / "models" / "fakeram7_128x64.sv"


def platform_dir():
    return pathlib.Path(os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))


def cell_models(folder):
    """Run-time copies of the kit's cell models under the flavour names that the netlists use.

    The platform ships its behavioural models under the RVT names only; the function of a
    cell is the same in every flavour, so each file is copied once for LVT and once for SLVT
    with the suffix changed. The UDPs inside are guarded by defines, so the copies can be
    read together.
    """
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    sources = sorted(glob.glob(str(platform_dir() / "verilog" / "stdcell" / "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        raise FileNotFoundError(f"no cell models in {platform_dir() / 'verilog' / 'stdcell'}")
    written = []
    for flavour in FLAVOURS:
        for source in sources:
            text = pathlib.Path(source).read_text()
            target = folder / pathlib.Path(source).name.replace("_RVT_", f"_{flavour}VT_")
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            if not target.exists() or target.read_text() != renamed:
                target.write_text(renamed)
            written.append(target)
    return written


def design_files(config):
    """RTL files of a sign-off design description (design.json and the like)."""
    design = json.loads((ROOT / config).read_text())
    return [ROOT / name for name in design["files"]]


def simulate(top, files, log, plusargs=(), seed=1, timeout=900):
    """Runs the simulator on the files; returns its exit code and the log text.

    A run past the timeout is ended with its whole process group and counts as failed.
    """
    log = pathlib.Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    file_list = log.with_suffix(".f")
    file_list.write_text("".join(f"{pathlib.Path(name).resolve()}\n" for name in files))
    environment = dict(os.environ, SIM_SEED=str(seed))
    process = subprocess.Popen([str(ROOT / "tools" / "simulate.sh"), top, str(file_list), str(log), *plusargs],
                               cwd=ROOT, env=environment, start_new_session=True)
    try:
        code = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        code = -1
    text = log.read_text() if log.exists() else ""
    if code == -1:
        text += f"\nsimulation: ended after {timeout} s\n"
    return code, text
