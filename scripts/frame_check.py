#!/usr/bin/env python3
"""Frame check: every run of the top's testbench, at several seeds, inside the wrapper
tb/unit/ess_frame_check_tb.sv, which follows the dispatcher's frame slot against every
partition's frame, the slot in which each pair reaches a partition and the collector FIFOs'
peak. A run passes with BENCH PASS, a FRAME CHECK line with no miss, some dispatches in a
run that carries traffic and the simulator's exit code 0."""

import argparse
import concurrent.futures
import json
import pathlib
import re
import shlex
import sys

from simulation import ROOT, simulate

WRAPPER = ROOT / "tb" / "unit" / "ess_frame_check_tb.sv"
LINE = re.compile(r"FRAME CHECK cycles (\d+) slot misses (\d+) dispatches (\d+) dispatch misses (\d+) fifo peak (\d+)")
# Runs that shape no pair of their own
NO_TRAFFIC = {"access_error"}


def runs(design, seeds):
    """Each run of the design file's list, with its own seed first and then the extra seeds."""
    listed = []
    for plusargs in json.loads((ROOT / design).read_text())["bench"]["plusargs"]:
        words = shlex.split(plusargs)
        listed.append(words)
        test = next((w for w in words if w.startswith("+test=")), "+test=workload")
        others = [w for w in words if not w.startswith("+seed=")]
        for seed in seeds:
            listed.append(others + [f"+seed={seed}"])
    unique = []
    for words in listed:
        if words not in unique:
            unique.append(words)
    return unique


def judge(words, code, text):
    test = next((w[6:] for w in words if w.startswith("+test=")), "workload")
    found = LINE.findall(text)
    problems = []
    if code != 0:
        problems.append(f"simulator exit {code}")
    if "BENCH PASS" not in text:
        problems.append("no BENCH PASS")
    if len(found) != 1:
        problems.append(f"{len(found)} FRAME CHECK lines")
    else:
        cycles, slot_misses, dispatches, dispatch_misses, peak = map(int, found[0])
        if cycles == 0:
            problems.append("no cycle checked")
        if slot_misses or dispatch_misses:
            problems.append(f"{slot_misses} slot and {dispatch_misses} dispatch misses")
        if peak > 2:
            problems.append(f"collector FIFO peak {peak}")
        if dispatches == 0 and test not in NO_TRAFFIC:
            problems.append("no dispatch seen")
    return problems


def covered(design, base):
    """The keys in which a design file differs from the one whose frame check would cover it. Only
    the flow's constraints may differ, as they do between the outlines of one RTL."""
    derived = json.loads((ROOT / design).read_text())
    known = json.loads((ROOT / base).read_text())
    return sorted(key for key in set(derived) | set(known) if key != "flow" and derived.get(key) != known.get(key))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--covered-by", help="a design file whose frame check covers this one: the check then "
                        "only shows that both have the same RTL, testbench, clocks and runs, and simulates nothing")
    parser.add_argument("--rtl", default=None, help="folder of RTL to use in place of the design file's")
    parser.add_argument("--seeds", default="21,22,23", help="extra seeds for every run")
    parser.add_argument("--out", default="build/checks/frame_check")
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()

    if args.covered_by:
        differences = covered(args.design, args.covered_by)
        if differences:
            print(f"frame check: {args.design} differs from {args.covered_by} in {', '.join(differences)}, so the "
                  f"frame check of {args.covered_by} does not cover it")
            return 1
        print(f"frame check: {args.design} has the RTL, testbench, clocks and runs of {args.covered_by} and differs "
              f"only in the flow's constraints, so the frame check of {args.covered_by} covers it; nothing simulated")
        return 0

    design = json.loads((ROOT / args.design).read_text())
    files = [ROOT / name for name in design["files"]]
    if args.rtl:
        files = [pathlib.Path(args.rtl).resolve() / path.name for path in files]
    files += sorted((ROOT / "tb" / "models").glob("*.sv"))
    files += [ROOT / name for name in design["bench"]["files"]] + [WRAPPER]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        print("frame check: missing " + ", ".join(missing))
        return 1

    seeds = [int(seed) for seed in args.seeds.split(",") if seed]
    todo = runs(args.design, seeds)
    out = ROOT / args.out
    failed = 0

    def one(index_words):
        index, words = index_words
        log = out / f"run{index:02d}.log"
        code, text = simulate("ess_frame_check_tb", files, log, words)
        return words, code, text, log

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for words, code, text, log in pool.map(one, enumerate(todo)):
            problems = judge(words, code, text)
            summary = LINE.search(text)
            shown = summary.group(0) if summary else "no FRAME CHECK line"
            print(f"{'PASS' if not problems else 'FAIL'}  {' '.join(words):40s} {shown}")
            if problems:
                failed += 1
                print(f"      {'; '.join(problems)} ({log})")
    print(f"frame check: {len(todo) - failed} of {len(todo)} runs passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
