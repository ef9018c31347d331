#!/usr/bin/env python3
# Cycle model of the collector FIFOs and the result hold loop

import argparse
import random
import sys
from collections import deque

ROWS = 4
LANES = 8
CONTEXTS = 4
BLOCK_FRAMES = 32
CREDITS = 4
DISPATCH_FIFO = 4
OUTPUT_STAGE = 2
CYCLES = 200000


# Both partitions of a row get the same dispatches and freeze together, so
# one row model and one collector FIFO per row stand for the pair.
class Row:

    def __init__(self, offset):
        self.offset = offset
        self.port = None
        self.fifo = deque()
        self.context_start = [[None] * CONTEXTS for _ in range(LANES)]
        self.finishing = deque()
        self.start_frame = None

    def tick(self, local_cycle, dispatched):
        frame, slot = divmod(local_cycle, 4)
        credit = False
        result = None

        # result port register, slot 3 of frame S+32
        if self.finishing and self.finishing[0][0] == local_cycle:
            result = self.finishing.popleft()[1]

        # start rule
        lane = (-frame) % LANES
        started = self.context_start[lane][slot]
        free = started is None or started + BLOCK_FRAMES <= frame
        if self.fifo and self.start_frame != frame and free:
            pair = self.fifo.popleft()
            self.context_start[lane][slot] = frame
            self.start_frame = frame
            self.finishing.append((4 * (frame + BLOCK_FRAMES) + 3, pair))
            credit = True

        # dispatch port register into the FIFO
        if self.port is not None:
            self.fifo.append(self.port)
        if len(self.fifo) > DISPATCH_FIFO:
            raise AssertionError("dispatch FIFO overflow")
        self.port = dispatched
        return credit, result


def fec_ready_pattern(name, seed):
    rng = random.Random(seed)
    if name == "always":
        return lambda cycle: True
    if name == "random":
        return lambda cycle: rng.random() < 0.5
    if name == "sparse":
        return lambda cycle: cycle % 7 == 0
    if name == "alternate":
        return lambda cycle: cycle % 2 == 0
    raise ValueError(name)


def run(pattern, high, low, depth, spine_delay, cycles=CYCLES, seed=1):
    ready = fec_ready_pattern(pattern, seed)
    rows = [Row(r) for r in range(ROWS)]
    credits = [CREDITS] * ROWS
    returned = [False] * ROWS
    dispatch_register = None
    next_dispatch = 0

    collector = [deque() for _ in range(ROWS)]
    spine = deque()
    output = deque()
    next_pop = 0
    next_out = 0

    hold = [0, 0]
    ticks = ROWS
    max_occupancy = 0
    hold_cycles = 0
    ready_cycles = 0
    transfers = 0
    idle_ready = 0
    worst_idle_ready = 0
    max_latency = 0
    overflow = False

    for cycle in range(cycles):
        fec_ready = ready(cycle)
        head = next_pop % ROWS

        # The hold register also clears while the head pair is missing, since
        # a set hold would freeze the row that the collector waits for.
        occupancy = max(len(fifo) for fifo in collector)
        head_present = len(collector[head]) > 0
        if hold[-1]:
            hold_next = head_present and occupancy > low
        else:
            hold_next = head_present and occupancy >= high

        # dispatcher, strict rotation
        dispatched_now = None
        target = next_dispatch % ROWS
        if not hold[-1] and credits[target] > 0:
            credits[target] -= 1
            dispatched_now = (target, next_dispatch)
            next_dispatch += 1

        # credits counted one edge after the pulse, usable one edge later
        for r in range(ROWS):
            if returned[r]:
                credits[r] += 1
            returned[r] = False

        # partitions run unless hold_q froze the root gate
        if not hold[-2]:
            ticks += 1
            for r, row in enumerate(rows):
                dispatched = None
                if dispatch_register is not None and dispatch_register[0] == r:
                    dispatched = dispatch_register[1]
                credit, result = row.tick(ticks - row.offset, dispatched)
                returned[r] = credit
                if result is not None:
                    spine.append((cycle + spine_delay, r, result, cycle))
        elif dispatch_register is not None:
            raise AssertionError("dispatch into a frozen partition")

        dispatch_register = dispatched_now

        # output register and skid buffer take a pop while they hold one beat or none
        popped = None
        if collector[head] and len(output) < OUTPUT_STAGE:
            popped = collector[head].popleft()
            if popped[0] != next_pop:
                raise AssertionError("pair %d popped for %d" % (popped[0], next_pop))
            next_pop += 1

        # transfer at the pins
        if fec_ready:
            if transfers:
                ready_cycles += 1
            if output:
                pair, loaded = output.popleft()
                if pair != next_out:
                    raise AssertionError("pair %d sent for %d" % (pair, next_out))
                next_out += 1
                transfers += 1
                idle_ready = 0
                if pattern == "always":
                    max_latency = max(max_latency, cycle - 1 - loaded)
            elif transfers:
                idle_ready += 1
                worst_idle_ready = max(worst_idle_ready, idle_ready)
        if popped is not None:
            output.append(popped)

        # spine stations into the collector FIFOs
        while spine and spine[0][0] == cycle:
            _, r, pair, loaded = spine.popleft()
            collector[r].append((pair, loaded))

        occupancy = max(len(fifo) for fifo in collector)
        max_occupancy = max(max_occupancy, occupancy)
        if occupancy > depth:
            overflow = True

        hold = [hold[-1], int(hold_next)]
        hold_cycles += hold[-1]

    return {
        "max_occupancy": max_occupancy,
        "overflow": overflow,
        "hold_share": hold_cycles / cycles,
        "use_of_ready": transfers / max(ready_cycles, 1),
        "worst_idle_ready": worst_idle_ready,
        "transfers": transfers,
        "max_latency": max_latency,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--depth", type=int, default=4)
    parser.add_argument("--high", type=int, default=2)
    parser.add_argument("--low", type=int, default=1)
    parser.add_argument("--spine-delay", type=int, default=2)
    parser.add_argument("--cycles", type=int, default=CYCLES)
    parser.add_argument("--seeds", type=int, default=4)
    args = parser.parse_args()

    print("collector FIFO depth %d, hold set at %d, cleared at %d, spine delay %d cycles"
          % (args.depth, args.high, args.low, args.spine_delay))
    print("%-10s %6s %9s %8s %8s %10s %11s %8s"
          % ("fec_ready", "seeds", "max occ", "overflow", "hold", "ready used",
             "idle ready", "latency"))

    safe = True
    for pattern in ("always", "random", "sparse", "alternate"):
        seeds = args.seeds if pattern == "random" else 1
        results = [run(pattern, args.high, args.low, args.depth, args.spine_delay,
                       args.cycles, seed) for seed in range(1, seeds + 1)]
        worst = max(r["max_occupancy"] for r in results)
        overflow = any(r["overflow"] for r in results)
        hold = max(r["hold_share"] for r in results)
        used = min(r["use_of_ready"] for r in results)
        idle = max(r["worst_idle_ready"] for r in results)
        latency = max(r["max_latency"] for r in results)
        print("%-10s %6d %9d %8s %7.1f%% %9.1f%% %11d %8s"
              % (pattern, seeds, worst, "yes" if overflow else "no", 100 * hold,
                 100 * used, idle, latency if pattern == "always" else "-"))

        # a starved output for many ready cycles means a deadlock
        if overflow or idle > 16:
            safe = False
        if pattern == "always" and (latency > 5 or hold > 0):
            safe = False

    print("result: %s" % ("safe" if safe else "NOT safe"))
    return 0 if safe else 1


if __name__ == "__main__":
    sys.exit(main())
