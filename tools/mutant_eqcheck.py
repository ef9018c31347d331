#!/usr/bin/env python3
"""eqcheck of a mutant against the RTL from reset: mutant_eqcheck.py JOB.json

The job names the top, both designs' files, the clock, the reset values and the reset length.
The RTL becomes gatesyn's reference, and the mutant a netlist of Yosys's gate cells, since
eqcheck takes no word-level candidate. The exit code is eqcheck's (0 equivalent, 1 not
equivalent, 2 no answer, 3 to 5 refused or not run), and the verdict line goes to stdout."""

import json
import os
import pathlib
import subprocess
import sys

LIBRARIES = ["asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib", "fakeram7_128x64.lib"]


def main():
    job = json.loads(pathlib.Path(sys.argv[1]).read_text())
    work = pathlib.Path(job["work"]).resolve()
    inputs = work / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    platform = pathlib.Path(os.environ.get("PLATFORM_DIR", pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                                           / "platforms" / "asap7"))
    libraries = [str(platform / "lib" / "NLDM" / name) for name in LIBRARIES]
    top = job["top"]

    # Reference of the RTL
    reference = ["gatesyn", "ref", "--top", top, "--ignore-assertions", "--findings", str(inputs / "golden.findings"),
                 "-o", str(inputs / "golden.v")]
    for library in libraries:
        reference += ["--lib", library]
    with open(work / "reference.log", "w") as log:
        if subprocess.run(reference + job["golden_files"], stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print("eqcheck job: the reference of the RTL was not written, see reference.log")
            return 5

    # Mutant as Yosys gates; x in a multiplexer takes the other input, as in the reference's reading
    script = "".join(f"read_liberty -lib {library}; " for library in libraries)
    script += (f"read_slang --top {top} --compat vcs --ignore-assertions {' '.join(job['mutant_files'])}; "
               "proc; flatten; memory; opt_expr -mux_undef; opt_clean; techmap; opt_dff; opt_expr -mux_undef; opt_clean; "
               f"write_verilog -noattr -noexpr {inputs / 'mutant.v'}")
    with open(work / "mutant.log", "w") as log:
        if subprocess.run(["yosys", "-q", "-p", script], stdout=log, stderr=subprocess.STDOUT,
                          env=dict(os.environ, TMPDIR="/tmp")).returncode != 0:
            print("eqcheck job: the mutant's netlist was not written, see mutant.log")
            return 5

    # eqcheck refuses inputs in its working folder, so they stay in in/
    reset = ", ".join(f"{port}: {value}" for port, value in job["reset"].items())
    lines = [
        "input_paths:",
        "  - ['in/golden.v', 'in/golden.v.boxes']",
        "  - ['in/mutant.v', 'in/golden.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        "liberty_files: [" + ", ".join(f"'{library}'" for library in libraries) + "]",
        "mode: reset",
        "golden_x: free",
        "coarse_cells: true",
        "fine_cells: both",
        f"clock: ['{job['clock']}']",
        f"reset: {{{reset}}}",
        f"reset_cycles: {job['reset_cycles']}",
        f"threads: {job.get('threads', 1)}",
        f"budget_wall_s: {job.get('wall_s', 900)}",
        "report_json: report.json",
        "log_file: equiv.log",
        "trace_vcd: difference.vcd",
    ]
    (work / "job.yaml").write_text("\n".join(lines) + "\n")
    with open(work / "run.log", "w") as log:
        status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    verdict = [line for line in (work / "run.log").read_text().splitlines() if "Verdict:" in line]
    print(verdict[-1].split("Verdict:", 1)[1].strip() if verdict else f"no verdict, exit {status}")
    report = work / "report.json"
    if report.exists():
        why = json.loads(report.read_text()).get("why")
        if why:
            print(why)
    return status


if __name__ == "__main__":
    sys.exit(main())
