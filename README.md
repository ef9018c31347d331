# Bugaboo-ESS

Bugaboo-ESS is the transmit enumerative sphere shaper of a coherent transponder DSP. It
takes 48-bit indices from the framer and turns each one into a block of 32 amplitudes
over {1, 3, 5, 7} whose energy stays within a programmed bound, bit-exact to the
reference model so that the receive deshaper can invert it. It is built in ASAP7 from one
RTL, in two speed grades (900 MHz and 1.2 GHz) of a tall outline and, at 900 MHz, in a
square outline, as eight mirrored copies of one hardened partition (`ess_partition`, 8
unranking lanes and 8 table SRAMs each) around a spine (`ess_top`) that holds the payload input,
the gearbox, the dispatcher, the collector, the FEC output and the AHB-Lite slave. It
takes 96 payload bits and gives 64 amplitudes in every core cycle.

<img src="runs/ess_top_routed.png" width="150" alt="Routed top at 900 MHz: eight partitions around the spine"> <img src="runs/ess_partition_routed.png" width="260" alt="Routed partition at 900 MHz: two SRAM columns around the lane channel"> <img src="runs/ess_top_1200_routed.png" width="150" alt="Routed top of the 1200 grade"> <img src="runs/ess_partition_1200_routed.png" width="260" alt="Routed partition of the 1200 grade"> <img src="runs/ess_top_square_routed.png" width="300" alt="Routed top in the square outline"> <img src="runs/ess_partition_square_routed.png" width="300" alt="Routed partition in the square outline: two rows of four SRAMs about the band">

The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst), the budgets in [doc/budgets.rst](doc/budgets.rst),
the review of the plan in [doc/design_review.rst](doc/design_review.rst) and the notes for
chip integration in [doc/integration.rst](doc/integration.rst).

## Release 1.8

Release 1.8 mends the AHB-Lite slave at the fabric reset and lays out the three tops again
from that RTL. The slave read the fabric reset straight from its synchronizer, whose output
falls with `rst_fabric_n` at any point of a `clk_fabric` cycle, so at an edge near the fall
its state machine and its operand loads could take the reset at different edges: a table
read cut so could send the previous table write's word to a new address in all eight
partitions. The slave now registers the synchronizer's output once more, and every slave
register reads that register. TABLE_DATA_HI is loaded at the edge that ends a table read,
by the rule of register writes. The interface specification and the integration notes also
state the clock-ratio limit (`clk_core` at no less than 0.8 times `clk_fabric`) and settle
five open points. The design review's rows R92 to R96 give each finding with its test or
run.

Release 1.8 is commit `56045fa`. From a clean checkout of it, with `build/` empty, `make
signoff` built the three builds from the RTL side by side and signed off every level with
`signoff run --release`: **SIGNOFF PASS** on all six configurations (`ess_partition`,
`ess_top`, `ess_partition_1200`, `ess_top_1200`, `ess_partition_square`,
`ess_top_square`), and every own check passed in all three builds. `make handoff` then
wrote `grade-900`, `grade-1200` and `square-900` with every comparison held and a new
user's sessions passing on each. The run took 116 minutes (`runs/release-1.8.rst`), and its
layouts equal those recorded in the working folder byte for byte. CI passed on a clone of
56045fa with an empty HOME (33 passed, 0 failed). Later commits change only documents and
records.

What changed since release 1.7.1 (commits `83b1890` to `56045fa`):

* The fabric reset (R92): every slave register takes an assertion at one `clk_fabric`
  edge. The slave is in reset from edge *A* + 1, *A* being the first edge after
  `rst_fabric_n` falls, and out of it from edge *L* + 4, one edge later than before on both
  sides. An access whose data phase ends at edge *A* counts and a later one is dropped, a
  transfer sampled at the first edge after the release waits 3 cycles, and the minimum
  reset length is unchanged (interface specification, section "Fabric reset"). RTL
  simulation gives every register the reset at one edge, so the fault is held by a check
  of the RTL's structure: `make reset-structure` fails if any register other than the
  listed reset registers reads an asynchronously asserted reset. On the RTL of release
  1.7.1 it names 19 slave registers.
* TABLE_DATA_HI (R93): a table read cut by the fabric reset before its ending edge leaves
  it unchanged. The testbench's `reset_fabric` run sweeps the reset over every cycle of a
  table read's data phase and checks TABLE_DATA_HI against the rule; on the slave with the
  reset register but the old load it fails (cut in the cycle before the last).
* The excepted endpoints of each top fall from 1,224 to 748, since the slave's registers
  are now timed from its reset register rather than under the reset pin's one-period bound.
* The square top's clock trims (`flow/top/clock_trims.txt`) are revised for its new tree:
  three leaves as BUFx8 and, new, the parent buffer of the leaves of partitions 0 to 3 as
  BUFx5. Without the revision its flat port skew read up to 35.6 ps against 30 ps.
* The documents (R94 to R96): `clk_core` must run at no less than 0.8 times the frequency of
  `clk_fabric`, since the guard after a CTRL write is counted in `clk_fabric` cycles
  (at 213 MHz against 450 MHz a table write after ENABLE changed the root word under a
  running stream); either clock may stop outside a reset; TABLE_READY takes CORE_IN_RESET
  as a STATUS read does; and five points that a reader had to guess are stated.

