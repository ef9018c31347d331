#!/usr/bin/env python3
"""Sequential equivalence of mutants with the RTL from reset, as tests/cases/mutants/h3.toml
lists them. Each check patches a copy of one RTL file, builds both designs in Yosys with
every register on one clock, and proves with Yosys's equivalence passes which registers of
one name stay equal in both; those are merged. The rest of the two designs meet in a miter
that powers up their registers alike, holds every reset for at least its minimum, and
compares every output from the end of the first reset on. SBY proves it with ABC's PDR or
gives the trace that tells the designs apart. The equivalence checker (--first) runs before
all this where given, and an equivalence found there closes the check. A check passes when
its result is the one listed; a time-out, an unknown or an error never does. A context whose
environment rests on a rule of the design (rests_on) runs only while the record of that
rule's proof passed on the files as they stand.
"""

import argparse
import concurrent.futures
import fnmatch
import hashlib
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
RESULTS = ("equivalent", "differs")
PDR_STATUS = {"PASS": "equivalent", "FAIL": "differs"}
LATCHES = ("$dlatch", "$adlatch", "$dlatchsr", "$_DLATCH_P_", "$_DLATCH_N_")


def patch(mutant, source, target):
    """Copies one RTL file with the mutant's line replaced, after checking the line it replaces."""
    lines = source.read_text().split("\n")
    line = mutant["line"]
    if len(lines) < line or lines[line - 1] != mutant["original"]:
        raise RuntimeError(f"{mutant['file']}:{line} no longer reads {mutant['original'].strip()!r}")
    lines[line - 1] = mutant["mutated"]
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("\n".join(lines))


