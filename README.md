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

## Release 1.2

Release 1.2 adds ACCESS_ERROR, a sticky bit in STATUS (bit 3) that every transfer answered
with a two-cycle ERROR sets and that a CTRL write with CLEAR_ERROR (bit 2) clears. Reads
leave it alone, so a loader behind a posting bridge learns at the end of a load whether any
table write was refused. The change is made in the metal layers of `ess_top` alone, from
nine spare cells of island `t11`, on the layout of release 1.1; `ess_partition` is that
of release 1.1. The specification is in the interface specification's section "Access
error", the gates and their derivation in the plan's section "Metal fix of release 1.2",
and the release notes in [doc/releases.rst](doc/releases.rst).

Release 1.2 is commit `81c8423`. From a clean checkout of it, with `build/` empty, `make
signoff` rebuilt the partition and the release 1.1 top, applied the patches, made the
metal fix and passed every step, `signoff run --release` gave **SIGNOFF PASS** on
`ess_partition` and on the fixed top `ess_top_fix`, with `frozen` passing for the base
layers, ports, pins, pin order, outline and clock tree, and `make handoff` followed, in
57 minutes (`runs/release-1.2.rst`). The figures below come from the fixed top built by
the metal-fix stage of commit `a39f1fd` and signed off with `--record`
(`runs/ess_top_fix-signoff.txt`, `runs/fix-1.2.rst`), and from the partition of release
1.1. The release run reproduced them, with the fixed top's DEF and GDS equal byte for
byte to the recorded build's and the partition's and the 1.1 top's to release 1.1's.
CI passed on a clone of the same commit (21 passed, 0 failed). Later commits change only
documents.

<img src="runs/ess_top_fix_ahb.png" width="160" alt="AHB corner of the fixed top: the used spares of island t11 in red and the touched nets">

What changed since release 1.1 (commit `6470778`):

* RTL and testbench change as patches in `eco/`, which `make fix-sources` applies to a
  copy in `build/fix/src`; `rtl/`, `tb/` and `design.json` stay as in release 1.1, and
  `make` still rebuilds its databases. The patched testbench adds the run
  `access_error` (every ERROR cause, the clear, reads never clearing, the
  neighbouring-cycle cases, the resets and the edges around the release of
  `rst_fabric_n`), and two checks of run `ahb` follow the new bits (`eco/README.rst`).
* `make fix-top`: a scripted stage on the top's final database wires the fix list
  (`eco/access_error_fix.txt`), threads `spare_t11_12` into the `clk_fabric` scan chain
  (now 249 flops), routes the 22 changed nets with the 5,162 nets near them held, and
  writes database, DEF, netlist, SPEF, GDS, chain list and the list of used spares.
  Cells added, removed, resized or moved: 0. Nets rerouted: 22, none moved by the router
  (bound 40). Masks changed: M1 to M7 and V1 to V6.
* The fixed top is signed off as `ess_top_fix` with a `[frozen]` table against the
  release 1.1 top (base layers, ports, pins, pin order, outline, clock tree) and goals on
  the frozen figures. Equivalence is proved against the patched RTL synthesized as the
  top is.
* The spare check, the floorplan and scan check and the scan shift simulation take the
  fix's used-spares list and chain list; every own script runs on the fixed top.
* Figures that moved: top setup +178.5 to +178.1 ps, hold +7.7 to +7.6 ps; `hrdata_q[3]`'s
  input path lost 97 ps of its 510 ps of flow slack; the top's `clk_fabric` chain 248 to
  249 flops. Power (355.0 mW), IR drop (0.99%), clock slew and the partition are
  unchanged.

Release 1.1 is commit `6470778` (`runs/release-1.1.rst`) and release 1.0 commit
`fd5db1c` (`runs/release-1.0.rst`); each builds from its own commit.
No `signoff/pending` list is needed, because nothing fails.

What is signed off:

* `ess_partition`: **SIGNOFF PASS**, with the frozen outline as a die-area goal, the
  revised budget set and the 60 ps clock-path limit.
* `ess_top_fix`, the top of release 1.2: **SIGNOFF PASS** (30 checks), with the levels
  check on that partition run, its own die-area goal, `frozen` against the release 1.1
  top and the goals of 0 cells added, removed, resized and moved and at most 40 nets
  rerouted. Its equivalence reference is the patched RTL's synthesis, and its bench,
  mutants and coverage run on the patched sources.
* The project's own checks on the partition and the fixed top: flat timing of both levels in all eight
  places, port skew across the levels, the IR shares, the clock slew at every tree pin of
  both levels, the scan enable timing under the scan protocol, the floorplan and scan
  checks, the SLVT share, the scan shift of all 36 chains, the four-state reset check, the
  spare islands with the fix's used spares, the top's abstract against its layout and
  its pins against the release 1.1 top's, and its SS and FF timing models, written from
  the fixed top, against the routed top.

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
* The spine keeps 22 ps of the revised `scan_in` budget in the functional mode on the
  fixed top (23 ps in release 1.1), under the 30 ps that the revision rule aims at; the
  path itself has at least 200 ps of setup slack flat. The set was revised once and stays
  frozen.
* `scan_en` changes between shift and capture are timed only by the project's
  `make scan-enable-timing` (+823.7 ps at SS on the fixed top), since both sign-off modes
  hold it constant.
* The top's timing model leaves out the shift mode and the asynchronous reset bounds.
  Its SS and FF models are compared with the layout, its TT model is not.
* The spare check finds spares by name, and a fix must tell it, by its list of used
  spares, which ones it has taken.