Sign-off of release 1.8, worst of SS, TT and FF (power and IR drop are estimates, since the
SRAM's view is typical only; a top's power holds its eight partitions at their own run's
power; `runs/signoff.csv` and the release run's reports). The partitions' figures equal
release 1.7.1's:

| configuration | setup | hold | power | IR drop, worst rail |
|---|---|---|---|---|
| `ess_partition` | +174.6 ps | +8.6 ps | 23.24 mW | 0.471% |
| `ess_top` | +171.3 ps | +2.0 ps | 195.05 mW | 0.534% |
| `ess_partition_1200` | +31.5 ps | +8.7 ps | 30.33 mW | 0.399% |
| `ess_top_1200` | +44.8 ps | +3.7 ps | 254.76 mW | 0.697% |
| `ess_partition_square` | +168.4 ps | +6.8 ps | 23.27 mW | 0.309% |
| `ess_top_square` | +170.4 ps | +9.7 ps | 194.96 mW | 0.203% |

Own checks of the release run, per build (tall 900 MHz / tall 1.2 GHz / square):

| check | 900 | 1200 | square |
|---|---|---|---|
| flat timing, the top's own ports: least setup / hold (func) | +197 / +6 ps | +59 / +11 ps | +170 / +14 ps |
| flat timing, partition ports in all eight places: least setup / hold | +171 / +2 ps | +53 / +4 ps | +194 / +22 ps |
| port skew, worst place (allowance 30 ps) | 27.3 ps | 20.6 ps | 29.0 ps |
| top model against flat timing, SS / FF | +0.83 / -0.34 ps | +0.94 / -0.15 ps | -0.56 / +0.52 ps |
| `scan_en` under the two-cycle protocol, setup | +718.3 ps | +392.8 ps | +857.7 ps |
| reset structure (RTL) | 9 listed registers, none unlisted | the same | the same |

The folder against sign-off's own report, per level and corner, worst of the func and shift
modes: the folder's worst slack minus sign-off's, setup / hold, in ps (`make handoff` of the
release run, `checks/signoff/`; every SPEF equals sign-off's apart from its date; nothing
is listed):

| level, corner | grade-900 | grade-1200 | square-900 |
|---|---|---|---|
| partition, SS | +0.71 / +0.71 | -0.49 / +0.00 | +0.28 / +0.00 |
| partition, TT | -0.90 / -0.91 | -0.28 / +0.00 | +0.00 / +0.00 |
| partition, FF | +0.00 / +0.00 | +0.16 / +0.00 | +0.00 / +0.00 |
| top, SS, TT and FF | +0.00 / +0.00 | +0.00 / +0.00 | +0.00 / +0.00 |

The models, largest difference over every case and the three conditions (no input slew;
the constraints' driver; the driver and 30 fF), model minus layout, SS / TT / FF (ps); the
stand-alone constraints equal the checkout's (0.00 ps) in all 54 comparisons:

| model | grade-900 | grade-1200 | square-900 |
|---|---|---|---|
| `ess_partition` | +0.88 / +0.61 / +0.45 | +0.77 / +0.51 / +0.42 | +1.39 / -1.18 / -1.03 |
| `ess_top` | +1.98 / +1.94 / +1.99 | +1.81 / +1.88 / +1.96 | +1.27 / +1.21 / +1.11 |
| `ess_top`, listed `scan_in` figures under the driver, largest | -7.96 setup | -6.72 setup | -7.66 setup |

Open and weak points:

* The tall tops keep little hold margin: +2.0 ps at 900 MHz and +3.7 ps at 1.2 GHz, at FF,
  from partition 3's `result` port into a spine station register (release 1.7.1: +6.0 and
  +8.3 ps). Flat, the tall 900 MHz top's payload ports keep +6 ps of hold.
* The square top's worst port skew is 29.0 ps (partition 4, SS) against the allowance of
  30 ps. Its clock trims are a fixed list for its present tree: a rebuilt square top must be
  measured again (`make port-skew`) and the list revised, since the flow applies it as
  written.
* The fabric reset's hazard is held by the structure check, not by simulation: no test
  delivers the reset to the slave's registers at different edges. Edge *A* is the first
  edge after the fall except within the reset register's setup window, where it may be the
  next. A dropped access can still show `hreadyout` 1 and `hresp` 0 at edge *A* + 1; the
  master, reset by the same pin, does not take it.
* The 0.8 clock ratio is a stated limit, not one the block checks.
* Flat timing takes the top's reference registers from a session of the top alone in the
  layout tool, whose pick can differ from sign-off's own session's by 1.2 to 1.4 ps of clock
  arrival (seen at the tall and square tops of release 1.7.1 at SS), so the flat figures of
  the top's own ports can differ from sign-off's by about that much.
* Flat timing of the tall top at 900 MHz leaves the spine -8 ps of the `scan_in` budget in
  force (725 ps; the rule would give 765 ps), the square top 21 ps and the 1.2 GHz top
  19 ps, under the rule's 30 ps; every port still meets flat, since the partition's side
  keeps 174 to 179 ps at 900 MHz and 34 ps at 1.2 GHz. The set was not revised.
* The top models' `scan_in` pins are listed misses under the constraints' driver: each pin
  runs up to about 100 um of wire to its first cell at the die's edge, which a Liberty
  pin's one lumped capacitance does not hold, so the model's input is slower than the
  layout's (largest -7.96 ps of setup at the tall top's `scan_in[22]`, -7.66 ps at the
  square top's `scan_in[19]`, -6.72 ps at the 1.2 GHz top's `scan_in[13]`, all held to
  16 ps). The tall top's largest unlisted figures lie at the edge of the 2 ps bound (+1.99
  ps at `scan_in[14]`, hold, FF, under the driver), the 1.2 GHz top's at +1.96 ps.
* The tall partition's folder reads TT 0.91 ps off sign-off (hold, both modes), the nearest
  to the 1 ps bound; its cause was not examined, and the partition's files count from the
  checkout's own pick of reference register. The scan_enable case is not compared, since
  sign-off times none. The stand-alone files were read back only by OpenSTA.
* The flow's own repair stages still time the routed wires on the layout tool's extraction,
  which counts every via as a short, so the flow's last slack differs from sign-off's by a
  few ps; everything handed off rests on the extraction with via resistances.
* The 1200 grade's partition keeps +31.5 ps of setup and 31 ps of its dispatch share in flat
  timing (the budget rule aims at 30 ps), while the flat path meets by far; the 2:1 clock
  ratio of the testbench's phase runs is simulated only at 900 MHz.
* The scan description's capture settings are not simulated, and both clocks shift together
  in the shift test.
* The read-latency proof rests on four assumptions about the dispatcher, gearbox, payload and
  FEC buffers and AHB slave; resets under 36 cycles, the fabric reset and read after write
  are not covered. Sign-off's mutant check keeps the same two control survivors at the top
  as in every release, numbered 95 (the bridge's `read_back`) and 99 (the crossbar of
  partition 4) since the slave's edits; in the release run 99 was proved equivalent and 95
  survived on each top. `make mutant-equiv` on release 1.8's RTL holds four of its five
  checks as listed; the bridge mutant's check on the table path, equivalent in every
  earlier release, now fails. Its proof found a trace from power-up: in the first
  `clk_fabric` edge, before the slave's reset register has taken the reset, the slave loads
  TABLE_DATA_HI from the read word, which the mutant has loaded while the bridge powered up
  busy, and a TABLE_DATA_HI read before any table read then differs. TABLE_DATA_HI is
  undefined until a table read ends, so both designs meet the specification there, but the
  check compares the value; its rules were not revised (`runs/mutants-h3.rst`).
* Both spines are nearly full at their busiest cuts (`runs/spine-cut.txt`, release 1.5's
  placed tops); a derivative that adds spine ports must count them.
* With gaps in `payload_valid`, pairs are offered 140 to 143 cycles after they are complete
  until the stream starts again; `payload_ready` rises up to three cycles later after ENABLE
  than in release 1.2.
* `scan_en` changes are timed by `make scan-enable-timing` and the hand-off's scan_enable
  case, not by the sign-off command, whose modes hold it constant.
* The top's synthesis at 1.2 GHz still reads the partition's 900 MHz planning views.
* Figures through the SRAMs, the power and the IR drop rest on the SRAM's typical-only view
  and are estimates.

## Release 1.7.1

Release 1.7.1 is commit `d13b405` (`runs/release-1.7.1.rst`). It closed the three misses
of release 1.7's run: flat timing counts the top's own ports from the reference registers
that the top alone picks, the top model check reads an output's table as a timer does, the
square top's clock tree is trimmed after routing, and each folder's top constraints count
from sign-off's own reference registers (review rows R88 to R91). All six configurations
gave SIGNOFF PASS with `--release`, every own check passed, and `make handoff` wrote the
three folders with every comparison held; its figures and open points are in the run
record. Commit 75ff9f1 added sign-off's TT corner to the hand-off's comparison with
sign-off.

