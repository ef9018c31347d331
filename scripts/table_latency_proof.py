#!/usr/bin/env python3
"""Proof of the table read-latency rule: runs the tasks of formal/table_latency.sby, holds each
to its expected result and writes the record that make mutant-equiv reads."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import pathlib
import re
import signal
import subprocess
import sys
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
JOB = ROOT / "formal" / "table_latency.sby"
PROPERTIES = ROOT / "formal" / "table_latency_properties.sv"

# Expected status of each task, the assertions that a failing task may name, and its solver
# processes (k-induction runs its base case and its step side by side)
TASKS = {
    "quiet": ("PASS", (), 2),
    "latency": ("PASS", (), 1),
    "word": ("PASS", (), 2),
    "reach": ("PASS", (), 1),
    "short_bound": ("FAIL", ("answer_in_time", "answer_not_late"), 1),
    "free_hold": ("FAIL", ("answer_in_time", "answer_not_late", "answer_count", "answer_for_read"), 1),
    "other_bank": ("FAIL", ("answer_word_read",), 1),
}

# Columns of a trace table; the partition's own signals are those of the read's partition
TRACE_SIGNALS = ["rst_core_n", "bridge_reset", "bridge_capture", "bridge_busy", "acknowledge", "table_read",
                 "since_read", "pending", "cut", "read_valid", "result_hold", "dispatch_valid"]
PARTITION_SIGNALS = ["reset_q", "hold_q", "u_table_port.table_read_q", "u_table_port.read_pending",
                     "u_table_port.table_read_valid"]


class ProcessBudget:
    """Solver processes that the tasks running at one time may use between them."""

    def __init__(self, limit):
        self.free = limit
        self.condition = threading.Condition()

    def take(self, count):
        with self.condition:
            self.condition.wait_for(lambda: self.free >= count)
            self.free -= count

    def give(self, count):
        with self.condition:
            self.free += count
            self.condition.notify_all()


def job_inputs(job):
    """The job file and every file that it copies into a run."""
    text = job.read_text()
    files = text.split("[files]", 1)[1].split("\n[", 1)[0]
    paths = [(job.parent / line.strip()).resolve() for line in files.splitlines() if line.strip()]
    return [job.resolve()] + paths


def fingerprint(paths):
    return {str(path.relative_to(ROOT)): hashlib.sha256(path.read_bytes()).hexdigest() for path in paths}


def read_bound(properties):
    match = re.search(r"parameter READ_BOUND = (\d+)", properties.read_text())
    if not match:
        raise RuntimeError(f"{properties} gives no READ_BOUND")
    return int(match.group(1))


def vcd_steps(path):
    """Values at each step of an SBY trace by signal path below the top, as bit strings."""
    codes = {}
    scope = []
    values = {}
    steps = []
    now = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            codes.setdefault(words[3], []).append(".".join(scope[1:] + [words[4]]))
        elif words[0].startswith("#"):
            if now is not None and now % 10 == 0:
                steps.append(dict(values))
            now = int(words[0][1:])
        elif words[0][0] in "01xz" and words[0][1:] in codes:
            for name in codes[words[0][1:]]:
                values[name] = words[0][0]
        elif words[0][0] == "b" and len(words) == 2 and words[1] in codes:
            for name in codes[words[1]]:
                values[name] = words[0][1:]
    if now is not None and now % 10 == 0:
        steps.append(dict(values))
    return steps


def trace_table(path, last=24):
    """The last steps of a trace, with the signals of the partition that the last read went to."""
    steps = vcd_steps(path)
    if not steps:
        return ""

    def show(bits):
        if bits is None:
            return "-"
        return format(int(bits, 2), "x") if set(bits) <= {"0", "1"} else bits

    partition = 0
    for step in steps:
        bits = step.get("table_read", "0")
        if set(bits) <= {"0", "1"} and int(bits, 2):
            partition = int(bits, 2).bit_length() - 1
    columns = [(name, name) for name in TRACE_SIGNALS]
    columns += [(f"p{partition}.{name.split('.')[-1]}", f"design_under_proof.g_partition<{partition}>.u_partition.{name}")
                for name in PARTITION_SIGNALS]
    lines = ["step " + " ".join(label for label, _ in columns)]
    for step in range(max(0, len(steps) - last), len(steps)):
        lines.append(f"{step} " + " ".join(show(steps[step].get(signal)) for _, signal in columns))
    return "\n".join(lines) + "\n"


def stop(process):
    """Ends SBY and every process below it, since SBY starts each solver in a group of its own."""
    listing = subprocess.run(["ps", "-eo", "pid=,ppid="], capture_output=True, text=True).stdout.split()
    children = {}
    for pid, parent in zip(listing[::2], listing[1::2]):
        children.setdefault(int(parent), []).append(int(pid))
    family = [process.pid]
    for pid in family:
        family.extend(children.get(pid, []))
    for pid in family:
        try:
            os.kill(pid, signal.SIGKILL)
        except ProcessLookupError:
            pass
    process.wait()


def run_task(job, task, out, timeout, budget):
    budget.take(TASKS[task][2])
    try:
        return solve(job, task, out, timeout)
    finally:
        budget.give(TASKS[task][2])


def solve(job, task, out, timeout):
    work = out / task
    started = time.time()
    with open(out / f"{task}.log", "w") as log:
        process = subprocess.Popen(["sby", "-f", "-d", str(work), str(job), task], cwd=job.parent, stdout=log,
                                   stderr=subprocess.STDOUT, env=dict(os.environ, TMPDIR="/tmp"))
        try:
            process.wait(timeout=timeout)
            status_file = work / "status"
            status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
        except subprocess.TimeoutExpired:
            stop(process)
            status = "TIMEOUT"
    seconds = time.time() - started

    text = (out / f"{task}.log").read_text()
    failed = sorted(set(re.findall(r"failed assertion table_latency_proof\.(\w+) .* step (\d+)", text)))
    reached = sorted(set(re.findall(r"reached cover statement table_latency_proof\.(\w+) .* step (\d+)", text)))
    detail = []
    if status == "PASS" and "successful proof by k-induction" in text:
        detail.append("proved by k-induction")
    elif status == "PASS" and "(abc pdr) returned PASS" in text:
        detail.append("proved by PDR")
    if failed:
        detail.append("failed " + ", ".join(f"{name} at step {step}" for name, step in failed))
    if reached:
        detail.append("reached " + ", ".join(f"{name} at step {step}" for name, step in reached))
    traces = sorted((work / "engine_0").glob("trace*.vcd")) if work.exists() else []
    for trace in traces:
        trace.with_suffix(".txt").write_text(trace_table(trace))
    if traces and status in ("FAIL", "PASS"):
        detail.append(f"traces in {work / 'engine_0'}")
    return task, status, seconds, failed, "; ".join(detail)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--out", default=ROOT / "build" / "formal" / "table_latency", type=pathlib.Path)
    parser.add_argument("--only", action="append", default=[], choices=sorted(TASKS))
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("THREADS", 4)))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each task")
    arguments = parser.parse_args()

    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    (out / "record.json").unlink(missing_ok=True)
    tasks = arguments.only or list(TASKS)
    inputs = fingerprint(job_inputs(JOB))
    bound = read_bound(PROPERTIES)

    # At most --jobs solver processes at once, and never more than four
    budget = ProcessBudget(max(2, min(arguments.jobs, 4)))
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(tasks)) as pool:
        results = list(pool.map(lambda task: run_task(JOB, task, out, arguments.timeout, budget), tasks))

    lines = [f"{'task':12} {'expected':9} {'result':8} {'seconds':>8}  detail"]
    outcome = {}
    for task, status, seconds, failed, detail in results:
        expected, allowed, _ = TASKS[task]
        good = status == expected and all(name in allowed for name, _ in failed) and (expected != "FAIL" or bool(failed))
        outcome[task] = {"expected": expected, "status": status, "seconds": round(seconds), "as_expected": good,
                         "detail": detail}
        lines.append(f"{task:12} {expected:9} {status:8} {seconds:8.0f}  {'PASS' if good else 'FAIL'}: {detail}")
    proved = set(tasks) == set(TASKS) and all(item["as_expected"] for item in outcome.values())
    record = {"rule": "a table read is answered while since_read is at most the bound", "bound": bound, "proved": proved,
              "tasks": outcome, "inputs": inputs}
    (out / "record.json").write_text(json.dumps(record, indent=1) + "\n")
    summary = "\n".join(lines) + "\n"
    (out / "summary.txt").write_text(summary)
    print(summary, end="")
    done = sum(item["as_expected"] for item in outcome.values())
    print(f"table latency proof: {done} of {len(outcome)} tasks as expected, rule {'proved' if proved else 'not proved'}")
    return 0 if done == len(outcome) and (proved or arguments.only) else 1


if __name__ == "__main__":
    sys.exit(main())
