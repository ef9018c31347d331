#!/usr/bin/env python3
# Cycle model of the dispatch slot, the collector FIFOs and the result hold loop

import argparse
import random
import sys
from collections import deque

ROWS = 4
LANES = 8
BLOCK_FRAMES = 32
CREDITS = 4
DISPATCH_FIFO = 4
CYCLES = 20000
STALL_START = 400
STALL_CYCLES = 1000
LONGEST_STALL = 20
DEADLOCK_CYCLES = 1000
PAIR_LATENCY = 140
RATE_SHARE = 0.98

# Edges count from the core reset's release, edge 1 being the first that samples
# rst_core_n high, and cycle e starts at edge e. Row r's partitions leave reset at edge
# 5 + r and the spine units at edge 8. The payload buffer's first start cycle is 11, so
# ENABLE seen from edge 11 + k starts a stream of phase k.
ROW_RELEASE = 5
UNIT_RELEASE = 8
FIRST_START = 11

RELEASES = {
    "1.2": ("credit", "fill"),
    "1.3": ("slot", "stall"),
}


# Both partitions of a row get the same dispatches and freeze together, so one row
# stands for the pair. All but the hold register run on the gated clock.
class Row:

    def __init__(self, row, slot_rule):
        self.local = UNIT_RELEASE - ROW_RELEASE - row
        self.slot_rule = slot_rule
        self.hold = False
        self.port = None
        self.queue = deque()
        self.started_in_frame = False
        self.credit_return = False
        self.contexts = {}
        self.pending = None
        self.result = None

    def tick(self, dispatched):
        frame, slot = divmod(self.local, 4)
        frame_end = slot == 3

        # context in stage A of the lane that owns bank 0
        context = (-frame % LANES, slot)
        finishing = None
        if context in self.contexts and self.contexts[context][0] + BLOCK_FRAMES == frame:
            finishing = self.contexts.pop(context)[1]
        if finishing is not None and self.pending is not None:
            raise AssertionError("two blocks finishing in one frame")

        # start rule
        start = bool(self.queue) and not self.started_in_frame and context not in self.contexts
        if start:
            self.contexts[context] = (frame, self.queue.popleft())

        # result port register, loaded in slot 3
        finished = finishing if finishing is not None else self.pending
        self.result = finished if frame_end else None
        self.pending = None if frame_end else finished
        self.started_in_frame = not frame_end and (self.started_in_frame or start)
        self.credit_return = start

        # dispatch port register into the FIFO
        if self.port is not None:
            if self.slot_rule and slot != 3:
                raise AssertionError("pair %d in the port register in slot %d" % (self.port, slot))
            self.queue.append(self.port)
        if len(self.queue) > DISPATCH_FIFO:
            raise AssertionError("dispatch FIFO overflow")
        self.port = dispatched
        self.local += 1


def fec_ready_pattern(name, seed, share, stall):
    rng = random.Random(seed)
    if name == "always":
        return lambda cycle: True
    if name == "random":
        return lambda cycle: rng.random() < share
    if name == "sparse":
        return lambda cycle: cycle % 7 == 0
    if name == "alternate":
        return lambda cycle: cycle % 2 == 0
    if name == "stall":
        first, length = stall
        return lambda cycle: not first <= cycle < first + length
    raise ValueError(name)