## Release 1.7

Release 1.7 makes the hand-off's power and timing those of sign-off. Each SRAM's power is
now counted once, from its Liberty; the parasitics that the views, the stand-alone files,
the models and flat timing are made on are sign-off's own extraction; and `make handoff`
holds every folder to sign-off's worst paths within 1 ps per level, mode and corner. The
review of release 1.6 (findings W1 to W4, review rows R81 to R84) and what building 1.7
found (R85 to R87) are in the design review.

Release 1.7 is commit `511547a` for its layouts and sign-off, and `72b219f` for its hand-off
(which changes only two make files of the hand-off and documents). From a clean checkout of
511547a, with `build/` empty, `make signoff` built the three builds from the RTL side by side
and signed off every level with `signoff run --release`: **SIGNOFF PASS** on all six
configurations (`ess_partition`, `ess_top`, `ess_partition_1200`, `ess_top_1200`,
`ess_partition_square`, `ess_top_square`). Every own check passed in the tall 900 MHz build;
three did not elsewhere (the square top's port skew, 30.5 ps against 30 ps at two
partitions; the 1.2 GHz top's flat hold at its payload and FEC ports, -2.3 and -2.4 ps; the
1.2 GHz top's model against flat timing, -2.0 ps at `payload_ready`). `make handoff` then
stopped at the tall top's comparison with sign-off (+1.21 ps) and the square top's listed
model figures (13.5 ps against a bound of 10); after 36d813b and 72b219f, `make handoff
GRADES=900` in the same clone wrote `grade-900` and `square-900` with every comparison held
and a new user's sessions passing on each. `grade-1200` was not written, since its flat
timing misses. The run took 66 minutes to the first `make handoff` and 10 more for the
second (`runs/release-1.7.rst`). The partitions' layouts equal release 1.6's byte for byte;
the tops' are new. CI passed on a clone of 511547a with an empty HOME (32 passed, 0 failed).
Commits after 72b219f up to f22a1fe changed only documents and records; release 1.7.1 (above) follows.

What changed since release 1.6 (commit `ab9d531`):

* Power: the partition limits no longer add 2.5 mW per SRAM (3.33 mW at 1.2 GHz) on top
  of the bank's own Liberty power, which already gives 2.56 mW a bank at the workload, so
  each SRAM is counted once. Every power and IR figure below is from the sign-off runs of
  release 1.7; release 1.6 and every release before it counted each bank twice, and their
  records keep their figures. Each power note holds the report's macro group to its
  instances within 1% (release 1.6's partition report now fails it).
* Parasitics: the flow's own extractor counted every via as a short (the kit's tech LEF
  and extraction rules give none), while sign-off extracts with the kit's RC file's via
  resistances. The final SPEF of each level is now extracted from the routed DEF with
  those resistances (`flow/extraction/extract.tcl`) and equals sign-off's apart from its
  date. Timed on 1.6's folder, the tall top showed +9.7 ps of hold at FF where sign-off
  reports +3.3 ps; the cause, stage by stage, is in `runs/handoff-signoff-timing.rst`.
* `make handoff` times sign-off's worst setup and hold path of each level, mode (func,
  shift) and corner (SS, FF) on the folder alone, stage by stage, holds the worst slacks
  within 1 ps and the folder's SPEF to sign-off's, and ends with a new user's OpenSTA
  sessions on a copy of each folder that fail on any warning (`checks/signoff/`,
  `checks/new_user.txt`).
* The partition's shift constraints hold the scan flops' own enables at 1 rather than
  `scan_en` at the port: held at the port, the constant reached the test enables of the
  nine clock gates, and OpenSTA with the kit's Liberty then passes no clock edge through a
  gate, so the folder's partition shift case timed 2 of 5,692 register inputs (release 1.6's
  stand-alone check compared two such empty sessions). Sign-off, on its own copies of that
  Liberty, had timed them.
* The top's scan-enable case times `scan_en` against each clock only at that clock's
  registers and cuts the pairs between the clocks (at 1.2 GHz release 1.6 timed them on a
  common period of 829 ns); the functional set reads the crossings before its budgets'
  searches. No timer warning is left in the checkout's sessions, the flow or the folders.
* The models are compared in three conditions: no input slew with 10 fF, the constraints'
  driver on every input with 10 fF, and the driver with 30 fF on the outputs.
* The top's stages hold the partition views and the constraint files in their stamps, so
  the tops were rebuilt on the new views: the tops' layouts are new in all three builds,
  with their pins where they were. The square top now places its pins from its release 1.6
  abstract (`reference/release-1.6-square`), as the tall top does from release 1.2's.

