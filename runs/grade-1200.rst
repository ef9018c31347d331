Speed grade 1200
================

The 1200 grade is the design of release 1.3 with ``clk_core`` at 0.833 ns, built from the
same RTL and scripts with ``GRADE=1200`` in ``build/1200``. This record follows it from the
baseline at placement through four builds to sign-off. Every figure below is from the run
named beside it, on 25 December. Paths through the SRAMs rest on their typical-only view,
so those figures and the power and IR figures are estimates.

Baseline at placement
---------------------

Both levels were built from the RTL of release 1.3 through placement with scan flops,
clock gates, OCV and uncertainty in, under the grade's constraints and its first budget set
(commit 50d3ecf). ``make path-classes GRADE=1200 PATH_STAGE=7_place`` grouped the 50 worst
setup endpoints of each level at SS by class (``runs/grade-1200-baseline.txt``). The 900 MHz
columns are the same report on release 1.3's placed databases.

==========================================  ========  ==========  ========  ==========
class (worst endpoint, ps)                  1200      paths       900       paths
==========================================  ========  ==========  ========  ==========
partition: recursion stage D                +90.7     44          +153.2    47
partition: scan ports                       +93.7     5           +157.6    3
partition: block assembly                   +117.0    1
top: scan enable into the partitions        -106.7    8
top: core reset to the pin gates            -24.4     2           +167.7    2
top: scan ports                             +4.9      8           +160.4    12
top: dispatcher                             +11.7     2
top: resets                                 +21.1     2           +157.0    2
top: collector to the FEC buffer and pins   +63.2     26          +171.1    17
top: payload buffer to gearbox                                    +182.2    17
==========================================  ========  ==========  ========  ==========

The plan expected about -95 ps in the partition. Synthesis decided the difference: at
1,111 ps it met the clock by 1 ps by its own estimate and built the three 17-bit
compare-subtracts of stage D as ripple chains of 16 majority cells, about 590 ps of a
900 ps path. At 833 ps it built faster adders (19,928 cells against 19,558), so stage D
stayed the worst class but kept +90.7 ps. The top's worst class at placement was the scan
enable, timed over two cycles before its buffer tree exists, and the core reset into the
pin gates, whose one-period bound holds the 375 and 417 ps output delays. Both are repaired
once the trees are built.

Builds
------

=====================  ======================================  ==============  ==============
build (commit)         change                                  partition       top
                                                               setup / hold    setup / hold
=====================  ======================================  ==============  ==============
1 (64cdd0b)            release 1.3 flow, first budget set      +40.5 / +9.6    +46.8 / +0.5
2 (bbbbc41)            scan budgets revised, hold margin on     +43.9 / +8.6    +64.9 / +7.6
                       partition outputs
3 (9635885)            partition pins from release 1.2         +31.5 / +8.7    not signed off
4 (9635885)            clock-tree pin over the slew limit                      +15.6 / +6.1
                       buffered at global route
=====================  ======================================  ==============  ==============

Setup and hold are sign-off's (SS setup, worst hold of the three corners, ps). Every build
routed with no router violation.

Build 1 met at both levels with the flow of release 1.3 unchanged, so no logic was moved
between stages, no spine or gearbox logic split and no SRAM path changed. Its sign-off
failed only where a figure was still to come: the partition's power workload named the
900 MHz run (fixed in 64cdd0b), and the top's ``levels`` and ``record`` checks wait for a
passing partition and a recorded run. The top's hold was +0.5 ps, on ``result_data[2]`` of
``u_partition_4`` into ``g_station[2]``, where the flow had read +6.8 ps with sign-off's
uncertainty. Commit bbbbc41 gives the spine registers that capture partition outputs the
partitions' 6 ps hold margin at this grade, which took build 2 to +7.6 ps.

Flat timing of build 1 met at every port and revised the scan ports once by the rule
(below). ``make pins-compare`` then found 261 of the partition's 270 pins away from the
release 1.2 abstract: the 900 MHz partition has them there because its pin placer put them
there, and a new netlist moves them. Commit 9635885 places the grade's partition pins from
that abstract, as the top's have been since release 1.3. In build 3 one clock net of the
top came out of global routing with 145 um of wire for 106 um of distance, and
``clkbuf_4_0__f_clk_core/A`` read 70.4 ps there and 62.6 ps after routing, over the 60 ps
limit. The same commit buffers any tree pin over the limit halfway along its routed wire;
in build 4 that pin was the only one.

