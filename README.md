# Bugaboo-ESS

Bugaboo-ESS is the transmit enumerative sphere shaper of a coherent transponder DSP. It
takes 48-bit indices from the framer and turns each one into a block of 32 amplitudes
over {1, 3, 5, 7} whose energy stays within a programmed bound, bit-exact to the
reference model so that the receive deshaper can invert it. It is built in ASAP7 at
900 MHz as eight mirrored copies of one hardened partition (`ess_partition`, 8 unranking
lanes and 8 table SRAMs each) around a spine (`ess_top`) that holds the payload input,
the gearbox, the dispatcher, the collector, the FEC output and the AHB-Lite slave. It
takes 96 payload bits and gives 64 amplitudes in every core cycle.

<img src="runs/ess_top_routed.png" width="150" alt="Routed top: eight partitions around the spine"> <img src="runs/ess_partition_routed.png" width="260" alt="Routed partition: two SRAM columns around the lane channel">

The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst), the budgets in [doc/budgets.rst](doc/budgets.rst),
the review of the plan in [doc/design_review.rst](doc/design_review.rst) and the notes for
chip integration in [doc/integration.rst](doc/integration.rst).

## Release 1.3

Release 1.3 fixes the stream start of releases 1.0 to 1.2 in the RTL of `ess_top` and
builds a new top layout from it. In those releases the latency and gaps of the stream
depended on the cycle in which ENABLE reached the core: at three start phases of four a
stream showed one 4-cycle gap on `fec_valid` and a latency of 140 − k cycles before it and
144 − k after it, where the interface specification promised 140 and no gap. Every
earlier release record measured phase 0 only, so its "140 cycles, no gap" held for a
quarter of starts (erratum in [doc/releases.rst](doc/releases.rst)). Release 1.3 gives
every pair exactly 140 cycles at all four start phases, after ENABLE is cleared and set
again, after a stall of the FEC encoder of any length, after CLEAR_BAD and after each
reset, with the same throughput.

Release 1.3 is commit `44b1332`. From a clean checkout of it, with `build/` empty, `make
signoff` rebuilt both levels from the RTL and passed every step, `signoff run --release`
gave **SIGNOFF PASS** on `ess_partition` and on `ess_top`, and `make handoff` followed, in
53 minutes (`runs/release-1.3.rst`). The partition's layout equals that of releases 1.1
and 1.2 byte for byte, and the top's equals the build of commit `837279b` signed off
with `--record`, from which the figures below come. CI passed on a clone of the same
commit (21 passed, 0 failed, 11.5 min). Later commits change only documents.

What changed since release 1.2 (commit `81c8423`):

* Specification (interface specification, sections "Stream start" and "Block format and
  FEC output"): the start rule, how long `payload_ready` stays low after ENABLE (up to
  three cycles more than in 1.2; edge 12 instead of 9 after a core reset), the rule for
  when a pair is complete and at which edge a beat counts as offered, 140 cycles in every
  case above, 140 to 143 cycles after gaps in `payload_valid`, and the hold on every stall
  of the FEC output.
* RTL of the top (plan, section "Stream start and frame slot"): the dispatcher follows the
  partitions' frame slot and dispatches each row only in its slot; the payload buffer
  starts a stream only in the cycle that lets its first pair leave at once, and again after
  ENABLE and after every hold; the collector's hold follows each stall of the output. The
  partition's RTL and layout are those of releases 1.1 and 1.2. The patches of release 1.2
  are folded in: ACCESS_ERROR and CLEAR_ERROR are part of the RTL.
* Testbench, written from the specification by an engineer who did not write the RTL:
  run `restart +phase=all` drives the workload and two restarts at each of the four start
  phases on purpose, and phases 1 to 3 fail on the release 1.2 RTL with 139/143, 138/142
  and 137/141 cycles while phase 0 passes (`runs/bench-phases.rst`); every run times each
  start to its edge, checks every steady pair at exactly 140 cycles and prints the phases
  its events reached; `backpressure` adds 14 stalls of 1 to 20 cycles and the beat rate at
  50 to 98% `fec_ready`; `ahb` kills the mutant of the AHB slave that survived releases
  1.1 and 1.2.