Sign-off of release 1.7, worst of SS, TT and FF, with release 1.6's power and IR drop
beside (power and IR drop are estimates, since the SRAM's view is typical only; a top's
power holds its eight partitions at their own run's power; `runs/signoff.csv` and the
release run's reports):

| configuration | setup | hold | power | IR drop, worst rail |
|---|---|---|---|---|
| `ess_partition` | +174.6 ps | +8.6 ps | 23.24 mW (1.6: 43.24) | 0.471% (1.6: 0.60%) |
| `ess_top` | +172.8 ps | +6.0 ps | 195.19 mW (1.6: 355.15) | 0.534% (1.6: 0.99%) |
| `ess_partition_1200` | +31.5 ps | +8.7 ps | 30.33 mW (1.6: 56.97) | 0.399% (1.6: 0.79%) |
| `ess_top_1200` | +42.6 ps | +8.3 ps | 254.73 mW (1.6: 467.89) | 0.697% (1.6: 1.31%) |
| `ess_partition_square` | +168.4 ps | +6.8 ps | 23.27 mW (1.6: 43.27) | 0.309% (1.6: 0.43%) |
| `ess_top_square` | +156.0 ps | +2.6 ps | 195.00 mW (1.6: 355.01) | 0.203% (1.6: 0.38%) |

The folder against sign-off's own report, per level, mode and corner: sign-off's worst slack
and the folder's session minus sign-off's, setup / hold, in ps (`make handoff` of the release
run, `checks/signoff/`; every SPEF equals sign-off's apart from its date):

| level, mode, corner | grade-900 | square-900 |
|---|---|---|
| partition, func, SS | +174.64 +0.71 / +26.94 +0.71 | +168.41 +0.28 / +19.50 +0.00 |
| partition, func, FF | +259.21 +0.00 / +8.64 +0.00 | +253.66 -0.00 / +6.83 +0.00 |
| partition, shift, SS | +5,973.33 +0.71 / +26.94 +0.71 | +5,965.14 +0.28 / +19.50 +0.00 |
| partition, shift, FF | +6,263.48 +0.00 / +8.64 +0.00 | +6,273.92 +0.00 / +6.83 +0.00 |
| top, func, SS | +172.80 **+1.21** (listed) / +27.77 +0.00 | +156.01 +0.23 / +8.12 -0.73 |
| top, func, FF | +297.32 -0.04 / +5.96 +0.00 | +321.86 +0.31 / +2.63 -0.23 |
| top, shift, SS | +223.12 +0.00 / +27.77 +0.00 | +321.17 +0.00 / +8.12 -0.73 |
| top, shift, FF | +635.58 +0.00 / +5.96 +0.00 | +695.74 +0.00 / +2.63 -0.23 |

The tall top's +1.21 ps is a listed miss: sign-off's worst setup path at SS starts at a port
whose delay counts from the reference register, which the checkout's session picked on the
kit's Liberty and sign-off's own session, on its copies of it, picks on another branch whose
clock arrives 1.22 ps later; every stage of the path is the same. Release 1.6's folders
missed sign-off by up to 6.3 ps (`runs/handoff-signoff-timing.rst`). The 1.2 GHz build's
folder was not written in the release run; on a trial top of the same commit's flow with its
input buffers at its pins, it matched sign-off within 0.49 ps everywhere.

The models, largest difference over the three conditions, model minus layout, SS / TT / FF
(ps); the stand-alone constraints equal the checkout's (0.00 ps) in all 36 comparisons:

| model | grade-900 | square-900 |
|---|---|---|
| `ess_partition`, every case | +0.88 / +0.61 / +0.45 | +1.39 / -1.18 / -1.03 |
| `ess_top`, every case | +1.90 / +1.77 / +1.96 | +1.15 / +1.05 / +0.98 |
| `ess_top`, listed `scan_in` figures under the driver | -7.19 setup, +6.38 hold | -13.52 setup, +12.08 hold |

Open and weak points at release 1.7 (the first three were closed in release 1.7.1, above):

* The 1.2 GHz top misses hold at its own payload and FEC ports by 2.3 and 2.4 ps when timed
  flat with the partitions' netlists, in both modes, while its sign-off, with the
  partitions as their models, reads +8.3 ps; its SS model differs from flat timing by
  -2.0 ps at `payload_ready` (clock to output, min). So `grade-1200` has no release 1.7
  folder; release 1.6's is superseded, since its power figures counted each SRAM twice.
  Cause, from the path at `fec_ready` (FF): timed flat, `at_mean_arrival` takes the mean
  over the partitions' 45,000 registers too and picks a reference register inside
  `u_partition_3` (clock at 269.0 ps), while the top's own session, whose budgets these
  are, picks `g_station[3].u_station.read_data_q[2]`, later in the tree; the flat check
  thus moves the port's input delay earlier than the budget means (+15.5 ps of hold in the
  top's own session). The flat check of the top's own ports should take the top's own
  reference register; it is not changed in this release. The -2.0 ps of the model check
  is not yet diagnosed.
* The square top's spine registers are clocked 30.5 ps after the port registers of
  partitions 2 and 3 at SS, flat, against the allowance of 30 ps (`make port-skew`); flat
  timing meets at every port.
* The tall top's worst setup at SS reads +1.21 ps more in its folder than at sign-off,
  from the reference register of a port delay (listed in the comparison with its cause).
* The top models' `scan_in` pins are listed misses under the constraints' driver: each
  pin runs up to about 100 um of wire to its first cell at the die's edge, which a Liberty
  pin's one lumped capacitance does not hold, so the model's input is slower than the
  layout's and shows more hold slack than the layout has (largest -13.5 ps of setup and +12.1 ps of hold at the square top's `scan_in[19]`, -7.2 and +6.4 ps at the tall top's `scan_in[25]`, all held to 16 ps). Buffers at the pins
  made the models hold but cost flat hold at the payload pins (-4.2 ps) and the spine's
  `scan_in` share; they were taken out again.
* The folder is held to sign-off at SS and FF in the func and shift modes; TT and the
  scan_enable case are not compared, since sign-off times neither. The stand-alone files
  were read back only by OpenSTA.
* The flow's own repair stages still time the routed wires on the layout tool's
  extraction, which counts every via as a short, so the flow's last slack differs from
  sign-off's by a few ps (tall top at 900 MHz: +5.3 ps of hold in the flow's final report,
  +6.0 ps at sign-off); everything handed off rests on the extraction with via resistances.
* Hold is thin at the square top (+2.6 ps at FF, on the top's own scan input `scan_in[32]`;
  release 1.6's square top had +10.5 ps) and the square partition (+6.8 ps). The tall top at
  900 MHz keeps +6.0 ps, without the 6 ps hold margin on partition outputs.
* In the tall outline at 900 MHz flat timing leaves the spine 8 ps of the revised `scan_in`
  budget (release 1.6: 17 ps), under the rule's 30 ps; every port still meets flat.
* The 1200 grade's partition keeps +31.5 ps of setup and 29 ps of its dispatch share, 1 ps
  under the budget rule's 30 ps, while the flat path meets by far; the 2:1 clock ratio of
  the testbench's phase runs is simulated only at 900 MHz.
* The scan description's capture settings are not simulated, and both clocks shift
  together in the shift test.
* The read-latency proof rests on four assumptions about the dispatcher, gearbox, payload
  and FEC buffers and AHB slave; resets under 36 cycles, the fabric reset and read after
  write are not covered. The bridge mutant still differs at the bridge's own ports, and the
  reset cycles are not compared.
* Both spines are nearly full at their busiest cuts (`runs/spine-cut.txt`, release 1.5's
  placed tops); a derivative that adds spine ports must count them.
* With gaps in `payload_valid`, pairs are offered 140 to 143 cycles after they are complete
  until the stream starts again; `payload_ready` rises up to three cycles later after ENABLE
  than in release 1.2.
* `scan_en` changes are timed by `make scan-enable-timing` and the hand-off's scan_enable
  case, not by the sign-off command, whose modes hold it constant.
* The top's synthesis at 1.2 GHz still reads the partition's 900 MHz planning views.
* Figures through the SRAMs, the power and the IR drop rest on the SRAM's typical-only view
  and are estimates.

## Release 1.6

Superseded by release 1.7: the power and IR figures of this section counted each SRAM twice,
and its open points are restated above.

Release 1.6 makes the hand-off stand alone. A chip team times, integrates, tests and
repairs the block with its own tools, the ASAP7 kit's Liberty and the SRAM's views, and
nothing from this checkout or the sign-off command. Every layout, netlist, parasitic file
and abstract of the three builds (the tall outline at 900 MHz and 1.2 GHz, the square
outline at 900 MHz) is release 1.5's byte for byte, and so are the partition's functional
models that the top's sign-off binds. The plan of the views is the integration notes'
section "Hand-off folder"; each folder's `GUIDE.rst` says what each file is and the order
in which a timer reads it.

Release 1.6 is commit `ab9d531`. From a clean checkout of it, with `build/` empty, `make signoff`
built the three builds from the RTL side by side and passed every step of each, `signoff run
--release` gave **SIGNOFF PASS** on all six configurations (`ess_partition`, `ess_top`,
`ess_partition_1200`, `ess_top_1200`, `ess_partition_square`, `ess_top_square`), and `make
handoff` wrote the three folders with every comparison held, in 138 minutes
(`runs/release-1.6.rst`). Every layout equals release 1.5's byte for byte (39 files). CI
passed on a clone of the same commit with an empty HOME (32 passed, 0 failed). Later
commits change only documents and records.

What changed since release 1.5 (commit `8989659`):

* Stand-alone constraints: one file per level, timing case (func, shift, scan_enable) and
  corner (SS, TT, FF) in each folder, 54 in a release, written by the timer from the
  checkout's constraints on the routed layout, with every clock propagated, every
  procedure and variable resolved and each port delay counted from its corner's reference
  register (`make handoff-constraints`). The checkout's constraint files, which sourced the
  sign-off command's SDC procedures, leave the folders.
* Timing models: shift models of both levels beside the functional ones; the top's
  functional models are written with the scan-enable case, so `scan_en` has arcs, and hold
  no clocked check at `rst_core_n` and `rst_fabric_n`, whose one-period bound the chip
  applies; the top's models read the shipped SPEF (`make handoff-models`).
* Each level's scan description, spare list, routed DEF and power note, and each folder's
  guide and `checks/` (`make handoff-scan`, `make handoff-spares`).
* The change of `scan_en` between shift and capture is a constraint file of the partition
  too (`constraints/ess_partition_scan_enable.sdc`), which the flow reads in place of the
  untie in its setup script; every layout rebuilt with it equals release 1.5.
* The partition's scan stitching gets the top's fix: a chain may move to another last flop
  only in front of a port buffer that also feeds logic (review K5). A constructed DEF shows
  release 1.5's walk moving a gate's driver and the fixed walk keeping it; the partitions of
  all three builds rebuild byte-equal.
* The table read-latency rule on which `make mutant-equiv` rests is proved
  (`make table-latency-proof`, `runs/table-latency-proof.rst`).

How each view was held (in `make handoff` of the release run, every port):

| view, level | comparison | grade-900 | grade-1200 | square-900 |
|---|---|---|---|---|
| constraints, both levels, all 9 cases and corners | checkout session against a session reading only the folder, within 1 ps | 0.00 ps | 0.00 ps | 0.00 ps |
| models, `ess_partition`, SS / TT / FF | model against the routed partition in its case and corner, within 2 ps | +0.62 / +0.36 / +0.23 ps | +0.47 / +0.29 / +0.23 ps | +0.64 / +0.39 / +0.29 ps |
| models, `ess_top` func and scan_enable, SS / TT / FF | the same, partitions as their models | +0.83 / +0.41 / +0.54 ps | -1.07 / -0.62 / -0.60 ps | +0.79 / +0.37 / +0.46 ps |
| models, `ess_top` shift, SS / TT / FF | the same, partitions as their shift models | +0.82 / +0.41 / +0.53 ps | -1.07 / -0.62 / -0.61 ps | +0.91 / +0.37 / +0.46 ps |
| scan descriptions | shift test of the routed netlists driven from them, every flop | 4 + 36 chains, 5,665 + 49,889 flops | the same | the same |
| spare lists and DEF | spare check on the shipped DEF, list equal to what it counts | 216 + 195 spares, 12/12 | 216 + 195, 12/12 | 240 + 165, 12/12 |

The constraint figures are the largest difference over 270 partition and 431 top port bits
(1,078 to 1,716 figures a comparison); the model figures are model minus layout, the
largest over 267 to 419 ports, and the partition's shift and scan_enable comparisons give
the same largest figures as its func one.

Each folder was then copied alone into an empty folder and timed by OpenSTA as its guide
says, with only the kit's Liberty beside it: all 54 sessions a folder read every file without
a warning about a file, line or object, and met (for example the tall top at 900 MHz +151.1 ps
setup at SS and +9.7 ps hold at FF; `runs/release-1.6.rst`).

What is signed off: in the tall outline at each grade and in the square outline,
`ess_partition` and `ess_top` with **SIGNOFF PASS** under `--release` (as the `_1200` and
`_square` configurations), and every own script of `make signoff`: flat timing of both
levels in all eight places, port skew, clock slew at every tree pin, scan enable timing,
the IR shares, floorplan and scan, spares, scan shift of all 36 chains, SLVT, the
four-state reset check, the top's SS and FF models against the routed top timed flat, and,
in the tall outline, both abstracts' pins against release 1.2's. No `signoff/pending` or
`tb/pending` list is needed, because nothing fails. The sign-off figures (slack, power, IR
drop, cells) are release 1.5's, since every layout is.

Open and weak points:

* The stand-alone constraint files were read back only by OpenSTA, the timer that wrote
  them; no other timer has read them here.
* In grade-1200 a timer warns that `clk_core` and `clk_fabric` have no common period
  (Warning 1010) in the top's scan_enable case, where `scan_en` has a delay against both
  clocks; the pairs launched by one and captured by the other stay untimed, while every
  register is timed against its own clock. The checkout and the flow see the same; cutting
  those pairs changes a constraint of the flow and is left for a later release.
* The folder's own timing sessions and sign-off's report differ by up to 6.4 ps in worst hold
  (tall top at 900 MHz: +9.7 ps against +3.3 ps at sign-off); sign-off's own session is not
  audited, and the two were not compared path by path.
* The models are compared at zero input slew and the constraints' 10 fF load, as they are
  written; a chip's own drivers are not compared. The top's models leave out what a Liberty
  cell cannot hold (the reset bounds, the two-cycle `scan_en` multicycle, the crossings'
  exceptions), which the chip applies from `checks/models/model_notes.txt`.
* The scan description's capture settings are not simulated, and both clocks shift
  together in the shift test, so each chain's clock and edge come from the netlist trace.
* The read-latency proof rests on four assumptions about the dispatcher, gearbox, payload
  and FEC buffers and AHB slave, which its design leaves out and which are argued from the
  RTL and the specification; resets under 36 cycles, the fabric reset and read after write
  are not covered. The bridge mutant still differs at the bridge's own ports (a testbench
  weakness), and the reset cycles are not compared.
* Both spines are nearly full at their busiest cuts: 1,532 nets against 1,733 free tracks in
  the square top (201 left), 1,356 against 1,722 in the tall one (366 left)
  (`runs/spine-cut.txt`). A derivative that adds spine ports must count them.
* The square outline's pins are new since release 1.5 and have no earlier abstract.
* The square partition keeps +6.8 ps of hold at FF, against +8.6 ps in the tall one.
* The 1200 grade's margins are thinner: the top keeps +15.6 ps of setup, on the core
  reset's one-period bound into `payload_ready`, and the partition +31.5 ps; its partition
  keeps 29 ps of its dispatch share, 1 ps under the budget rule's 30 ps, while the flat path
  meets by 159 ps. The 2:1 clock ratio of the testbench's phase runs is simulated only at
  900 MHz.
* With gaps in `payload_valid`, pairs are offered 140 to 143 cycles after they are complete
  until the stream starts again; `payload_ready` rises up to three cycles later after
  ENABLE than in release 1.2.
* In the tall outline at 900 MHz the spine keeps 17 ps of the revised `scan_in` budget,
  under the rule's 30 ps, and the top runs without the 6 ps hold margin on partition
  outputs (+3.3 ps at sign-off).
* `scan_en` changes are timed by `make scan-enable-timing` and the hand-off's scan_enable
  case, not by the sign-off command, whose modes hold it constant.
* The top's synthesis at 1.2 GHz still reads the partition's 900 MHz planning views;
  changing that would change the 1.2 GHz top.
* Figures through the SRAMs, the power and the IR drop rest on the SRAM's typical-only view
  and are estimates. In the partition's sign-off report the group `macros` holds 40.5 mW,
  while the report's own instance table gives the eight SRAMs 20.5 mW together (about 2.56
  mW each). The 20 mW between them equals eight times the 2.5 mW per SRAM of the
  requirements; the power notes give the report's figures as they stand, and the accounting
  was not looked into further.

