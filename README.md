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

## Release 1.1

Release 1.1 is commit `6470778`. It adds islands of spare cells to both levels, so that a
fix found after the base layers are made can be wired in the metal layers alone. From a
clean checkout of it, with `build/` empty, `make signoff` rebuilt both levels to GDS and
passed every step, `signoff run --release` gave **SIGNOFF PASS** at both levels, and
`make handoff` followed, in 53 minutes (`runs/release-1.1.rst`). Its layout is that of
commit `5347e03`, which both levels signed off with `--record` (`runs/spares-1.1.rst`),
and the figures below come from that layout. The release run reproduced them, and its
GDS files of both levels equal those of the project's own build byte for byte. CI passed
on a clone of the same commit (20 passed, 0 failed). Later commits change only documents
and add the script and make target of the island pictures.
No `signoff/pending` list is needed, because nothing fails.

<img src="runs/ess_top_spares.png" width="120" alt="Top with its 13 spare islands along the spine"> <img src="runs/ess_partition_spares.png" width="220" alt="Partition with its 9 spare islands">

What changed since release 1.0 (commit `fd5db1c`):

* Spare islands: 9 in a partition (24 cells each, 216 in all, 1.0% of its cells) and 13
  at the top (15 each, 195, 1.1%), with gates, inverters and buffers, scan flops on
  their domain's clock tree and tie cells, every register within 40 um of an island (the
  plan's section "Spare cells"). A layout stage of their own builds them after global
  placement. The RTL, the synthesized netlists, the outline, the pins, the scan chains
  and the budget set are those of release 1.0, and `make pins-compare` shows the
  abstracts' pins unchanged against a build of commit `fd5db1c`.
* A new own check, `make spare-check`, holds both levels' islands to the plan, on the
  partition after its clock tree too. `make signoff` runs it.
* A metal-only trial (`make eco-trial-partition`, `make eco-trial-top`) wires one
  spare buffer into each level and passes sign-off's frozen, routing, lvs, drc and slack
  checks with the base layers, pins and outline frozen (`runs/eco-trial.rst`). It is not
  part of the release.
* `make top-model-compare` also holds the top's FF timing model to the routed top timed
  flat at FF, within 2 ps at every interface pin (largest difference 0.45 ps).
* Figures that moved: partition setup +180.8 to +174.6 ps, top hold +4.9 to +7.7 ps
  (175 more hold buffers at the top), top cells 17,217 to 17,678 with the spares, the
  top's `clk_core` insertion delay about 40 ps longer with a deeper trunk. The causes are
  in `runs/spares-1.1.rst`.

Release 1.0 is commit `fd5db1c`, built and signed off from a clean checkout of its own
(`runs/release-1.0.rst`). Nothing in release 1.1 changes what that commit builds.

What is signed off:

* `ess_partition`: **SIGNOFF PASS**, with the frozen outline as a die-area goal, the
  revised budget set and the 60 ps clock-path limit.
* `ess_top`: **SIGNOFF PASS**, with the levels check on that partition run and its own
  die-area goal.
* The project's own checks on the same layouts: flat timing of both levels in all eight
  places, port skew across the levels, the IR shares, the clock slew at every tree pin of
  both levels, the scan enable timing under the scan protocol, the floorplan and scan
  checks, the SLVT share, the scan shift of all 36 chains, the four-state reset check, the
  spare islands, the top's abstract against its layout and its SS and FF timing models
  against the routed top.

Hand-off views, built from a clean checkout by `make handoff` into `build/handoff/` (the
manifest is in the integration notes): for each level the GDS, the abstract LEF, a
Liberty model at SS, TT and FF, the routed netlist, the SPEF and the SDC of each mode,
with the scan enable constraints of the top; the frozen partition budget; and the flat
timing of every partition port in all eight places at SS and FF.

Open and weak points:

* Two mutants survive in the top's control set (18 of 20 caught, bar 14):
  `ess_table_bridge.sv:127`, the read word's load enable stuck at 1, and
  `ess_addr_crossbar.sv:19`, one crossbar enable stuck at 0. By our reading of the RTL,
  not by a proof, neither changes any output: the first adds loads of the held read word
  that are always overwritten before the fabric samples it, and the second forces a term
  that is always 0 when its condition holds, since the frame register is one-hot. Applied
  by hand, both pass every testbench run. The sign-off command neither proves nor sets
  them aside on the whole top, so both stay listed as survivors. Pin-level tests cannot
  reach them, and the testbench may not look inside the design.
* The spine keeps 23 ps of the revised `scan_in` budget in the functional mode, under the
  30 ps that the revision rule aims at; the path itself has at least 204 ps of setup
  slack flat. The set was revised once and stays frozen.
* `scan_en` changes between shift and capture are timed only by the project's
  `make scan-enable-timing` (+824.0 ps at SS on the layout of commit `5347e03`), since
  both sign-off modes hold it constant.
* The top's timing model leaves out the shift mode and the asynchronous reset bounds.
  Its SS and FF models are compared with the layout, its TT model is not.
* No spare flop has been threaded into a scan chain by a run; the threading is
  described in the integration notes. The spare check finds spares by name, so a fix
  must tell it which spares it has taken.
* The top's synthesis and first placement read the partition's timing models of release
  1.0 (`flow/top/planning`), which keeps the top's netlist and pins; they must be renewed
  if the partition's ports change.
* The hand-off constraints source the sign-off command's SDC procedures for the mean
  clock arrival, so the chip's timer needs that file.
* Figures through the SRAMs, the power and the IR drop rest on the SRAM's typical-only
  view and are estimates.

## Targets and results

Figures from the layout of commit `5347e03`, signed off with `signoff run --record`
(`runs/signoff.csv`), unless a row says otherwise. Paths through the SRAMs rest on their
typical-only timing view (taken with a 10% derate), so those slacks, the power and the IR
drop are estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 57.6 G amplitudes/s | 57.606 amplitudes/ns, no bubble, 140 cycles payload to FEC | testbench run workload |
| core clock, partition | 1.111 ns at SS with 5% OCV | setup +174.6 ps, hold +8.6 ps (worst of SS, TT, FF) | partition sign-off, `runs/ess_partition-signoff.txt` |
| core clock, top | 1.111 ns at SS with 5% OCV | setup +178.5 ps, hold +7.7 ps | top sign-off, `runs/ess_top-signoff.txt` |
| partition ports, flat | 722 ps to the spine in every place | setup at least +200 ps, hold at least +12 ps, in all eight places | `make flat-timing` |
| clock slew | 60 ps on clock paths, every corner and mode | 49.8 ps partition, 44.1 ps top, at SS | `make clock-slew` |
| outline | 12,505 um2 partition, 126,787 um2 top | 103.842 x 120.42 um, 243.81 x 520.02 um | sign-off goals |
| partition utilization | 53% | 54.7% routed, spares included | partition final report |
| SLVT share | at most 28% of cells | 0.7% partition, 1.3% top | final reports, `scripts/check_vt.py` |
| channels, aspect | at most 12 um, about 2:1 | 2.65 um; 2.13:1 | `scripts/check_floorplan.py` |
| static IR drop | 1.5% per level, 3% per rail | partition 0.60%, top 0.99%, sum 1.59% | both sign-offs, `make ir-share` |
| scan chains | at most 1,500 flops | partition 4 x 1,416 to 1,417; top 1,437 to 1,438 x 3 and 248 | chain lists of both flows |
| cells | about 222,000 and 64 SRAMs as placed | 189,598 as placed and routed over both levels (21,490 a partition, 17,678 the top), of them 1,923 spares; 168,311 at synthesis | final reports, sign-off's `all_levels_cells` |
| spare cells | about 1% of each level's cells, every register within 40 um of an island | partition 216 (1.02%), farthest register 33.3 um; top 195 (1.12%), 36.2 um | `make spare-check` |
| power | SRAMs 2.5 mW each at full load | partition 43.2 mW, whole design 355.0 mW at the workload | both sign-offs |
| mutants, coverage | 26 of 30, 14 of 20; 90% | partition 30 of 30, 20 of 20; top 30 of 30, 18 of 20; 100% lines, 99.6% branches | release run of commit `6470778` |

