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

## Targets and results

Figures from the runs named in the last column; commit `34e9c86` unless a row says
otherwise. Paths through the SRAMs rest on their typical-only timing view (taken with a
10% derate), so those slacks, the power and the IR drop are estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 57.6 G amplitudes/s | 57.606 amplitudes/ns, no bubble, 140 cycles payload to FEC | testbench run workload |
| core clock, partition | 1.111 ns at SS with 5% OCV | setup +175.6 ps, hold +6.6 ps (worst of SS, TT, FF) | partition sign-off, `runs/ess_partition-signoff.txt` |
| core clock, top | 1.111 ns at SS with 5% OCV | setup +143.6 ps, hold +10.9 ps | top sign-off, `runs/ess_top-signoff.txt` |
| partition ports, flat | 722 ps to the spine in every place | worst dispatch setup slack +319 ps, hold +0.8 ps (scan_in) | `make flat-timing`, `doc/budgets.rst` |
| partition utilization | 53% | 54.4% (53.6% placed) | partition sign-off |
| SLVT share | at most 28% of cells | 0.4% partition, 0.3% top | `scripts/check_vt.py` |
| channels, aspect | at most 12 um, about 2:1 | 2.65 um; 243.81 x 520.02 um | `scripts/check_floorplan.py` |
| static IR drop | 1.5% per level | partition 0.60%; top 0.99%, sum 1.59% of the 3% per rail | both sign-offs, `make ir-share` |
| scan chains | at most 1,500 flops | partition 4 x 1,417; top 1,438 x 3 and 248 | chain lists of both flows |
| cells | about 26,000 per partition, 14,000 at the top | partition 19,550 synthesized, 21,298 routed; top 11,957 synthesized, 19,730 routed; 168,311 over both levels | synthesis and layout reports |
| power | SRAMs 2.5 mW each at full load | partition 43.1 mW, whole design 353.6 mW at the workload | both sign-offs |
| mutants, coverage | 26 of 30, 14 of 20; 90% | 29 of 30, 19 of 20; 100% lines, 99.6% branches | CI |

## What is closed and what is open

* `ess_partition`: **SIGNOFF PASS**, 28 checks, on the revised budget set and the frozen
  outline (`runs/ess_partition-signoff.txt`, layout of commit f40e2b9).
* `ess_top`: **SIGNOFF PASS**, 29 checks, with the levels check on that partition run
  (`runs/ess_top-signoff.txt`, layout of commit cad0328).
* The project's own scripts pass on those layouts: flat timing of both levels in all
  eight places, the port skew across the levels (at most 7.4 ps against the 30 ps allowance),
  the IR shares, the floorplan and scan checks, the SLVT share, the scan shift of all 36
  chains of the routed top and the four-state reset check.
* The RTL is frozen at commit 28a3dfc (the plan's section on RTL freeze), and the budget
  set was revised once from flat timing (`doc/budgets.rst`).
* `make signoff` from a clean checkout of commit 34e9c86 rebuilt both levels to GDS and
  gave SIGNOFF PASS at both levels, with every own script passing, in 24 minutes
  (`runs/release-signoff.txt`). The design is signed off.
* Open and weak points: two mutants survive, though the mutant bars are
  met: the table bridge's read-back enable stuck at 1 (`ess_table_bridge.sv:127`), for
  which no pin-level effect has been found, and one address-crossbar enable
  (`ess_addr_crossbar.sv:19`). Both stand as listed survivors awaiting a better test. The SDC sets no
  slew limit on clock paths, so no own clock-slew script is needed; sign-off holds the
  tree to the kit's 60 ps. Figures through the SRAMs are estimates on their typical-only
  view. After the budget revision the flat `scan_out` path keeps 18 ps on the spine side,
  under the 30 ps that the revision rule aims at, and the set was not revised a second
  time.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench (`ess_tb.sv`), the partition's unit bench, simulation models of the SRAM and clock-gate cells |
| `model/` | reference model, the generator of the test inputs, the cycle model of the collector hold |
| `tests/` | test inputs written by the project (`tests/cases/`, generated where they say so) and pytest checks |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, placement, scan, clock tree, routing and stream scripts of both levels |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions (see `tools/README.rst`) |
| `scripts/` | the project's own checks: floorplan and scan, SLVT share, scan shift, four-state reset check, flat timing |
| `signoff/` | sign-off configurations of both levels and the locked limits |
| `runs/` | run records, layout pictures and excerpts of the sign-off reports |

## Building and testing

The test command, which CI runs on every landing, is

    bash .ci/run

It installs what it needs (pytest), runs the model's checks, the testbench with mutants
and coverage through the sign-off command, the partition's layout through placement with
the flow's own checks and their fault cases, the equivalence of the placed netlist with
the RTL, the early sign-off of both levels on their placed layouts and the project's
floorplan, scan and four-state checks. It ends with a line `N passed, N failed`.

Other targets:

| target | what it does |
|---|---|
| `make partition-views` | partition from RTL to GDS, with its abstract LEF and a timing model per corner |
| `make top-final` | top from RTL to its merged GDS |
| `make signoff` | both levels to GDS, `signoff run` on each, flat timing and the own checks |
| `make handoff` | the hand-off views of both levels in `build/handoff/` |
| `make flat-timing` | flat timing of both levels with extracted parasitics, every port in all eight places |

Stages restart when the content of their inputs changes. `build/` is meant to be a link
to a scratch folder; nothing in it is committed.

## Tools

The project needs the `signoff` command (the sign-off of both levels; only SIGNOFF PASS
counts as signed off), the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, KLayout, Verilator and Python 3 with pytest, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