* `make frame-check` follows the dispatcher's frame slot against all eight partitions in
  every testbench run (`runs/frame-check.txt`), and the cycle model covers both releases'
  rules (`runs/hold-model-1.3.txt`).
* A new top layout by the flow of release 1.1 (spare islands, scan, clock tree, routing,
  fill), with every pin of the abstract of release 1.2 kept exactly (the flow places them
  from `reference/release-1.2`), the buffers on input ports kept through the repairs, and
  setup into the partitions repaired to 30 ps beyond the budget.
* The metal-fix targets of release 1.2 (`make fix-*`, `signoff/ess_top_fix.toml`, the
  patched CI step) left the head. Release 1.2 is rebuilt from its own commit:
  `git checkout 81c8423`, then `make signoff` and `make handoff` as its README says. Its
  records stay in `runs/`.

Figures that moved, top against the fixed top of release 1.2: setup +178.1 to +148.2 ps
and hold +7.6 to +3.3 ps at sign-off (the hold at FF, on a path into the partitions, after
the flow's new setup margin into them), 17,678 to 17,250 cells, the top's `clk_core`
chains from 1,437 to 1,438 flops to 1,440 each, the spine's keep of the `scan_in` budget
from 22 to 17 ps, and `payload_ready`'s rise after a core reset from edge 9 to edge 12.
Power (355.1 mW), IR drop (0.99%) and the partition are as in release 1.2.

Release 1.2 is commit `81c8423` (`runs/release-1.2.rst`), release 1.1 commit `6470778`
and release 1.0 commit `fd5db1c`; each builds from its own commit. No `signoff/pending`
list is needed, because nothing fails.

What is signed off:

* `ess_partition`: **SIGNOFF PASS**, with the frozen outline as a die-area goal, the
  revised budget set and the 60 ps clock-path limit, and its bench on the top's RTL of
  release 1.3.
* `ess_top`: **SIGNOFF PASS** (29 checks), with the levels check on that partition run.
* The project's own checks on both levels: flat timing of both levels in all eight
  places, port skew across the levels, the IR shares, the clock slew at every tree pin of
  both levels, the scan enable timing under the scan protocol, the floorplan and scan
  checks, the SLVT share, the scan shift of all 36 chains, the four-state reset check, the
  spare islands, the frame check, the top's abstract against its layout and its pins and
  the partition's against release 1.2's, and the top's SS and FF timing models against
  the routed top.

Hand-off views, built from a clean checkout by `make handoff` into `build/handoff/` (the
manifest is in the integration notes): for each level the GDS, the abstract LEF, a
Liberty model at SS, TT and FF, the routed netlist, the SPEF and the SDC of each mode,
with the scan enable constraints of the top; the frozen partition budget; and the flat
timing of every partition port in all eight places at SS and FF.

Open and weak points:

* With gaps in `payload_valid`, a pair that misses its row's dispatch slot waits for the
  next one: every pair is then offered 140 to 143 cycles after it is complete until the
  stream starts again (ENABLE or a stall of the output). A restart on such a miss would
  keep 140 but lower the rate with a framer that drops `payload_valid` often, so the
  design makes none. Releases 1.0 to 1.2 gave 137 to 160 cycles in the same case.
* `payload_ready` rises up to three cycles later after ENABLE than in release 1.2, and while
  the framer offers nothing it is high one cycle in four; a framer that only raises
  `payload_valid` when it sees `payload_ready` high would wait for it (integration notes,
  "Payload after ENABLE").
* Two mutants survive in the top's control set of the release draw (18 of 20 caught, bar
  14): `ess_table_bridge.sv:127`, the read word's load enable stuck at 1, and
  `ess_addr_crossbar.sv:19`, one crossbar enable stuck at 0. By our reading of the RTL,
  not by a proof, neither changes any output. Pin-level tests cannot reach them, and the
  testbench may not look inside the design.