def run(dispatch_rule, hold_rule, pattern, phase=0, seed=1, cycles=CYCLES, depth=4,
        high=2, low=1, share=0.5, stall=None):
    ready = fec_ready_pattern(pattern, seed, share, stall)
    slot_rule = dispatch_rule == "slot"
    enable_edge = FIRST_START + phase
    watch = stall[0] if pattern == "stall" else UNIT_RELEASE

    # payload buffer and gearbox; the framer offers a word in every cycle
    payload_ready = False
    started = False
    first = False
    buffer_hold = False
    main_valid = False
    skid_valid = False
    lanes = 0

    # dispatcher
    rows = [Row(r, slot_rule) for r in range(ROWS)]
    dispatch_row = 0
    frame_slot = 0
    slot_lead = 0
    credits = [CREDITS] * ROWS
    returned = [False] * ROWS
    allowed = not slot_rule
    dispatch_register = None

    # stations, collector and FEC output
    stations = [None] * ROWS
    collector = [deque() for _ in range(ROWS)]
    collector_row = 0
    hold = False
    output = None
    skid = None

    word_edge = []
    complete = []
    dispatch_edge = []
    offer_edge = {}
    transfer_edge = {}
    last_stop = None
    max_occupancy = 0
    hold_cycles = 0
    ready_cycles = 0
    transfers_watched = 0
    idle_ready = 0
    worst_idle_ready = 0
    last_transfer = UNIT_RELEASE
    ready_rise = None
    deadlock = False

    for cycle in range(UNIT_RELEASE, UNIT_RELEASE + cycles):
        fec_ready = ready(cycle)
        enable = cycle >= enable_edge
        if hold or not fec_ready:
            last_stop = cycle
        hold_cycles += hold

        # payload transfer and the pairs it completes
        fire = payload_ready
        if fire and ready_rise is None:
            ready_rise = cycle
        if fire:
            word_edge.append(cycle + 1)
            while 3 * len(complete) + 2 < 4 * len(word_edge):
                edge = word_edge[(3 * len(complete) + 2) // 4]
                complete.append(max(edge, complete[-1] + 1) if complete else edge)

        # dispatch and gearbox
        pair_pop = lanes >= 3 and allowed
        row_next = (dispatch_row + pair_pop) % ROWS
        kept = lanes - 3 * pair_pop
        take = main_valid and kept <= 3
        main_free = not main_valid or take
        skid_next = (skid_valid or fire) and not main_free

        # stream start of release 1.3, from the lanes still to come
        pending = (lanes + 4 * main_valid + 4 * skid_valid) // 3
        arm = (not started and not buffer_hold and pending <= 3
               and (slot_lead - pending) % 4 == 3)
        started_next = enable and (arm or (started and not (first and not fire)
                                           and not buffer_hold))

        # head pair and hold
        occupancy = max(len(fifo) for fifo in collector)
        head_present = bool(collector[collector_row])
        out_ready = skid is None
        if hold_rule == "stall":
            hold_next = head_present and not out_ready
        elif hold:
            hold_next = head_present and occupancy > low
        else:
            hold_next = head_present and occupancy >= high

        # pulses counted where the row's clock runs, then its gated edge
        counted_credit = [False] * ROWS
        counted_result = [None] * ROWS
        for r, row in enumerate(rows):
            dispatched = None
            if dispatch_register is not None and dispatch_register[0] == r:
                dispatched = dispatch_register[1]
            if row.hold:
                if dispatched is not None:
                    raise AssertionError("dispatch into a frozen partition")
                continue
            counted_credit[r] = row.credit_return
            counted_result[r] = row.result
            row.tick(dispatched)

        # FEC output register and skid register
        if fec_ready and transfer_edge and cycle >= watch:
            ready_cycles += 1
            transfers_watched += output is not None
        if output is not None and fec_ready:
            if output != len(transfer_edge):
                raise AssertionError("pair %d sent for %d" % (output, len(transfer_edge)))
            transfer_edge[output] = cycle + 1
            last_transfer = cycle
            idle_ready = 0
        elif fec_ready and transfer_edge and cycle >= watch:
            idle_ready += 1
            worst_idle_ready = max(worst_idle_ready, idle_ready)
        popped = None
        if head_present and out_ready:
            popped = collector[collector_row].popleft()
            if popped % ROWS != collector_row:
                raise AssertionError("pair %d popped from row %d" % (popped, collector_row))
            collector_row = (collector_row + 1) % ROWS
        # A beat is offered at the first edge that samples it on the pins, as a word is
        # counted at the edge that takes it.
        if output is None or fec_ready:
            output = skid if skid is not None else popped
            skid = None
            if output is not None and output not in offer_edge:
                offer_edge[output] = cycle + 2
        elif popped is not None:
            skid = popped

        # collector FIFOs from the stations, stations from the rows
        for r in range(ROWS):
            if stations[r] is not None:
                collector[r].append(stations[r])
            stations[r] = counted_result[r]
            rows[r].hold = hold
        max_occupancy = max([max_occupancy] + [len(fifo) for fifo in collector])

        # dispatcher registers
        for r in range(ROWS):
            credits[r] += returned[r] - (pair_pop and dispatch_row == r)
            if not 0 <= credits[r] <= CREDITS:
                raise AssertionError("row %d holds %d credits" % (r, credits[r]))
        returned = counted_credit
        frame_slot = (frame_slot + (not hold)) % 4
        slot_lead = (frame_slot - row_next) % 4
        allowed = not hold_next and credits[row_next] > 0
        if slot_rule:
            allowed = allowed and slot_lead == 2
        dispatch_register = None
        if pair_pop:
            dispatch_register = (dispatch_row, len(dispatch_edge))
            dispatch_edge.append(cycle + 1)
        dispatch_row = row_next
        lanes = kept + 4 * take

        # payload buffer; the stream start comes with the slot dispatcher
        if slot_rule:
            started = started_next
            first = enable and arm
            payload_ready = started_next and not skid_next
        else:
            payload_ready = enable and not skid_next
        if main_free:
            main_valid = skid_valid or fire
        skid_valid = skid_next
        buffer_hold = hold
        hold = hold_next

        if len(transfer_edge) < len(dispatch_edge) and cycle - last_transfer > DEADLOCK_CYCLES:
            deadlock = True
            break

    # latencies of the pairs sent
    sent = sorted(transfer_edge)
    latency = {pair: transfer_edge[pair] - dispatch_edge[pair] for pair in sent}
    offered = {pair: offer_edge[pair] - complete[pair] for pair in sent}
    if pattern == "stall":
        before = [latency[pair] for pair in sent if transfer_edge[pair] <= stall[0]]
        boundary = last_stop + 1
        after = [latency[pair] for pair in sent if dispatch_edge[pair] > boundary]
        offered_after = [offered[pair] for pair in sent
                         if word_edge[(3 * pair + 2) // 4] > boundary]
    else:
        before = list(latency.values())
        after = before
        offered_after = list(offered.values())

    return {
        "max_occupancy": max_occupancy,
        "overflow": max_occupancy > depth,
        "deadlock": deadlock,
        "hold_cycles": hold_cycles,
        "hold_share": hold_cycles / cycles,
        "use_of_ready": transfers_watched / max(ready_cycles, 1),
        "worst_idle_ready": worst_idle_ready,
        "ready_rise": ready_rise,
        "before": before[-1:],
        "latency": after,
        "offered": offered_after,
    }


def spread(values):
    if not values:
        return "-"
    low, high = min(values), max(values)
    return "%d" % low if low == high else "%d-%d" % (low, high)


def check(name, results, failures):
    occupancy = max(r["max_occupancy"] for r in results)
    if any(r["overflow"] for r in results):
        failures.append("%s: collector FIFO held %d blocks" % (name, occupancy))
    if any(r["deadlock"] for r in results):
        failures.append("%s: no beat left for %d cycles with pairs in flight"
                        % (name, DEADLOCK_CYCLES))
    used = min(r["use_of_ready"] for r in results)
    if used < RATE_SHARE:
        failures.append("%s: %.1f%% of the fec_ready cycles used" % (name, 100 * used))
    if name in ("random", "sparse", "alternate"):
        return

    # fec_ready high, apart from one stall
    idle = max(r["worst_idle_ready"] for r in results)
    if idle:
        failures.append("%s: %d fec_ready cycles in a row without a beat" % (name, idle))
    if name == "always":
        if max(r["hold_share"] for r in results):
            failures.append("always: hold raised")
        latency = [value for r in results for value in r["latency"]]
        if len(set(latency)) > 1:
            failures.append("always: latency from dispatch %s" % spread(latency))
    else:
        for r in results:
            if set(r["latency"]) != set(r["before"]):
                failures.append("%s: latency from dispatch %s after the stall, %s before"
                                % (name, spread(r["latency"]), spread(r["before"])))
                break
    offered = [value for r in results for value in r["offered"]]
    if set(offered) != {PAIR_LATENCY}:
        failures.append("%s: offered %s cycles after complete" % (name, spread(offered)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", choices=sorted(RELEASES), default="1.3")
    parser.add_argument("--dispatch", choices=("slot", "credit"))
    parser.add_argument("--hold", choices=("stall", "fill"))
    parser.add_argument("--depth", type=int, default=4)
    parser.add_argument("--high", type=int, default=2)
    parser.add_argument("--low", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=CYCLES)
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--share", type=float, default=0.5)
    parser.add_argument("--longest-stall", type=int, default=LONGEST_STALL)
    args = parser.parse_args()

    dispatch_rule, hold_rule = RELEASES[args.release]
    dispatch_rule = args.dispatch or dispatch_rule
    hold_rule = args.hold or hold_rule
    if hold_rule == "stall":
        hold_text = "hold on an output stall"
    else:
        hold_text = "hold set at %d, cleared at %d" % (args.high, args.low)
    print("release %s: %s dispatch, %s, collector FIFO depth %d"
          % (args.release, dispatch_rule, hold_text, args.depth))
    print("start phases 0 to 3, %d cycles a run, random fec_ready high in %.0f%% of cycles"
          % (args.cycles, 100 * args.share))
    print()

    failures = []
    options = dict(depth=args.depth, high=args.high, low=args.low, share=args.share)

    # fec_ready patterns
    print("%-10s %5s %8s %9s %9s %7s %11s %11s %8s %8s"
          % ("fec_ready", "runs", "max occ", "overflow", "deadlock", "hold", "ready used",
             "idle ready", "latency", "offered"))
    for pattern in ("always", "random", "sparse", "alternate"):
        seeds = args.seeds if pattern == "random" else 1
        results = [run(dispatch_rule, hold_rule, pattern, phase, seed, args.cycles, **options)
                   for phase in range(4) for seed in range(1, seeds + 1)]
        latency = [value for r in results for value in r["latency"]]
        offered = [value for r in results for value in r["offered"]]
        print("%-10s %5d %8d %9s %9s %6.1f%% %10.1f%% %11d %8s %8s"
              % (pattern, len(results), max(r["max_occupancy"] for r in results),
                 yes(any(r["overflow"] for r in results)),
                 yes(any(r["deadlock"] for r in results)),
                 100 * max(r["hold_share"] for r in results),
                 100 * min(r["use_of_ready"] for r in results),
                 max(r["worst_idle_ready"] for r in results), spread(latency), spread(offered)))
        check(pattern, results, failures)
    print()

    # one stall of fec_ready, at each cycle of the frame and each start phase
    print("%-10s %5s %8s %9s %9s %7s %11s %11s %8s %8s %8s"
          % ("stall", "runs", "max occ", "overflow", "deadlock", "hold", "ready used",
             "idle ready", "before", "after", "offered"))
    for length in range(1, args.longest_stall + 1):
        results = [run(dispatch_rule, hold_rule, "stall", phase, 1, STALL_CYCLES,
                       stall=(STALL_START + offset, length), **options)
                   for phase in range(4) for offset in range(4)]
        before = [value for r in results for value in r["before"]]
        after = [value for r in results for value in r["latency"]]
        name = "stall %d" % length
        print("%-10s %5d %8d %9s %9s %7d %10.1f%% %11d %8s %8s %8s"
              % (name, len(results), max(r["max_occupancy"] for r in results),
                 yes(any(r["overflow"] for r in results)),
                 yes(any(r["deadlock"] for r in results)),
                 max(r["hold_cycles"] for r in results),
                 100 * min(r["use_of_ready"] for r in results),
                 max(r["worst_idle_ready"] for r in results), spread(before), spread(after),
                 spread([value for r in results for value in r["offered"]])))
        check(name, results, failures)
    print()

    for failure in failures:
        print("FAIL %s" % failure)
    print("result: %s" % ("bounds hold" if not failures else "%d bounds broken" % len(failures)))
    return 1 if failures else 0


def yes(flag):
    return "yes" if flag else "no"


if __name__ == "__main__":
    sys.exit(main())