def yosys(script, work, name):
    with open(work / f"{name}.log", "w") as log:
        status = subprocess.run(["yosys", "-q", "-s", str(script)], cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp")).returncode
    if status != 0:
        raise RuntimeError(f"Yosys stopped in {name}, see {work / (name + '.log')}")


def box_names(files):
    return [name for file in files for name in re.findall(r"^\s*module\s+(\w+)", file.read_text(), re.M)]


def design_script(context, golden_files, mutant_files):
    """Both designs flattened, with the boxes' pins as ports and the gated clocks as enables on
    the one clock. The clocks are checked from designs.json before every register becomes a
    plain one on that clock."""
    boxes = [ROOT / file for file in context.get("boxes", [])]
    top = context["top"]
    script = []
    for name, files in (("golden", golden_files), ("mutant", mutant_files)):
        script += [f"read_verilog -sv -lib {box}" for box in boxes]
        script += [
            f"read_slang --top {top} --compat vcs --ignore-assertions {' '.join(map(str, files))}",
            f"hierarchy -top {top}",
            "proc",
            "flatten",
            "memory",
            "opt_expr -mux_undef",
            "opt_clean",
        ]
        script += [f"expose -evert t:{box}" for box in box_names(boxes)]
        script += [f"delete -port w:{pattern}" for pattern in context.get("ignore", [])]
        script += [f"rename {top} {name}", f"hierarchy -top {name}", "opt_clean",
                   "formalff -declockgate", "formalff -declockgate", "opt_clean", f"design -stash {name}"]
    script += [
        "design -copy-from golden golden",
        "design -copy-from mutant mutant",
        "write_json designs.json",
        "async2sync",
        "formalff -clk2ff",
        "setundef -zero",
        "opt_clean",
        "write_json ready.json",
    ]
    return "\n".join(script) + "\n"


def bit_names(module):
    """Each bit's public name as (wire, index), a name without $ first."""
    names = {}
    for name, net in module["netnames"].items():
        offset = net.get("offset", 0)
        width = len(net["bits"])
        for position, bit in enumerate(net["bits"]):
            if not isinstance(bit, int):
                continue
            index = offset + (width - 1 - position if net.get("upto") else position)
            rank = (name.startswith("$"), "$" in name)
            if bit not in names or rank < names[bit][0]:
                names[bit] = (rank, name, index)
    return {bit: (name, index) for bit, (_, name, index) in names.items()}


def check_clocks(work, clock):
    """Every register on the one clock, and no latch left, or the cycle model would be wrong."""
    faults = []
    for design, module in json.loads((work / "designs.json").read_text())["modules"].items():
        if design not in ("golden", "mutant"):
            continue
        names = bit_names(module)
        clock_bit = module["ports"][clock]["bits"][0]
        for cell_name, cell in module["cells"].items():
            if cell["type"] in LATCHES:
                faults.append(f"latch {design}.{cell_name} is left after the clock gates were taken out")
            elif "CLK" in cell["connections"] and cell["connections"]["CLK"][0] != clock_bit:
                bit = cell["connections"]["CLK"][0]
                faults.append(f"{design}.{cell_name} is clocked by {names.get(bit, (bit,))[0]}, not {clock}")
    if faults:
        raise RuntimeError("; ".join(faults[:5]))


def register_names(module):
    """Public wire names that hold nothing but register outputs."""
    registers = {bit for cell in module["cells"].values() if cell["type"] == "$ff"
                 for bit in cell["connections"]["Q"] if isinstance(bit, int)}
    return {name for name, net in module["netnames"].items()
            if not name.startswith("$") and all(bit in registers for bit in net["bits"])}


def correspondence(work):
    """Points of one name in both designs that stay equal; a register with no name of its own
    is named after its cell, which both designs share. Each round matches the points still
    listed and the shared inputs, proves the combinational ones equal wherever the points that
    feed them are equal (equiv_simple), and the registers equal after one step from any state
    in which all listed points are equal (equiv_induct). What either pass leaves unproved is
    dropped, until a round drops nothing. The coupled power-up is then the base: every register
    starts equal, and so does every listed combinational point, which is a function of them."""
    design = json.loads((work / "ready.json").read_text())
    golden, mutant = design["modules"]["golden"], design["modules"]["mutant"]
    for module in (golden, mutant):
        named = register_names(module)
        covered = {bit for name in named for bit in module["netnames"][name]["bits"]}
        for cell_name, cell in module["cells"].items():
            if cell["type"] == "$ff" and not set(cell["connections"]["Q"]) <= covered:
                module["netnames"]["register_" + plain(cell_name)] = {"hide_name": 0, "bits": cell["connections"]["Q"],
                                                                      "attributes": {}}
    (work / "ready.json").write_text(json.dumps(design))
    registers = register_names(golden) & register_names(mutant)
    inputs = {name for module in (golden, mutant) for name, port in module["ports"].items() if port["direction"] == "input"}
    names = {name for module in (golden, mutant) for name in module["netnames"] if not name.startswith("$")} - inputs
    shared = {name for name in golden["netnames"] if name in mutant["netnames"] and not name.startswith("$")} - inputs

    def unproven(path):
        text = (work / path).read_text()
        return {re.sub(r"_gold$", "", name) for name in re.findall(r"Unproven \$equiv \S+: \\(\S+)", text)}

    dropped = set()
    for round_number in range(1, 100):
        (work / "blacklist.txt").write_text("\n".join(sorted(names - (shared - dropped))) + "\n")
        (work / "correspondence.ys").write_text("\n".join([
            "read_json ready.json",
            "equiv_make -blacklist blacklist.txt golden mutant both",
            "hierarchy -top both",
            "equiv_simple",
            "tee -q -o combinational.txt equiv_status both",
            "equiv_induct -seq 1",
            "tee -q -o correspondence.txt equiv_status both",
        ]) + "\n")
        yosys(work / "correspondence.ys", work, "correspondence")
        new = {name for name in unproven("combinational.txt") if name not in registers} | unproven("correspondence.txt")
        if not new:
            return (shared - dropped) & registers, round_number
        if not new - dropped:
            raise RuntimeError(f"the correspondence drops {sorted(new)[:3]} again")
        dropped |= new
    raise RuntimeError("the correspondence did not settle")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def plain(name):
    return re.sub(r"\W+", "_", name).strip("_")


def harness(context, ports):
    """The miter: shared inputs in_NAME, the resets as applied pin_NAME, the outputs golden_NAME
    and mutant_NAME, which the context's environment lines may use, and an assertion that each
    output agrees once the first reset is over. The designs' clock input is tied low, since each
    step is an edge and a gated clock's enable is sampled while the clock is low."""
    clock = context["clock"]
    inputs = [(name, width) for name, (direction, width) in ports.items() if direction == "input" and name != clock]
    outputs = [(name, width) for name, (direction, width) in ports.items() if direction == "output"]
    label = {name: "in_" + plain(name) for name, _ in inputs}
    if len(set(label.values())) != len(label) or len({plain(name) for name, _ in outputs}) != len(outputs):
        raise RuntimeError("two ports have the same name once made plain")
    lines = ["module mutant_miter (", "  input clock,"]
    lines += [f"  input [{width - 1}:0] {label[name]}," for name, width in inputs]
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", ""]

    # Each reset is applied from power-up, and every assertion lasts its minimum in each clock
    released = []
    applied = {}
    for reset in context["resets"]:
        port = reset["port"]
        name = plain(port)
        active = reset["active"]
        counts = []
        for tick, cycles in reset["cycles"].items():
            count = f"{name}_{tick}_count"
            enable = "1'b1" if tick == "clock" else label[tick]
            lines += [f"  reg [7:0] {count} = 8'd0;"]
            counts.append((count, enable, cycles))
        lines += [
            f"  reg {name}_held = 1'b1;",
            f"  reg {name}_released = 1'b0;",
            f"  wire {name}_long = " + " && ".join(f"{c} >= 8'd{n}" for c, _, n in counts) + ";",
            f"  wire {name}_active = {label[port]} == 1'b{active} || ({name}_held && !{name}_long);",
            f"  wire pin_{name} = {name}_active ? 1'b{active} : 1'b{1 - active};",
            "  always @(posedge clock) begin",
            f"    {name}_held <= {name}_active;",
            f"    if (!{name}_active) {name}_released <= 1'b1;",
        ]
        for count, enable, _ in counts:
            lines += [f"    if (!{name}_active) {count} <= 8'd0;",
                      f"    else if ({enable} && {count} != 8'd255) {count} <= {count} + 8'd1;"]
        lines += ["  end", ""]
        released.append(f"{name}_released")
        applied[port] = f"pin_{name}"
    lines += [f"  wire judged = {' && '.join(released)};", ""]

    for design in ("golden", "mutant"):
        lines += [f"  wire [{width - 1}:0] {design}_{plain(name)};" for name, width in outputs]
        connections = [f"    .{escaped(clock)}(1'b0)"] if clock in ports else []
        connections += [f"    .{escaped(name)}({applied.get(name, label[name])})" for name, _ in inputs]
        connections += [f"    .{escaped(name)}({design}_{plain(name)})" for name, _ in outputs]
        lines += [f"  {design} {design} (", ",\n".join(connections), "  );", ""]

    if context.get("environment"):
        lines += [context["environment"].rstrip(), ""]
    lines += ["  always @* begin", "    if (judged) begin"]
    lines += [f"      same_{plain(name)}: assert (golden_{plain(name)} == mutant_{plain(name)});" for name, _ in outputs]
    lines += ["    end", "  end", "", "endmodule", ""]
    return "\n".join(lines)


def miter_script():
    return "\n".join([
        "read_json ready.json",
        "read_verilog -formal -sv harness.sv",
        "hierarchy -top mutant_miter",
        "proc",
        "flatten",
        "setattr -unset replaced_by_gclk w:*",
        "formalff -clk2ff",
        "opt_clean",
        "write_json registers.json",
    ]) + "\n"


def bit_aliases(module):
    """Every (wire, index) name of each bit."""
    aliases = {}
    for name, net in module["netnames"].items():
        offset = net.get("offset", 0)
        width = len(net["bits"])
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                index = offset + (width - 1 - position if net.get("upto") else position)
                aliases.setdefault(bit, set()).add((name, index))
    return aliases


def merge_and_couple(work, proven):
    """Register pairs that the correspondence proved are merged: the mutant's copy reads the
    golden one. Every other pair of one name powers up alike: at the first step both read one
    shared free value in place of their own."""
    design = json.loads((work / "registers.json").read_text())
    module = design["modules"]["mutant_miter"]
    aliases = bit_aliases(module)
    owner = {}
    by_name = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] == "$ff":
            for position, bit in enumerate(cell["connections"]["Q"]):
                if isinstance(bit, int):
                    owner[bit] = (cell_name, position)
                    for alias in aliases.get(bit, ()):
                        by_name[alias] = bit
        elif "CLK" in cell["connections"] or cell["type"] in LATCHES:
            raise RuntimeError(f"{cell_name} ({cell['type']}) is left after every register was put on one clock")
    merged = []
    coupled = []
    for bit in owner:
        for name, index in sorted(aliases.get(bit, ())):
            partner = by_name.get(("mutant." + name[len("golden."):], index)) if name.startswith("golden.") else None
            if partner is not None and partner != bit:
                (merged if name[len("golden."):] in proven else coupled).append((bit, partner))
                break

    used = [bit for cell in module["cells"].values() for bits in cell["connections"].values() for bit in bits]
    used += [bit for net in module["netnames"].values() for bit in net["bits"]]
    bits = iter(range(1 + max(bit for bit in used if isinstance(bit, int)), sys.maxsize))

    def cell(kind, connections, width=1):
        directions = {port: "output" if port == "Y" else "input" for port in connections}
        parameters = {"WIDTH": format(width, "032b")} if kind != "$pos" else {
            "A_SIGNED": "0", "A_WIDTH": format(1, "032b"), "Y_WIDTH": format(1, "032b")}
        if kind == "$initstate":
            parameters = {}
        module["cells"][f"$miter${len(module['cells'])}"] = {
            "hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
            "port_directions": directions, "connections": connections}

    def detach(bit):
        cell_name, position = owner[bit]
        own = next(bits)
        module["cells"][cell_name]["connections"]["Q"][position] = own
        return own

    for golden, mutant in merged:
        detach(mutant)
        cell("$pos", {"A": [golden], "Y": [mutant]})
    if coupled:
        first = next(bits)
        shared = [next(bits) for _ in coupled]
        cell("$initstate", {"Y": [first]})
        cell("$anyconst", {"Y": shared}, len(coupled))
        for value, pair in zip(shared, coupled):
            for bit in pair:
                cell("$mux", {"A": [detach(bit)], "B": [value], "S": [first], "Y": [bit]})
    (work / "miter.json").write_text(json.dumps(design))
    return len(merged), len(coupled)