* The spine keeps 17 ps of the revised `scan_in` budget in the functional mode,
  under the 30 ps that the revision rule aims at (22 ps in release 1.2, 0 ps in the first
  layout of 1.3 before the flow's setup margin into the partitions); the flat path itself
  meets with at least 198 ps of setup slack. The set was revised once and
  stays frozen.
* The testbench's restarts cover 1 and 2 pairs of the rotation left, since whole words
  never leave 3; the separate per-phase runs are folded into one run because the
  sign-off allows 12 bench runs.
* `scan_en` changes between shift and capture are timed only by the project's
  `make scan-enable-timing`, since both sign-off modes hold it constant.
* The top's timing model leaves out the shift mode and the asynchronous reset bounds; its
  SS and FF models are compared with the layout, its TT model is not.
* The top's synthesis and first placement read the partition's timing models of release
  1.0 (`flow/top/planning`); they must be renewed if the partition's ports change.
* The hand-off constraints source the sign-off command's SDC procedures for the mean
  clock arrival, so the chip's timer needs that file.
* Figures through the SRAMs, the power and the IR drop rest on the SRAM's typical-only
  view and are estimates.

## Targets and results

Figures from the partition of commit `5347e03` (releases 1.1 to 1.3, signed off again
with the RTL and testbench of release 1.3, `runs/ess_partition-signoff.txt`) and the top
of commit `837279b`, signed off with `signoff run --record` (`runs/ess_top-signoff.txt`,
`runs/signoff.csv`), unless a row says otherwise. Paths through the SRAMs rest on their
typical-only timing view (taken with a 10% derate), so those slacks, the power and the IR
drop are estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 57.6 G amplitudes/s | 57.606 amplitudes/ns; the worst of the four start phases the same (2,048 beats in 2,048 cycles at each), no gap, 140 cycles from completion to FEC for every pair | testbench runs `workload` and `restart +phase=all` |
| core clock, partition | 1.111 ns at SS with 5% OCV | setup +174.6 ps, hold +8.6 ps (worst of SS, TT, FF) | partition sign-off, `runs/ess_partition-signoff.txt` |
| core clock, top | 1.111 ns at SS with 5% OCV | setup +148.2 ps, hold +3.3 ps (worst of SS, TT, FF) | top sign-off, `runs/ess_top-signoff.txt` |
| partition ports, flat | 722 ps to the spine in every place | setup at least +198 ps (`scan_in`), hold at least +7 ps (`scan_in`), in all eight places | `make flat-timing` |
| clock slew | 60 ps on clock paths, every corner and mode | 49.8 ps partition, 44.9 ps top, at SS | `make clock-slew` |
| outline | 12,505 um2 partition, 126,787 um2 top | 103.842 x 120.42 um, 243.81 x 520.02 um | sign-off goals |
| pins | the abstracts of release 1.2 | 272 pins of the partition, 433 pins and 611 shapes of the top, as in release 1.2 | `make pins-compare` |
| SLVT share | at most 28% of cells | 0.7% partition, 2.3% top | final reports, `scripts/check_vt.py` |
| channels, aspect | at most 12 um, about 2:1 | 2.65 um; 2.13:1 | `scripts/check_floorplan.py` |
| static IR drop | 1.5% per level, 3% per rail | partition 0.60%, top 0.99%, sum 1.59% | both sign-offs, `make ir-share` |
| scan chains | at most 1,500 flops | partition 4 x 1,416 to 1,417; top 3 x 1,440 and 249 | chain lists of both flows |
| cells | about 222,000 and 64 SRAMs as placed | 189,170 as placed and routed over both levels (21,490 a partition, 17,250 the top), of them 1,923 spares; 168,354 at synthesis | final reports, sign-off's `all_levels_cells` |
| spare cells | about 1% of each level's cells, every register within 40 um of an island | partition 216 (1.02%), farthest register 33.3 um; top 195 (1.13%), 36.2 um, none used | `make spare-check` |
| power | SRAMs 2.5 mW each at full load | partition 43.2 mW, whole design 355.1 mW at the workload | both sign-offs |
| mutants, coverage | 26 of 30, 14 of 20; 90% | partition 30 of 30, 20 of 20; top 30 of 30, 18 of 20; 100% lines, 99.6% branches | both sign-offs |

The design has fewer cells than the 222,000 of the plan because the plan's estimate of a
partition was high: a partition synthesizes to 19,550 cells with `LANES` = 8, which is
the top of its range, and nothing was padded to meet the estimate (the plan's section
on area).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench (`ess_tb.sv`), the partition's unit bench, the frame-check wrapper, simulation models of the SRAM and clock-gate cells |
| `model/` | reference model, the generator of the test inputs, the cycle model of the dispatch slot and the hold |
| `tests/` | test inputs written by the project (`tests/cases/`, generated where they say so) and pytest checks |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, placement, scan, spare islands, clock tree, routing, stream and metal-only trial scripts of both levels; the top's planning views of the partition |
| `reference/` | the abstracts of release 1.2, whose pins both levels keep |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions (see `tools/README.rst`) |
| `scripts/` | the project's own checks: floorplan and scan, SLVT share, scan shift, four-state reset check, frame check, flat timing, clock slew, scan enable timing, abstract and timing model, spare islands, pin comparison |
| `signoff/` | sign-off configurations of both levels and the locked limits; `signoff/trial/` those of the metal-only trial |
| `runs/` | run records, layout pictures and excerpts of the sign-off reports |

## Building and testing

The test command, which CI runs on every landing, is

    bash .ci/run

It installs what it needs (pytest), runs the model's checks and the cycle model, the
testbench with mutants and coverage through the sign-off command, the frame check, the
partition's layout through placement with the flow's own checks and their fault cases,
the equivalence of the placed netlist with the RTL, the early sign-off of both levels on
their placed layouts, the project's floorplan, scan and four-state checks and the own
cases of the other checks. It ends with a line `N passed, N failed`.

Other targets:

| target | what it does |
|---|---|
| `make partition-views` | partition from RTL to GDS, with its abstract LEF and a timing model per corner |
| `make top-final` | top from RTL to its merged GDS, its pins as in release 1.2 |
| `make signoff` | release 1.3: both levels to GDS, `signoff run` on the partition and the top, flat timing and the own checks |
| `make handoff` | the hand-off views of release 1.3 in `build/handoff/`, with a manifest |
| `make frame-check` | every testbench run in a wrapper that follows the frame slot inside the top |
| `make top-handoff-views` | the top's abstract LEF and its SS, TT and FF timing models |
| `make flat-timing` | flat timing of both levels with extracted parasitics, every port in all eight places |
| `make clock-slew` | slew at every clock-tree pin of both levels at SS, TT and FF in both modes |
| `make scan-enable-timing` | `scan_en` timed flat across both levels under the scan protocol |
| `make spare-check` | the spare islands of both levels against their island lists |
| `make pins-compare` | both abstracts' pins against those of release 1.2 (`PINS_REFERENCE_DIR=DIR` for another build) |
| `make eco-trial-partition`, `make eco-trial-top` | one spare wired in on a copy of each final layout, in metal alone |
| `make spares-pictures` | both final layouts with their islands drawn |

Stages restart when the content of their inputs changes. `build/` is meant to be a link
to a scratch folder; nothing in it is committed.

## Tools

The project needs the `signoff` command (the sign-off of both levels; only SIGNOFF PASS
counts as signed off), the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, KLayout, Verilator and Python 3 with pytest, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