## Release 1.5

Release 1.5 adds the square outline: the 900 MHz design of release 1.4, with the same RTL,
testbench, clocks, modes, port names and cycle counts, in an outline about as wide as tall
for a chip whose shaper slot is square. Both levels are floorplanned again and have new
abstracts and pins; the partition's banks stand in two rows of four along its north and
south edges, with the lanes, the crossbar and block assembly in the band between them and
east of them. The outline is a make variable (`OUTLINE=tall`, the default, or
`OUTLINE=square`, at `GRADE=900` only), built in `build/square`, with its own sign-off
configurations (`ess_partition_square`, `ess_top_square`). One settings file per outline
(`constraints/outline_*.sdc`) gives the floorplan figures, the spare islands and the
square's budget set. The tall outline's layouts at both grades equal release 1.4's byte for
byte. The outline's run record is `runs/square-outline.rst`, its plan the plan's section
"Square outline".

Release 1.5 is commit `8989659`. From a clean checkout of it, with `build/` empty, `make
signoff` built the three builds from the RTL (the square outline and the tall outline at
both grades, side by side) and passed every step of each, `signoff run --release` gave
**SIGNOFF PASS** on all six configurations (`ess_partition`, `ess_top`,
`ess_partition_1200`, `ess_top_1200`, `ess_partition_square`, `ess_top_square`), and `make
handoff` followed, in 135 minutes (`runs/release-1.5.rst`). The tall layouts equal release
1.4's byte for byte and the square layouts equal those of commit `d94f0a4` signed off with
`--record`. A first run on `d94f0a4` had failed the flow-log check of the tall builds,
whose constraint lists were logged with a doubled space; `8989659` fixes that and changes
no layout. CI passed on a clone of the same commit with an empty HOME (30 passed,
0 failed, 14.5 min). Later commits change only documents and records.

