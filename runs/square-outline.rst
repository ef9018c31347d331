Square outline
==============

The square outline is the 900 MHz design of release 1.4 in an outline about as wide as
tall, built from the same RTL and testbench with ``OUTLINE=square`` in ``build/square``.
This record follows it from the first floorplan through its builds to sign-off. Every figure
below is from the run named beside it, on 25 December. Paths through the SRAMs rest on
their typical-only view, so those figures and the power and IR figures are estimates.

Outline
-------

The floorplan stage derives both outlines from the synthesized cells, their scan twins,
the taps and the SRAMs at 53% utilization (``floorplan:`` lines of the floorplan logs):

==============================  ==============================  ==============================
figure                          tall outline                    square outline
==============================  ==============================  ==============================
partition core                  101.682 x 118.26 um             156.384 x 76.95 um (12,034 um2)
partition die                   103.842 x 120.42 um             158.544 x 79.11 um (12,542 um2)
banks                           two columns of four, MY and R0  two rows of four, north MY R0
                                                                MY R0, south R180 MX R180 MX
top die                         243.81 x 520.02 um, 2.13:1      353.376 x 354.78 um, 1.004:1
spine, channels, strips         36.126, 2.652, 15.2 um          36.288, 2.682, 15.1 um
==============================  ==============================  ==============================

The SRAM's read data pins are the lowest 9 um of its pin edge, so the north row stands
unflipped and the south row upside down (MX, R180), which brings every bank's read pins to
the band between the rows. Flipped banks sit half an M4 pitch (0.024 um) off the grid so
that their pins land on M4 tracks; ``make check-floorplan`` holds all eight there.

Baseline at placement
---------------------

``make path-classes PATH_STAGE=7_place`` grouped the 50 worst setup endpoints of each
level at SS by class (``runs/square-baseline.txt``, with the partition's stage report and
``make partition-read-wires``). The tall columns are the same reports on release 1.4's
layouts.

==============================================  ==========  ==========
class (worst endpoint, ps)                      square      tall
==============================================  ==========  ==========
partition: recursion stage D                    +215.5      +153.2
partition: read path, bank pins to lane word    +650.1      +646.3
top: scan ports                                 +213.2      +160.4
top: collector to the FEC buffer and pins       +235.0      +171.1
top: core reset to the pin gates                +247.3      +167.7
longest read net, pin to farthest load          84.5 um     112.9 um
longest read wire, bank pin to lane register    111.9 um    127.5 um
==============================================  ==========  ==========

The read path is not among either partition's 50 worst endpoints; stage D stays the worst
class. Global route of the placed partition had no overflow (M4 21%, M6 21%).

Builds
------

Each row names what the build changed and what the run showed. Figures are sign-off's
where a sign-off ran (SS setup, worst hold of the three corners, ps), else the flow's.

==  ==============================================  ==============================================
#   change                                          result
==  ==============================================  ==============================================
1   first square layouts (04909b3)                  partition routed clean, sign-off passed all but
                                                    lvs: 70 n-wells with no tap; top failed at
                                                    global route
2   collector box 1.5 steps deep, row-2 station     top routed clean, setup +157.6, hold +8.7
    box half a step south
3   pin strips off before fill (e8630ff)            partition lvs passed
4   top's own scan pins held to the spine's span    top routed clean; sign-off ir failed, 1.56%
5   partition M6 straps at 2.7 um, top M8 pairs     M8 0.6 um at 0.4 um: 120 spacing violations;
    narrower (6d12723)                              0.55 at 0.5: VSS of the partitions cut off;
                                                    0.48 at 0.24: clean, top ir 0.18%
6   top islands t09 and t10                         165 top spares, 1.0% of its cells
7   dispatch FIFO and port registers held in the    partition +168.4 / +6.8 (worst path before:
    port strip (fa89206)                            dispatch_index into its port register,
                                                    +157.5); top equiv and rtl failed
8   scan stitching keeps a repair buffer's input    ``ess_partition_square`` and
    (2b9ddc2)                                       ``ess_top_square`` SIGNOFF PASS with
                                                    ``--record``
==  ==============================================  ==============================================