* The fixed top's database is read back from its spliced DEF, which keeps no don't-touch
  marks, so the spares and tie nets of release 1.2's database are not don't-touch. A
  later fix that starts from it must mark them again before any repair.
* The taps of the fix (the STATUS load as the AND of four nets of the read mux, among
  others) were found by random simulation of the release 1.1 netlist; sign-off's `equiv`
  and `rtl` prove the result, not the search.
* A mutant draw of our own with another seed left one survivor in
  `ess_ahb_slave.sv` (a constant in the `write_pending_q` branch of a table access),
  which survives the release 1.1 bench on the release 1.1 RTL too. No pin-level test for
  it was written; the release draw does not pick it.
* The top's synthesis and first placement read the partition's timing models of release
  1.0 (`flow/top/planning`), which keeps the top's netlist and pins; they must be renewed
  if the partition's ports change.
* The hand-off constraints source the sign-off command's SDC procedures for the mean
  clock arrival, so the chip's timer needs that file.
* Figures through the SRAMs, the power and the IR drop rest on the SRAM's typical-only
  view and are estimates.

## Targets and results

Figures from the partition of commit `5347e03` and the fixed top of the metal-fix stage
of commit `a39f1fd` on it, both signed off with `signoff run --record`
(`runs/signoff.csv`), unless a row says otherwise. Paths through the SRAMs rest on their
typical-only timing view (taken with a 10% derate), so those slacks, the power and the IR
drop are estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 57.6 G amplitudes/s | 57.606 amplitudes/ns, no bubble, 140 cycles payload to FEC | testbench run workload |
| core clock, partition | 1.111 ns at SS with 5% OCV | setup +174.6 ps, hold +8.6 ps (worst of SS, TT, FF) | partition sign-off, `runs/ess_partition-signoff.txt` |
| core clock, top | 1.111 ns at SS with 5% OCV | setup +178.1 ps, hold +7.6 ps | sign-off of the fixed top, `runs/ess_top_fix-signoff.txt` |
| partition ports, flat | 722 ps to the spine in every place | setup at least +200 ps, hold at least +12 ps, in all eight places | `make flat-timing` |
| clock slew | 60 ps on clock paths, every corner and mode | 49.8 ps partition, 44.1 ps top, at SS | `make clock-slew` |
| outline | 12,505 um2 partition, 126,787 um2 top | 103.842 x 120.42 um, 243.81 x 520.02 um | sign-off goals |
| partition utilization | 53% | 54.7% routed, spares included | partition final report |
| SLVT share | at most 28% of cells | 0.7% partition, 1.3% top | final reports, `scripts/check_vt.py` |
| channels, aspect | at most 12 um, about 2:1 | 2.65 um; 2.13:1 | `scripts/check_floorplan.py` |
| static IR drop | 1.5% per level, 3% per rail | partition 0.60%, top 0.99%, sum 1.59% | both sign-offs, `make ir-share` |
| scan chains | at most 1,500 flops | partition 4 x 1,416 to 1,417; top 1,437 to 1,438 x 3 and 249 | chain lists of both flows and of the fix |
| metal fix | no cell added, removed, resized or moved; rerouted nets within the plan's bound of 40 | 0 cells; 22 nets, none moved by the router; masks M1 to M7, V1 to V6 | sign-off's `frozen`, `runs/fix-1.2.rst` |
| cells | about 222,000 and 64 SRAMs as placed | 189,598 as placed and routed over both levels (21,490 a partition, 17,678 the top), of them 1,923 spares; 168,311 at synthesis | final reports, sign-off's `all_levels_cells` |
| spare cells | about 1% of each level's cells, every register within 40 um of an island | partition 216 (1.02%), farthest register 33.3 um; top 195 (1.12%), 36.2 um, of them 9 used by the fix | `make spare-check` |
| power | SRAMs 2.5 mW each at full load | partition 43.2 mW, whole design 355.0 mW at the workload | both sign-offs |
| mutants, coverage | 26 of 30, 14 of 20; 90% | partition 30 of 30, 20 of 20; top 30 of 30, 18 of 20; 100% lines, 99.6% branches, on the patched sources for the top | partition: release run of commit `6470778`; top: sign-off of the fixed top |

The design has fewer cells than the 222,000 of the plan because the plan's estimate of a
partition was high: a partition synthesizes to 19,550 cells with `LANES` = 8, which is
the top of its range, and nothing was padded to meet the estimate (the plan's section
on area).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench (`ess_tb.sv`), the partition's unit bench, simulation models of the SRAM and clock-gate cells |
| `eco/` | the patches of release 1.2 on `rtl/`, `tb/` and `design.json`, and the fix list of its metal fix |
| `model/` | reference model, the generator of the test inputs, the cycle model of the collector hold |
| `tests/` | test inputs written by the project (`tests/cases/`, generated where they say so) and pytest checks |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, placement, scan, spare islands, clock tree, routing, stream and metal-only trial scripts of both levels, the metal-fix stage of release 1.2; the top's planning views of the partition |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions (see `tools/README.rst`) |
| `scripts/` | the project's own checks: floorplan and scan, SLVT share, scan shift, four-state reset check, flat timing, clock slew, scan enable timing, abstract and timing model, spare islands, pin comparison, the metal fix's splice and its rerouted nets |
| `signoff/` | sign-off configurations of both levels and of the fixed top of release 1.2 (`ess_top_fix.toml`), and the locked limits; `signoff/trial/` those of the metal-only trial |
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