| figure | tall outline, 900 MHz | square outline |
|---|---|---|
| top die, aspect | 243.81 x 520.02 um, 2.13:1 | 353.376 x 354.78 um, 1.00:1 |
| partition die, core | 103.842 x 120.42 um, 12,025 um2 | 158.544 x 79.11 um, 12,034 um2 |
| setup / hold at sign-off, partition | +174.6 / +8.6 ps | +168.4 / +6.8 ps |
| setup / hold at sign-off, top | +148.2 / +3.3 ps | +158.8 / +10.5 ps |
| power, partition / whole design | 43.2 / 355.1 mW | 43.3 / 355.0 mW |
| static IR drop, partition / top / sum | 0.60 / 0.99 / 1.59% | 0.43 / 0.38 / 0.81% |
| cells, partition / top (flow's count, spares aside) | 21,274 / 17,250 | 21,638 / 17,708 |
| SLVT share, partition / top (routed, as signed off) | 0.6 / 2.5% | 0.3 / 4.4% |
| flat timing at the partition ports | setup at least +198 ps, hold +7 ps | setup at least +216 ps, hold +20 ps |
| clock slew at SS, partition / top | 49.8 / 44.9 ps | 49.6 / 44.4 ps |
| partition clock insertion delay at SS | 222.0 ps | 252.9 ps |
| longest read wire, bank pin to lane register | 127.5 um | 111.9 um |
| top models against the layout, SS / FF | -1.23 / -0.64 ps | -0.85 / -0.43 ps |

The square outline's figures are from its sign-off with `--record` on the layouts of
commit `d94f0a4` (which `8989659` builds unchanged) (`runs/ess_partition_square-signoff.txt`,
`runs/ess_top_square-signoff.txt`, `runs/signoff.csv`) and the own scripts on the same
layouts; the tall outline's are release 1.3's, whose layouts release 1.4 and 1.5 keep. The
SLVT shares are `make check-vt-signoff` (`scripts/check_vt.py`) on each level's routed
`final.def`, the netlist that sign-off reads; the insertion delay is the partition's SS
model at its sharpest clock edge, and the read wire the straight distance on the placed
partition (`make partition-read-wires`). Power and IR drop rest on the SRAM's typical-only
view and are estimates.

What changed since release 1.4 (commit `f0991bb`):

* The outline is a make variable with a settings file per outline, read by every layout
  stage and by the floorplan and spare checks; the square's also holds its partition
  budget set, read after the grade's settings, and the 6 ps hold margin on the spine
  registers that capture partition outputs. The square's first budget set is the frozen
  900 MHz set; flat timing in all eight places kept every budget
  (`runs/square-flat-ports.txt`).
* Flow, square outline only: bank rows about the band, the dispatch FIFO and its port
  registers held in the port strip, the pin strips taken off before fill, M6 supply straps
  at 2.7 um, narrower M8 over the partitions, a deeper collector box, the top's own scan
  pins at the spine, eleven top spare islands.
* Flow, both outlines: scan stitching after the tree keeps the input of a repair buffer
  that also feeds logic (the square top had lost equivalence there; the tall layouts are
  unchanged).
* Own scripts read the outline's settings; the floorplan check holds the banks to the M4
  pitch and each outline to its aspect; `make check-vt-signoff` gives the SLVT share of the
  netlists sign-off reads; each flat run can keep a folder of its own (`FLAT_RUN`) and writes
  the whole per-port table; `make partition-read-wires` measures the read wires.
* `make signoff` and `make handoff` cover the square outline (`build/handoff/square-900`);
  CI checks the square configurations' lock and design and builds the square partition
  through placement with its flow-log check and early sign-off.
* The scan shift test of the routed top takes its figures from the layout under test; it
  had pinned the release 1.1 top and failed, unseen, since release 1.3.

What is signed off: in the tall outline at each grade and in the square outline,
`ess_partition` and `ess_top` with **SIGNOFF PASS** under `--release` (as the `_1200` and
`_square` configurations), and every own script: flat timing of both levels in all eight
places, port skew, clock slew at every tree pin, scan enable timing, the IR shares,
floorplan and scan, spares, scan shift of all 36 chains, SLVT, the four-state reset check,
the top's SS and FF models against the routed top, and, in the tall outline, both
abstracts' pins against release 1.2's. The frame check is an RTL check and runs once, for
the one RTL. No `signoff/pending` or `tb/pending` list is needed, because nothing fails.

Hand-off of release 1.5: `build/handoff/grade-900`, `grade-1200` and `square-900`, each
with the GDS, abstract LEF, SS, TT and FF models, routed netlist, SPEF and constraints of
both levels, the partition budget and its flat timing, under one manifest of the changes
since release 1.4 and one list of checksums.

Its open and weak points stand in the list of release 1.6 above, but for the partition's
scan stitching (fixed in 1.6), the read-latency rule (proved in 1.6) and the hand-off's
constraints and models (made stand-alone in 1.6).

## Release 1.4

Release 1.4 adds the speed grade 1200: the design of release 1.3 with `clk_core` at
0.833 ns, in the same outlines and with the pins of the release 1.2 abstracts, so that a
chip built around those abstracts takes either grade. Function and every cycle count are
unchanged, and so is the testbench. The grade is a make variable (`GRADE=900`, the
default, or `GRADE=1200`); its settings file (`constraints/grade_1200.sdc`) comes first in
every set of constraints, and it builds in `build/1200`. The RTL of release 1.3 met the
grade, so both grades come from that RTL and the 900 MHz layouts are those of release 1.3
byte for byte. The grade's run record is `runs/grade-1200.rst`, its plan the plan's
section "Speed grade 1200".

Release 1.4 is commit `f0991bb`. From a clean checkout of it, with `build/` empty, `make
signoff` built both grades from the RTL and passed every step at both, `signoff run
--release` gave **SIGNOFF PASS** on `ess_partition`, `ess_top`, `ess_partition_1200` and
`ess_top_1200`, and `make handoff` followed, in 109 minutes (`runs/release-1.4.rst`). The
900 MHz layouts equal release 1.3's byte for byte and the 1200 layouts equal the build of
commit `9635885` signed off with `--record`. CI passed on a clone of the same commit
(25 passed, 0 failed, 16 min). Later commits change only documents and records.

| figure | 900 MHz grade | 1200 grade |
|---|---|---|
| `clk_core` period, setup uncertainty | 1.111 ns, 33.3 ps | 0.833 ns, 25 ps |
| setup / hold at sign-off, partition | +174.6 / +8.6 ps | +31.5 / +8.7 ps |
| setup / hold at sign-off, top | +148.2 / +3.3 ps | +15.6 / +6.1 ps |
| power, partition / whole design | 43.2 / 355.1 mW | 57.0 / 467.9 mW |
| static IR drop, partition / top / sum | 0.60 / 0.99 / 1.59% | 0.79 / 1.31 / 2.10% |
| cells, partition / top (flow's count) | 21,490 / 17,250 | 22,024 / 17,661 |
| SLVT share, partition / top (routed, as signed off) | 0.6 / 2.5% | 1.0 / 6.4% |
| throughput | 57.606 amplitudes/ns | 76.831 amplitudes/ns |
| latency, completed pair to beat | 140 cycles, 155.6 ns | 140 cycles, 116.7 ns |
| outside budgets, payload / FEC pins | 500 / 555 ps | 375 / 417 ps |
| flat timing at the partition ports | setup at least +198 ps, hold +7 ps | setup at least +76 ps, hold +16 ps |
| clock slew at SS, partition / top | 49.8 / 44.9 ps | 49.3 / 45.0 ps |
| top models against the layout, SS / FF | -1.23 / -0.64 ps | -1.10 / -0.57 ps |

The 900 MHz figures are release 1.3's; the grade's are from its sign-off with `--record`
on the layouts of commit `9635885` (`runs/ess_partition_1200-signoff.txt`,
`runs/ess_top_1200-signoff.txt`, `runs/signoff.csv`) and the own scripts on the same
layouts. Power and IR drop rest on the SRAM's typical-only view and are estimates.

What changed since release 1.3 (commit `44b1332`):

* Constraints: each level's constraints read the grade's settings (core period, its
  uncertainty, the top's outside budgets, the partition port budget per class), which
  come in a file of their own read first. At 900 MHz the constraints are those of 1.3.
* The grade's partition port budget (partition port budgets, section "Speed grade
  1200"): 65% of the period where the spine of release 1.3 used less, its measured share
  plus 30 ps at the dispatch ports (575 ps), `result_hold` (575 ps) and the scan ports,
  whose budgets flat timing at the grade revised once (605 and 625 ps, 3,190 and
  3,205 ps in shift).
* Flow, at the grade only (the 900 MHz layouts are unchanged): the partition's pins are
  placed from the release 1.2 abstract, the top's spine registers that capture partition
  outputs get a 6 ps hold margin, and a clock-tree pin over the 60 ps limit after global
  route gets a buffer halfway along its wire.
* Sign-off configurations and design files of the grade (`signoff/*_1200.toml`,
  `design_1200.json`, `designs/ess_partition_1200.json`); the grade's bench runs give
  `+period_ns=0.833 +fabric_ns=2.222`, so the fabric stays at 450 MHz.
* `make signoff` and `make handoff` cover both grades; every own script reads the grade;
  CI runs the grade's benches and its partition through placement; `make path-classes`
  groups the worst paths of a stage by class.

What was signed off at each grade, the hand-off and the open points of release 1.4 are those
listed under release 1.5 above for the tall outline; `runs/release-1.4.rst` holds its run.

## Release 1.3

Release 1.3 (commit `44b1332`, `runs/release-1.3.rst`) fixed the stream start of releases
1.0 to 1.2 in the RTL of `ess_top`: every pair leaves exactly 140 cycles after it is
complete at all four start phases, after restarts, holds and resets, where earlier
releases gave 137 to 160 cycles and a gap at three phases of four (erratum and details in
[doc/releases.rst](doc/releases.rst)). Release 1.2 is commit `81c8423`
(`runs/release-1.2.rst`), release 1.1 commit `6470778` and release 1.0 commit `fd5db1c`;
each builds from its own commit.

## Targets and results

This table holds the tall outline at 900 MHz; the 1200 grade's figures stand beside them in
the table of release 1.4 above and in `runs/grade-1200.rst`, the square outline's in the
table of release 1.5 and in `runs/square-outline.rst`; both grades' and both outlines' figures
of release 1.8 are in its section above. Rows that name release 1.8 come from its release run
(`runs/release-1.8.rst`), rows that name release 1.7 from its release run (`runs/release-1.7.rst`),
whose partitions' figures the release runs of 1.7.1 and 1.8 repeated; the others from the partition of commit `5347e03` (releases 1.1 to 1.3, signed off again
with the RTL and testbench of release 1.3, `runs/ess_partition-signoff.txt`) and the top
of commit `837279b`, signed off with `signoff run --record` (`runs/ess_top-signoff.txt`,
`runs/signoff.csv`), unless a row says otherwise. Paths through the SRAMs rest on their
typical-only timing view (taken with a 10% derate), so those slacks, the power and the IR
drop are estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 57.6 G amplitudes/s | 57.606 amplitudes/ns; the worst of the four start phases the same (2,048 beats in 2,048 cycles at each), no gap, 140 cycles from completion to FEC for every pair | testbench runs `workload` and `restart +phase=all` |
| core clock, partition | 1.111 ns at SS with 5% OCV | setup +174.6 ps, hold +8.6 ps (worst of SS, TT, FF) | partition sign-off, `runs/ess_partition-signoff.txt` |
| core clock, top | 1.111 ns at SS with 5% OCV | setup +171.3 ps, hold +2.0 ps (worst of SS, TT, FF) | top sign-off of release 1.8, `runs/release-1.8.rst` |
| partition ports, flat | 722 ps to the spine in every place | setup at least +171 ps (`scan_in`), hold at least +2 ps (`result`), in all eight places | `make flat-timing` of release 1.8 |
| clock slew | 60 ps on clock paths, every corner and mode | 47.4 ps partition, 51.3 ps top, at SS | `make clock-slew` of release 1.7 |
| outline | 12,505 um2 partition, 126,787 um2 top | 103.842 x 120.42 um, 243.81 x 520.02 um | sign-off goals |
| pins | the abstracts of release 1.2 | 272 pins of the partition, 433 pins and 611 shapes of the top, as in release 1.2 | `make pins-compare` |
| SLVT share | at most 28% of cells | 0.6% partition (139 of 21,490), 3.9% top (686 of 17,381), routed netlists as signed off | `make check-vt-signoff` of release 1.8 |
| channels, aspect | at most 12 um, about 2:1 | 2.65 um; 2.13:1 | `scripts/check_floorplan.py` |
| static IR drop | 1.5% per level, 3% per rail | partition 0.47%, top 0.53%, sum 1.00% | both sign-offs of release 1.8, `make ir-share` |
| scan chains | at most 1,500 flops | partition 4 x 1,416 to 1,417; top 3 x 1,440 and 252 | chain lists of both flows |
| cells | about 222,000 and 64 SRAMs as placed | 189,301 as placed and routed over both levels (21,490 a partition, 17,381 the top), of them 1,923 spares; 168,343 at synthesis | sign-off of release 1.8 (`placed_cells`, `all_levels_cells`) |
| spare cells | about 1% of each level's cells, every register within 40 um of an island | partition 216 (1.02%), farthest register 33.3 um; top 195 (1.13%), none used (release 1.8) | `make spare-check` |
| power | SRAMs 2.5 mW each at full load | 2.56 mW a bank; partition 23.24 mW, whole design 195.05 mW at the workload, each SRAM counted once | both sign-offs of release 1.8 |
| mutants, coverage | 26 of 30, 14 of 20; 90% | partition 30 of 30, 20 of 20; top 30 of 30, 19 of 20; 100% lines, 99.6% branches | both sign-offs of release 1.8 |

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
| `constraints/` | SDC by level and mode, the settings of each speed grade and each outline |
| `flow/` | floorplan, grid, placement, scan, spare islands, clock tree, routing, stream and metal-only trial scripts of both levels; the top's planning views of the partition |
| `reference/` | the abstracts of release 1.2, whose pins both levels keep |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions (see `tools/README.rst`) |
| `scripts/` | the project's own checks: floorplan and scan, SLVT share, scan shift, four-state reset check, reset structure, frame check, flat timing, clock slew, scan enable timing, abstract and timing model, spare islands, pin comparison; the hand-off's views, their comparisons and the guide |
| `formal/` | the property design and jobs of the table read-latency proof |
| `mk/` | make includes by task; `mk/handoff/` the four parts of the hand-off's views |
| `signoff/` | sign-off configurations of both levels and the locked limits; `signoff/trial/` those of the metal-only trial |
| `runs/` | run records, layout pictures and excerpts of the sign-off reports |

## Building and testing

The test command, which CI runs on every landing, is

    bash .ci/run

It installs what it needs (pytest), runs the model's checks and the cycle model, the
testbench with mutants and coverage through the sign-off command, the testbench of the
1200 grade at both levels and that grade's partition through placement, the square
outline's lock and design checks and its partition through placement with the flow-log
check and the early sign-off, the frame check, the
partition's layout through placement with the flow's own checks and their fault cases,
the equivalence of the placed netlist with the RTL, the early sign-off of both levels on
their placed layouts, the project's floorplan, scan and four-state checks, the own
cases of the other checks, those of the hand-off's views and the stitching, the
read-latency proof's own cases and the reset structure check with its own cases. It ends
with a line `N passed, N failed`.

Other targets:

| target | what it does |
|---|---|
| `make partition-views` | partition from RTL to GDS, with its abstract LEF and a timing model per corner |
| `make top-final` | top from RTL to its merged GDS, in the tall outline with its pins as in release 1.2 |
| `make signoff` | release 1.8: the tall outline at both grades and the square outline, each with both levels to GDS in its own folder, `signoff run` on the partition and the top (`SIGNOFF_ARGS`, `SIGNOFF_TOP_SLOTS`), flat timing and the own checks |
| `make handoff` | the stand-alone hand-off of release 1.8 in `build/handoff/grade-900`, `grade-1200` and `square-900`, each with its views, the reports they were held to (sign-off's own reports among them) and a guide, under a manifest; it reads each build's sign-off reports (the top's reference registers among them), so `make signoff` comes first; `GRADES=900` makes the first and last alone |
| `make handoff-signoff-compare` | the folder of one build against sign-off's worst paths, stage by stage, and its SPEF against sign-off's |
| `make handoff-constraints`, `handoff-models`, `handoff-scan`, `handoff-spares` | one part of the hand-off's views for the build that `GRADE` and `OUTLINE` select, with its comparison or check |
| `make partition-shift-models` | the partition's shift models at SS, TT and FF |
| `make table-latency-proof` | the table read-latency rule proved on the spine and the partitions (SymbiYosys); `make mutant-equiv` rests on it |
| `make partition-read-wires` | SRAM read wires of a stage to their loads and the lane word registers |
| `make check-vt-signoff` | the SLVT share of the routed netlists that sign-off reads |
| `make path-classes` | the 50 worst setup endpoints of a stage of both levels by path class (`PATH_STAGE=7_place`) |
| `make frame-check` | every testbench run in a wrapper that follows the frame slot inside the top |
| `make reset-structure` | every register that reads an asynchronously asserted reset against the listed reset registers, on the RTL |
| `make top-handoff-views` | the top's abstract LEF and its SS, TT and FF timing models |
| `make flat-timing` | flat timing of both levels with extracted parasitics, every port in all eight places (`FLAT_RUN=NAME` keeps the run in a folder of its own) |
| `make clock-slew` | slew at every clock-tree pin of both levels at SS, TT and FF in both modes |
| `make scan-enable-timing` | `scan_en` timed flat across both levels under the scan protocol |
| `make spare-check` | the spare islands of both levels against their island lists |
| `make pins-compare` | both abstracts' pins against those of release 1.2, in the square outline of release 1.6 (`PINS_REFERENCE_DIR=DIR` for another build) |
| `make eco-trial-partition`, `make eco-trial-top` | one spare wired in on a copy of each final layout, in metal alone |
| `make spares-pictures` | both final layouts with their islands drawn |

Every target but `signoff` and `handoff` takes `GRADE=900` (the default, in `build/`) or
`GRADE=1200` (in `build/1200`), and `OUTLINE=tall` (the default) or `OUTLINE=square` (at
900 MHz only, in `build/square`). Stages restart when the content of their inputs changes,
and the thread count is one of their settings, so a build repeats exactly only at the
same `THREADS`. `build/` is meant to be a link
to a scratch folder; nothing in it is committed.

## Tools

The project needs the `signoff` command (the sign-off of both levels; only SIGNOFF PASS
counts as signed off), the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD with OpenSTA (`sta`), KLayout, Verilator, SymbiYosys with
its solvers and Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`.