Build 1's top squeezed the collector's 2,099 registers into 50 um of spine, the tall boxes
being an eighth of a stack that is a third shorter. The vertical routing there reached
twice the tall's peak (913 against 452 M7 guide segments in a 5.7 um band), a clock branch
(``clknet_9_1_0``) was detoured 200 um over partitions 2 and 4, its load pin came out at
156 ps of slew, the port budgets' reference register moved 80 ps late, hold repair put in
2,500 buffers, and detailed routing ended with 1,301 faults. The deeper box gives the
collector about 71 um of spine, against 76.5 um in the tall top.

Build 4's static IR read 1.56% at the middles of partitions 0 and 1, where sign-off draws
each partition's current from the middle of every M6 strap. The square's straps are half as
many as the tall's and half again as long; at twice the straps the drop at the partitions
fell to 0.38% in the recorded run.

Build 7 ended a chain on another flop after the tree, and the stitching script moved the
input of a repair buffer that also drove logic (``_20275_`` on ``data_lo_q[19]``, and two
more) to the new last flop. Sign-off's equiv found 140 registers unlike the synthesized
netlist; the tree stage's netlist was the first to differ (the own probe wrote the netlist
after each step of that stage). The fix keeps such a buffer's input; both tall tops are
byte for byte as before, one of them with such a buffer whose chain kept its last flop.

Budget and flat timing
----------------------

The square's first set is the frozen 900 MHz set (722 ps, scan ports 725 and 755 ps, 3,170
and 3,200 ps in shift), in ``constraints/outline_square.sdc`` after the grade's settings.
``make flat-timing OUTLINE=square FLAT_RUN=first`` on the recorded layouts met at every port
in all eight places (``runs/square-flat-ports.txt``, the whole per-port table, names its
generator). Worst of the eight places, ps:

==============  =======  ======  ==================  =========
port group      setup    hold    spine keeps, func   by rule
==============  =======  ======  ==================  =========
dispatch        +466     +95     296                 kept
credit_return   +760     +36     553                 kept
result          +794     +29     611                 kept
result_hold     +500     +119    303                 kept
table_in        +622     +76     454                 kept
table_out       +509     +30     309                 kept
status_idle     +773     +35     561                 kept
rst_core_n      +596     +99     388                 kept
scan_in         +216     +20     44                  kept
scan_out        +256     +36     68                  kept
==============  =======  ======  ==================  =========

The rule keeps every budget whose spine keeps 30 ps or more, so the revised set equals the
first and no second flat run was needed. The tall outline's set and flat slacks stand in
the budgets document.

Sign-off and own scripts
------------------------

Both levels signed off with ``--record`` on the layouts of commit d94f0a4
(``runs/ess_partition_square-signoff.txt``, ``runs/ess_top_square-signoff.txt``).

==================================  ==============  ==============
figure                              partition       top
==================================  ==============  ==============
setup / hold                        +168.4 / +6.8   +158.8 / +10.5
power                               43.27 mW        355.0 mW
static IR, per level (sum 0.81%)    0.43%           0.38%
SLVT, routed netlist (check_vt.py)  74 of 21,878    787 of 17,873
clock slew at SS, worst pin         49.6 ps         44.4 ps
insertion delay at SS (SS model)    252.9 ps        --
spares                              240, 1.11%      165, 0.93%
==================================  ==============  ==============

The top's hold of +10.5 ps compares with +3.3 ps on the tall top: from its first build the
spine registers that capture partition outputs keep the 6 ps margin of the 1200 grade.
The SLVT shares come from ``make check-vt-signoff`` on ``final.def`` of each level, the
netlist that sign-off reads.

Every own script passed in the square outline: flat timing in all eight places, port skew,
clock slew (0 pins over 60 ps in 12 sessions), scan enable (+829.5 ps), IR share (0.43% and
0.38% of 1.5% each), floorplan and scan of both levels, spares (farthest register 34.5 um
and 36.2 um from an island), scan shift of all 36 chains, SLVT, four-state, and the top's
models against the layout (-0.85 ps at SS, -0.43 ps at FF). The frame check is an RTL check:
it ran once, on the one RTL, in the tall build; the square's step only holds its design
file to the same runs.

Not checked or weak
-------------------

* The square partition's hold is +6.8 ps at FF, against +8.6 ps in the tall partition.
* The spine's busiest cut carries about 1,550 nets against the plan's 840, 14% more than
  the tall spine on the same tracks; it routed clean.
* The partition's scan stitching has the same walk back from the scan outputs as the top's
  had; no partition build has met the case, and sign-off's equiv would show it.
* The pins of the square outline are new and have no earlier abstract to compare with.