def prove(work, timeout):
    """PDR through SBY, which also gives a trace of any difference."""
    (work / "miter.sby").write_text("\n".join([
        "[options]", "mode prove", "aigsmt z3", f"timeout {timeout}", "",
        "[engines]", "abc pdr", "",
        "[script]", "read_json miter.json", "prep -top mutant_miter", "",
        "[files]", "miter.json", "",
    ]))
    shutil.rmtree(work / "miter", ignore_errors=True)
    with open(work / "sby.log", "w") as log:
        subprocess.run(["sby", "-f", "miter.sby"], cwd=work, stdout=log, stderr=subprocess.STDOUT,
                       env=dict(os.environ, TMPDIR="/tmp"))
    status_file = work / "miter" / "status"
    return status_file.read_text().split()[0] if status_file.exists() else "ERROR"


def vcd_table(path, keep):
    """Values of the chosen signals at each step of a trace, in hex. A step takes 10 time units
    in the trace, and the clock's fall at its middle changes nothing else."""
    codes = {}
    scope = []
    values = {}
    rows = []
    time_now = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var" and keep(".".join(scope[1:] + [words[4]])):
            codes.setdefault(words[3], []).append(".".join(scope[1:] + [words[4]]))
        elif words[0].startswith("#"):
            if time_now is not None and time_now % 10 == 0:
                rows.append((time_now // 10, dict(values)))
            time_now = int(words[0][1:])
        elif words[0][0] in "01xz" and words[0][1:] in codes:
            for name in codes[words[0][1:]]:
                values[name] = words[0][0]
        elif words[0][0] == "b" and len(words) == 2 and words[1] in codes:
            for name in codes[words[1]]:
                values[name] = words[0][1:]
    if time_now is not None and time_now % 10 == 0:
        rows.append((time_now // 10, dict(values)))
    signals = sorted({name for _, row in rows for name in row})

    def show(bits):
        if bits is None:
            return "-"
        if set(bits) <= {"0", "1"}:
            return format(int(bits, 2), "x")
        return bits

    table = ["step " + " ".join(signals)]
    table += [f"{step} " + " ".join(show(row.get(name)) for name in signals) for step, row in rows]
    return "\n".join(table) + "\n"


def open_tools(context, work, golden_files, mutant_files, timeout):
    (work / "designs.ys").write_text(design_script(context, golden_files, mutant_files))
    started = time.time()
    yosys(work / "designs.ys", work, "designs")
    check_clocks(work, context["clock"])
    proven, rounds = correspondence(work)
    detail = f"{len(proven)} registers proved alike in {rounds} rounds ({time.time() - started:.0f} s)"

    module = json.loads((work / "ready.json").read_text())["modules"]["golden"]
    ports = {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}
    (work / "harness.sv").write_text(harness(context, ports))
    (work / "miter.ys").write_text(miter_script())
    yosys(work / "miter.ys", work, "miter")
    merged, coupled = merge_and_couple(work, proven)
    detail += f"; {merged} register bits merged, {coupled} kept apart and powered up alike"

    started = time.time()
    status = prove(work, timeout)
    detail += f"; PDR {status} in {time.time() - started:.0f} s"
    result = PDR_STATUS.get(status, "undecided" if status in ("UNKNOWN", "TIMEOUT") else "error")

    log = (work / "sby.log").read_text()
    failed = sorted(set(re.findall(r"failed assertion mutant_miter\.same_(\w+) ", log)))
    traces = sorted((work / "miter").glob("engine_*/trace*.vcd"))
    if result == "differs" and traces:
        shown = {f"{side}.{name}" for name in context.get("show", []) for side in ("golden", "mutant")}
        shown |= {f"{side}_{name}" for name in failed for side in ("golden", "mutant")}
        table = vcd_table(traces[0], lambda name: name in shown or "." not in name and name.startswith(("in_", "pin_")))
        (work / "trace.txt").write_text(table)
        detail += f"; differs at {' '.join(failed)}, trace in trace.txt"
    return result, detail


def checker_job(context, golden_files, mutant_files, work, wall):
    """The same comparison for the equivalence checker, with the kit's cells in place of the models."""
    reset = {}
    cycles = 0
    for item in context["resets"]:
        reset[item["port"]] = item["active"]
        for tick, count in item["cycles"].items():
            cycles = max(cycles, count)
            if tick != "clock":
                reset[tick] = 1
    return {"top": context["top"], "golden_files": [str(f) for f in golden_files],
            "mutant_files": [str(f) for f in mutant_files], "clock": context["clock"], "reset": reset,
            "reset_cycles": cycles, "work": str(work), "wall_s": wall, "threads": 1}


def unproved_rule(context, proofs):
    """Why the rule that the context's environment rests on is not proved, or None."""
    rule = context.get("rests_on")
    if not rule:
        return None
    record_path = proofs / rule["proof"] / "record.json"
    if not record_path.exists():
        return f"no record of the {rule['proof']} proof in {record_path.parent}"
    record = json.loads(record_path.read_text())
    if not record.get("proved"):
        missed = [task for task, item in record.get("tasks", {}).items() if not item.get("as_expected")]
        return f"the {rule['proof']} proof did not pass ({', '.join(missed) or 'tasks missing'})"
    if record.get("bound") != rule["bound"]:
        return f"the {rule['proof']} proof has bound {record.get('bound')}, the environment assumes {rule['bound']}"
    if rule["assumed"] not in context.get("environment", ""):
        return f"the environment no longer reads {rule['assumed']!r}"
    for path, digest in record.get("inputs", {}).items():
        source = ROOT / path
        if not source.exists() or hashlib.sha256(source.read_bytes()).hexdigest() != digest:
            return f"{path} changed after the {rule['proof']} proof"
    return None


def run_check(check, cases, out, first, timeout, proofs):
    mutant = next(m for m in cases["mutant"] if m["name"] == check["mutant"])
    context = cases["context"][check["context"]]
    name = f"{check['mutant']}.{check['context']}"
    work = out / name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    started = time.time()
    reason = unproved_rule(context, proofs)
    if reason:
        return name, check, "unproved", time.time() - started, f"rests on an unproved rule: {reason}"
    try:
        if mutant["file"] not in context["files"]:
            raise RuntimeError(f"{mutant['file']} is not a file of context {check['context']}")
        patched = work / "src" / mutant["file"]
        patch(mutant, ROOT / mutant["file"], patched)
        golden = [ROOT / file for file in context["files"]]
        mutated = [patched if file == mutant["file"] else ROOT / file for file in context["files"]]
        models = [ROOT / file for file in context.get("models", [])]

        note = ""
        if first:
            job = work / "checker" / "job.json"
            job.parent.mkdir()
            job.write_text(json.dumps(checker_job(context, golden, mutated, job.parent, timeout), indent=1))
            answer = subprocess.run(first + [str(job)], capture_output=True, text=True)
            verdict = " ".join(answer.stdout.split())
            if answer.returncode == 0:
                return name, check, "equivalent", time.time() - started, f"equivalence checker: {verdict}"
            note = f"equivalence checker exit {answer.returncode}: {verdict[:200]}; "

        result, detail = open_tools(context, work, golden + models, mutated + models, timeout)
        return name, check, result, time.time() - started, note + detail
    except (RuntimeError, OSError, ValueError, KeyError) as error:
        return name, check, "error", time.time() - started, str(error)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--cases", default=ROOT / "tests" / "cases" / "mutants" / "h3.toml", type=pathlib.Path)
    parser.add_argument("--out", default=ROOT / "build" / "mutants", type=pathlib.Path)
    parser.add_argument("--only", action="append", default=[], help="mutant or context name, or MUTANT.CONTEXT")
    parser.add_argument("--first", default="", help="command of the equivalence checker's job, run first")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("THREADS", 4)))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each proof")
    parser.add_argument("--proofs", default=ROOT / "build" / "formal", type=pathlib.Path,
                        help="folder of the records of the rules' proofs")
    arguments = parser.parse_args()

    cases = tomllib.loads(arguments.cases.read_text())
    checks = [check for check in cases["check"]
              if not arguments.only or {check["mutant"], check["context"], f"{check['mutant']}.{check['context']}"}
              & set(arguments.only)]
    if not checks:
        print("mutant equivalence: no check is selected")
        return 1
    for check in checks:
        if check["expect"] not in RESULTS:
            print(f"mutant equivalence: {check['mutant']}.{check['context']} expects {check['expect']!r}")
            return 1
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    first = arguments.first.split()

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        results = list(pool.map(lambda check: run_check(check, cases, out, first, arguments.timeout,
                                                        arguments.proofs.resolve()), checks))

    failed = 0
    lines = [f"{'check':44} {'expected':11} {'result':11} {'seconds':>8}  detail"]
    for name, check, result, seconds, detail in results:
        verdict = "PASS" if result == check["expect"] else "FAIL"
        failed += verdict == "FAIL"
        lines.append(f"{name:44} {check['expect']:11} {result:11} {seconds:8.0f}  {verdict}: {detail}")
    summary = "\n".join(lines) + "\n"
    (out / "summary.txt").write_text(summary)
    print(summary, end="")
    print(f"mutant equivalence: {len(results) - failed} of {len(results)} checks as listed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