The design has fewer cells than the 222,000 of the plan because the plan's estimate of a
partition was high: a partition synthesizes to 19,550 cells with `LANES` = 8, which is
the top of its range, and nothing was padded to meet the estimate (the plan's section
on area).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench (`ess_tb.sv`), the partition's unit bench, simulation models of the SRAM and clock-gate cells |
| `model/` | reference model, the generator of the test inputs, the cycle model of the collector hold |
| `tests/` | test inputs written by the project (`tests/cases/`, generated where they say so) and pytest checks |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, placement, scan, spare islands, clock tree, routing, stream and metal-only trial scripts of both levels; the top's planning views of the partition |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions (see `tools/README.rst`) |
| `scripts/` | the project's own checks: floorplan and scan, SLVT share, scan shift, four-state reset check, flat timing, clock slew, scan enable timing, abstract and timing model, spare islands, pin comparison |
| `signoff/` | sign-off configurations of both levels and the locked limits; `signoff/trial/` those of the metal-only trial |
| `runs/` | run records, layout pictures and excerpts of the sign-off reports |

## Building and testing

The test command, which CI runs on every landing, is

    bash .ci/run

It installs what it needs (pytest, patch), runs the model's checks, the testbench with
mutants and coverage through the sign-off command, the patched testbench of release 1.2
on the patched RTL with coverage, the partition's layout through placement with
the flow's own checks and their fault cases, the equivalence of the placed netlist with
the RTL, the early sign-off of both levels on their placed layouts, the project's
floorplan, scan and four-state checks and the own cases of the other checks. It ends
with a line `N passed, N failed`.

Other targets:

| target | what it does |
|---|---|
| `make partition-views` | partition from RTL to GDS, with its abstract LEF and a timing model per corner |
| `make top-final` | top from RTL to its merged GDS |
| `make signoff` | release 1.2: both levels to GDS, the metal fix of the top, `signoff run` on the partition and the fixed top, flat timing and the own checks |
| `make handoff` | the hand-off views of release 1.2 in `build/handoff/`, with a manifest |
| `make fix-sources`, `make fix-synth` | the patches of `eco/` on a copy of the sources, and the patched RTL synthesized as the reference for equivalence |
| `make fix-top` | the metal fix of release 1.2 on the routed top of release 1.1, with its chain list, used spares, rerouted nets and changed masks |
| `make fix-picture` | the fixed top's AHB corner with the used spares and the touched nets |
| `make top-handoff-views` | the top's abstract LEF and its SS, TT and FF timing models |
| `make flat-timing` | flat timing of both levels with extracted parasitics, every port in all eight places |
| `make clock-slew` | slew at every clock-tree pin of both levels at SS, TT and FF in both modes |
| `make scan-enable-timing` | `scan_en` timed flat across both levels under the scan protocol |
| `make spare-check` | the spare islands of both levels against their island lists |
| `make pins-compare PINS_REFERENCE_DIR=DIR` | both abstracts' pins against those of another build |
| `make eco-trial-partition`, `make eco-trial-top` | one spare wired in on a copy of each final layout, in metal alone |
| `make spares-pictures` | both final layouts with their islands drawn |

Stages restart when the content of their inputs changes. `build/` is meant to be a link
to a scratch folder; nothing in it is committed.

## Tools

The project needs the `signoff` command (the sign-off of both levels; only SIGNOFF PASS
counts as signed off), the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, KLayout, Verilator and Python 3 with pytest, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