Flat timing and the budget revision
-----------------------------------

``make flat-timing GRADE=1200`` on build 1, first set (ps, worst place):

============  ========  ========  =========  ===========  ===========
port group    budget    flat      alone      spine keeps  revised
============  ========  ========  =========  ===========  ===========
dispatch      575       152       39         114          575
result_hold   575       187       54         133          575
table_out     541       295       100        195          541
rst_core_n    541       306       85         221          541
scan_in       600       67        42         25           605
scan_out      610       90        72         18           625
shift in      3,170               6,364      12           3,190
shift out     3,200               6,374      25           3,205
============  ========  ========  =========  ===========  ===========

The shift rows give the partition's own slack and the spine's share. Every other group
kept at least 283 ps on the spine's side. The scan ports were the only
ones short, and commit bda7dde revised them once, in the grade's settings and in the
partition's sign-off configuration. The least hold was 7 ps at ``result`` of
``u_partition_4``.

On build 4 (revised set, partition pins as in release 1.2) every port meets
(``build/1200/flat/summary.txt``)::

   func  dispatch         575 ->   575  spine keeps 130 ps, inside 29 ps: held at the specification's 575 ps, the partition layout must gain
   func  result_hold      575 ->   575  spine keeps 110 ps, inside 66 ps: kept
   func  scan_in          605 ->   605  spine keeps 43 ps, inside 32 ps: kept
   func  scan_out         625 ->   625  spine keeps 71 ps, inside 32 ps: kept

The least flat setup slack is +76 ps (``scan_in`` of ``u_partition_5``), the dispatch ports
keep +159 ps in the south row, and the least hold is 16 ps (``result``). With its pins held
where the release 1.2 abstract has them, the partition keeps 29 ps of its dispatch share,
1 ps under the rule's 30 ps, while the spine keeps 130 ps. The set is not revised again,
since the budget is revised once, and the flat path meets by 159 ps.

Sign-off
--------

Partition (``signoff run signoff/ess_partition_1200.toml --record``, build 4)::

   SIGNOFF PASS ess_partition_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +31.5 ps, hold +8.7 ps, 57.0 mW, IR drop 0.79%, 22,024 cells in the flow's count of
which 222 SLVT (1.0%), 76.831 amplitudes per ns and 140 cycles in every bench run.

Top (``signoff run signoff/ess_top_1200.toml --record``, build 4, after the partition's run)::

   SIGNOFF PASS ess_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +15.6 ps, on ``rst_core_n`` to ``payload_ready`` under the one-period bound of the
core reset, whose 375 ps output delay counts inside it. Hold +6.1 ps, 467.9 mW for the top
with its eight partitions, IR drop 1.31% (2.10% with the partition's, against 3%),
17,661 cells in the flow's count of which 1,147 SLVT (6.5%), and the bench as the
partition's. The 37 figures of both runs joined ``runs/signoff.csv``.

Own scripts at the grade on build 4, each with ``GRADE=1200``: flat timing, port skew
(every place within the allowance), clock slew (0 pins over 60 ps in 12 sessions), scan
enable (+213.9 ps), IR share, ``make checks``, the frame check (48 runs), spares, the top's
floorplan, SLVT, four-state and scan shift checks, the top's views, its SS and FF models
against the layout (largest differences -1.10 ps at SS and -0.57 ps at FF) and
``make pins-compare`` (both abstracts equal release 1.2's). All passed.

The 900 MHz grade
-----------------

Both levels of the 900 MHz grade were rebuilt from RTL with the scripts of commit 9635885
(``make partition-views top-final``). Their DEF, GDS, netlists and parasitics equal those
of release 1.3's release run byte for byte, so the 900 MHz sign-off of release 1.3 stands
for them.

Not run or not checked
----------------------

Build 3's top was not signed off, since its clock slew already missed in the flow. The
first flat run's summary was not kept beyond the table above: its output folder was
overwritten by the later runs. The hold margin on partition outputs was found on one path
and is applied to every spine register that a partition output reaches; the flow and
sign-off were not compared path by path.
