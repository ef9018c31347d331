=============================
Bugaboo-ESS integration notes
=============================

``ess_top`` is a hard block of 243.81 x 520.02 um in ASAP7 with eight hardened
``ess_partition`` instances inside, each of 103.842 x 120.42 um. Its payload,
AHB, clock and reset pins are on the north edge with the scan bits of the
northern chains (``scan_in`` and ``scan_out`` bits 15:0, 32 and 35), and its
FEC pins, ``scan_en``, ``test_mode`` and the other scan bits on the south
edge. Signal pins are on M5 and M7. The supply enters on the block's M9
stripes, each a pin along its full length. The pins and registers are
specified in the Bugaboo-ESS interface specification, and this page gives what
the chip needs to connect and time the block.

From release 1.4 the block comes in two speed grades, with ``clk_core`` at
900 MHz or at 1.2 GHz (the 1200 grade). Both have the same outline, pins and
abstracts, and a chip built around the abstracts of release 1.2 takes either.
Their outside budgets, timing models and parasitics differ, so each grade has
its own hand-off folder, and the chip times the block with the budgets of the
grade it takes (see "Port timing" and "Speed grade 1200").

From release 1.5 the 900 MHz block also comes in a square outline, a top of
353.376 x 354.78 um around eight partitions of 158.544 x 79.11 um, for a chip
whose shaper slot is about as wide as tall. Its ports, pin names and outside
budgets are those of the 900 MHz grade, but its abstracts, pin places and
timing models are its own, so a chip built around the tall abstracts cannot take it (see
"Square outline"). Everything else on this page describes the tall outline
unless it says otherwise.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 20 20 42

   * - clock
     - 900 MHz grade
     - 1200 grade
     - use
   * - ``clk_core``
     - 1.111 ns
     - 0.833 ns
     - payload, FEC, unranking
   * - ``clk_fabric``
     - 2.222 ns
     - 2.222 ns
     - AHB-Lite (HCLK), 450 MHz
   * - shift
     - 10 ns
     - 10 ns
     - both clocks in the scan shift mode, ``scan_en`` high

``clk_core`` and ``clk_fabric`` are asynchronous. The block needs no phase
relation between them, and every crossing inside is synchronized. ``clk_core``
must run at no less than 0.8 times the frequency of ``clk_fabric`` (360 MHz
with ``clk_fabric`` at 450 MHz), because the guard after a CTRL write is
counted in ``clk_fabric`` cycles. Either clock may stop outside a reset. While
``clk_core`` is stopped, the AHB master makes no CTRL write and no table access.
The framer and the FEC encoder must be clocked by the same ``clk_core`` as the
block, and the AHB master by the same ``clk_fabric``.

Both clocks enter on the north edge, and the block builds its own trees. In the
routed top at SS the mean arrival at the registers is 483.5 ps for
``clk_core`` (476.1 to 489.8 ps) and 101.7 ps for ``clk_fabric`` (99.3 to
103.4 ps). The partitions' clock pins are driven 218.2 to 227.6 ps ahead of the
``clk_core`` mean, which is the partitions' own insertion delay, so that their
port registers are clocked with the spine's. These figures come from the clock
report of ``make top-final`` on the layout of commit 5347e03 (release 1.1).

The constraints of both levels limit the slew on clock paths to 60 ps at every
corner and in both modes (``set_max_transition -clock_path``), and both trees
are built to 48 ps. The limit and its derivation are in the plan's section on
clock slew. ``make clock-slew`` reads the slew at every pin of both trees on
the final layouts, and ``make signoff`` fails on any pin over the limit. The
worst pins on the layout of commit 5347e03 (ps):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - tree
     - SS
     - TT
     - FF
   * - ``ess_partition``, ``clk_core``, alone under its own constraints
     - 49.8
     - 40.1
     - 38.2
   * - ``ess_top``, ``clk_core``
     - 44.1
     - 40.0
     - 38.9
   * - ``ess_top``, ``clk_fabric``
     - 40.9
     - 30.8
     - 26.2
   * - ``clk_core`` pins of the eight partitions in the top
     - 17.1
     - 12.6
     - 10.8

The partition's timing models hold their clock insertion delay and every arc as
tables over the input slew at ``clk_core`` from 0 to about 320 ps. The top
drives that pin with at most 17.1 ps at SS, so the top reads the models near
their sharp-edge end, where the insertion delays under "Partition timing"
apply. The chip's own clock drivers are taken as a ``BUFx4`` cell at each clock
pin, as in the constraints.

Resets
======

``rst_core_n`` and ``rst_fabric_n`` are active low. They can be asserted and
released at any time, asynchronously, and are synchronized inside. The rules
are:

* Each reset must be held low for at least 40 ns, and for at least 36
  ``clk_core`` and 18 ``clk_fabric`` cycles if the clocks run slower.
* Both clocks must run while either reset is low.
* The resets can be used alone or together, in any order.
* The AHB master must drive ``htrans`` IDLE while ``rst_fabric_n`` is low.
* A core reset keeps the count table and TOTAL, and a fabric reset keeps the
  core running until it has drained, so neither needs a table reload.

``payload_ready`` and ``fec_valid`` fall combinationally when ``rst_core_n``
falls, through the reset synchronizer's asynchronous clear and a gate beside
each pin. A transfer at an edge within this reset-to-pin delay after the
assertion (see "Measured figures") is dropped like the blocks in flight,
and no transfer completes at a later edge. A beat offered on ``fec_data`` is
lost at a core reset. We expect the framer and the FEC encoder to be reset with
``rst_core_n``, so that they drop their side of such a transfer too.

Port timing
===========

The block is timed with these delays outside it, against the clock at its pin.
The inside figures follow from the period and the setup uncertainty of 3% of
each period (33.3 ps for ``clk_core`` at 900 MHz, 25 ps at 1.2 GHz, 66.7 ps for
``clk_fabric``). Hold is checked with an uncertainty of 8 ps at the slow and the
fast corner in both grades. The chip's own shares are the outside figures, so
they shrink with the 1200 grade while the AHB pins and the fabric chain's scan
pins keep theirs.

.. list-table::
   :header-rows: 1
   :widths: 32 12 14 14 14 14

   * - ports
     - clock
     - outside, 900 MHz
     - inside, 900 MHz
     - outside, 1200
     - inside, 1200
   * - ``payload_valid``, ``payload_data`` in, ``payload_ready`` out
     - ``clk_core``
     - 500 ps
     - 577.8 ps
     - 375 ps
     - 433 ps
   * - ``fec_valid``, ``fec_data`` out, ``fec_ready`` in
     - ``clk_core``
     - 555 ps
     - 522.8 ps
     - 417 ps
     - 391 ps
   * - ``scan_in[34:0]``, ``scan_out[34:0]``, functional mode
     - ``clk_core``
     - 555 ps
     - 522.8 ps
     - 417 ps
     - 391 ps
   * - ``scan_in[35]``, ``scan_out[35]``, functional mode
     - ``clk_fabric``
     - 555 ps
     - 1,600.5 ps
     - 555 ps
     - 1,600.5 ps
   * - AHB inputs and outputs
     - ``clk_fabric``
     - 1,100 ps
     - 1,055.5 ps
     - 1,100 ps
     - 1,055.5 ps

In the shift mode every scan pin has 3 ns outside of the 10 ns period in both
grades.

The payload and FEC pins are registered beside the pins, apart from the reset
gates on ``payload_ready`` and ``fec_valid``, so their timing does not depend
on the rest of the block. The SDC of each mode comes with the views.

Note that the outside delays count from the mean clock arrival at the block's
own registers, not from the clock pin. The port registers sit on the main
clock tree at that mean, so the chip's clock must reach the block's clock pins
earlier than the framer's, the FEC encoder's and the AHB master's registers by
the block's insertion delay. In the routed top that mean arrival is 483.5 ps
for ``clk_core`` and 101.7 ps for ``clk_fabric`` at SS, and the port registers
sit within 6.8 ps of it (``make top-final``, layout of commit 5347e03).

Partition timing
================

A chip that places ``ess_partition`` itself needs its timing models. Each is
written in a session with its corner alone, on the extracted wires of the
routed partition, from the functional constraints without their driving cells.
The figures below come from the models of the layout of commit 5347e03 (``make
partition-views``), at a sharp clock edge (the tables' first point, 0 ps). Every
path involving the SRAM rests on its typical-only view, so its figures are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - SS
     - TT
     - FF
   * - clock insertion delay, latest register
     - 222.0 ps
     - 164.6 ps
     - 133.1 ps
   * - clock insertion delay, earliest register
     - 194.2 ps
     - 142.2 ps
     - 112.2 ps

Models written before commit 0511821 left the extracted wires out, because the
extraction never reached the timer. At SS that made ``credit_return``'s clock
to output 289 ps where its wires give 338 ps, and the hold at
``dispatch_index`` 85 ps where they give 130 ps. Tops built on those models
were still met at every port in every place by flat timing, which reads the
wires of both levels.

The partition's port budget (722 ps outside and 389 ps inside, counted from
the mean arrival at its port registers, with 725 ps in and 755 ps out at the
scan ports after the revision) and the flat slack in every place are in the
partition port budgets document.

Top timing model
================

A chip can also time ``ess_top`` as a single cell, from its Liberty models:
``ess_top_ss.lib``, ``ess_top_tt.lib`` and ``ess_top_ff.lib`` for the
functional and scan-enable cases, and ``ess_top_shift_ss.lib`` and the like for
scan shift (see "Timing models" under "Hand-off folder"). Each is written from
the routed top in a session with its corner alone, on the top's shipped SPEF,
with the eight partitions as their own model of the same corner and case. The
functional models are written from the functional set, the crossings and the
scan-enable file without their driving cells, so ``scan_en`` has single-cycle
arcs to which the chip adds the two-cycle multicycle of the scan protocol. The
model holds setup and hold at every input and the clock to output at every
output, each against ``clk_core`` or ``clk_fabric`` at its pin, the delay arcs
from ``rst_core_n`` to ``payload_ready`` and ``fec_valid``, the insertion delay
of both clocks, and the ``VDD`` and ``VSS`` pins.

Every figure counts from the clock edge at the block's own clock pin and holds
no clock uncertainty, which the chip adds for its own clocks. The setup and
hold figures already carry the block's 5% OCV. The delay arcs (clock to output
and insertion delay) are written without it, and the chip's cell derate applies
to them as to any other cell. For example, the SS model gives ``fec_data[0]``
648.9 ps at 10 fF, which becomes 681.3 ps under the 5% late derate, against
680.9 ps in the layout (layout of commit 5347e03).

Model against layout
--------------------

``make top-model-compare`` times the routed top flat, with the partitions'
netlists and the extracted wires of both levels, and reads every payload, FEC
and AHB pin from a delay of 0 at its clock's edge and without uncertainty. It
runs two sessions on the same netlists and SPEF, one at SS and one at FF, each
with its corner alone. The SS model is held to the SS session at every figure.
The FF model is held to the FF session at its early figures, which are the ones
a chip reads from it for hold:

* the hold at the inputs and the early clock to output at the outputs
* the least delays from ``rst_core_n`` to ``payload_ready`` and ``fec_valid``
* the least insertion delays of ``clk_core`` and ``clk_fabric``

Both models are read at zero input slew and the 10 fF load of the constraints,
and the check fails where a figure differs by more than 2 ps or is missing on
either side. It covers all 345 payload, FEC and AHB pins at both corners. From
release 1.6 the hand-off also holds every model of both levels, the TT and shift
models included, at every pin and figure to the routed level timed with the
partitions as their models (see "Timing models" under "Hand-off folder").

The table gives a few pins of each interface from the run on the layout of
commit 5347e03 (release 1.1). The run on the top of release 1.3 (commit 837279b)
is recorded whole in runs/top-model-1.3.txt: every figure within 2 ps, the
largest difference -1.23 ps at SS and -0.64 ps at FF, both at the early clock to
output of ``fec_data[26]``. Figures are in ps, the model's with the 5% derate applied. At
SS they are setup over hold at the inputs and the late over the early clock to
output at the outputs. At FF they are the hold at the inputs and the early clock
to output at the outputs.

.. list-table::
   :header-rows: 1
   :widths: 22 14 18 18 14 14

   * - pin
     - clock
     - SS model
     - SS layout
     - FF model
     - FF layout
   * - ``payload_valid``
     - ``clk_core``
     - -218.9 / 356.5
     - -218.9 / 356.5
     - 247.1
     - 247.1
   * - ``payload_data[0]``
     - ``clk_core``
     - -194.9 / 357.6
     - -194.9 / 357.6
     - 248.3
     - 248.3
   * - ``payload_data[127]``
     - ``clk_core``
     - -219.5 / 368.6
     - -219.5 / 368.6
     - 253.7
     - 253.7
   * - ``payload_ready``
     - ``clk_core``
     - 833.7 / 674.2
     - 833.0 / 674.8
     - 419.4
     - 419.8
   * - ``fec_ready``
     - ``clk_core``
     - -183.2 / 374.1
     - -183.2 / 374.1
     - 247.6
     - 247.6
   * - ``fec_valid``
     - ``clk_core``
     - 796.8 / 595.0
     - 796.2 / 595.2
     - 363.2
     - 363.3
   * - ``fec_data[0]``
     - ``clk_core``
     - 681.3 / 583.4
     - 680.9 / 583.8
     - 354.3
     - 354.5
   * - ``fec_data[127]``
     - ``clk_core``
     - 679.1 / 585.9
     - 678.8 / 586.4
     - 354.7
     - 354.9
   * - ``hsel``
     - ``clk_fabric``
     - 375.5 / 12.0
     - 375.5 / 12.0
     - 13.2
     - 13.2
   * - ``haddr[2]``
     - ``clk_fabric``
     - 427.4 / 26.0
     - 427.3 / 26.0
     - 18.1
     - 18.1
   * - ``hwdata[31]``
     - ``clk_fabric``
     - 94.0 / 15.5
     - 94.1 / 15.5
     - 14.7
     - 14.7
   * - ``hreadyout``
     - ``clk_fabric``
     - 290.5 / 245.8
     - 290.6 / 246.2
     - 136.0
     - 136.3
   * - ``hrdata[0]``
     - ``clk_fabric``
     - 310.2 / 261.1
     - 310.2 / 261.3
     - 144.6
     - 144.8

The other early figures of the FF model, from the same run (ps, derated):

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - FF model
     - FF layout
   * - least delay, ``rst_core_n`` to ``payload_ready``
     - 169.1
     - 169.3
   * - least delay, ``rst_core_n`` to ``fec_valid``
     - 154.0
     - 154.2
   * - least insertion delay of ``clk_core``, rise / fall
     - 260.8 / 269.8
     - 260.8 / 269.8
   * - least insertion delay of ``clk_fabric``, rise / fall
     - 44.7 / 45.7
     - 44.7 / 45.7

Over all 345 pins the largest difference is -0.73 ps at SS and -0.45 ps at
FF, both at the early clock to output of ``fec_data[95]``, where the model
lies below the layout. It comes from reading the model's tables between their
load points. A negative setup or hold means that the data may arrive after, or
change before, the clock edge at the pin, because the clock reaches the port
registers well after it (the SS model's ``clk_core`` insertion delay is 441 to
547 ps, and that of ``clk_fabric`` 78 to 91 ps).

What the model leaves out
-------------------------

* The asynchronous reset bounds. The model writer forms setup checks at
  ``rst_core_n`` and ``rst_fabric_n`` against both clocks from the crossing
  constraints' one-period bound on the reset's assertion. They are no
  synchronous requirement, so from release 1.6 the script that writes the
  model (``flow/top/timing_model.tcl``) takes every setup, hold, recovery and
  removal check at these two pins out of it. The bound itself (1.111 ns from
  the pin without clock latency, 0.833 ns in the 1200 grade, and no hold check)
  is for the chip to apply, as the top's stand-alone constraint files do. The
  arcs from ``rst_core_n`` to ``payload_ready`` and ``fec_valid`` through the
  gates beside the pins stay in the model (298.9 ps and 269.6 ps at SS before
  derating, at zero input slew and the tables' least load, layout of commit
  837279b).
* The two-cycle multicycle of ``scan_en`` and its cut hold check, which a
  Liberty arc cannot carry. The functional model's ``scan_en`` arcs are
  single-cycle.
* Path exceptions with ``-through`` or ``-to``, which the model writer drops
  with a warning. They are the crossings' bounds into the synchronizers and
  from the held request and read registers, all inside the block, and the
  reset-to-pin bound above.
* The AHB inputs that nothing reads (``hburst``, ``hprot`` and ``htrans[0]``),
  which have no arcs.
* Anything inside a partition beyond its own model. The top's model takes the
  partitions' models as given, so a figure that passes through a partition
  (the scan pins, the insertion delay and the minimum period of ``clk_core``)
  is only as good as those models. No path from a payload, FEC or AHB pin
  passes through an SRAM, but any figure that does rests on the SRAM's
  typical-only view and is an estimate.

Table load
==========

After power-up the count table and TOTAL are undefined, and they must be loaded
before ENABLE is first set. The reference model gives the 1,024 table words and
TOTAL for the bound in use. The procedure:

1. Write CTRL with ENABLE 0 and CLEAR_ERROR 1 (0x4), which also clears
   ACCESS_ERROR.
2. Read STATUS until TABLE_READY is 1. It stays 0 for at least 8
   ``clk_fabric`` cycles after the CTRL write and until the blocks in flight
   have left.
3. Write TOTAL_LO, then TOTAL_HI, which commits TOTAL.
4. For each word address from 0 to 1,023, write TABLE_ADDR, TABLE_DATA_LO and
   TABLE_DATA_HI. The TABLE_DATA_HI write commits the word to all eight
   partitions. Unreachable words are written as zero.
5. Read the table back. For each partition to be checked, write TABLE_ADDR with
   the partition in bits 18:16, read TABLE_DATA_LO (which performs the read),
   then TABLE_DATA_HI, and compare.
6. Read STATUS. ACCESS_ERROR 1 means that some access since step 1 was
   answered with ERROR. With a bridge that posts writes, that ERROR never
   reached the loader, so the load must be repeated from step 1.
7. Write CTRL with ENABLE 1.

Each table write ends within 32 ``clk_fabric`` cycles, so step 4 takes at most
about 37,000 cycles (82 us). If any access ends with ERROR, the core was reset
or TABLE_READY fell. Check STATUS and restart from step 2. ACCESS_ERROR
(release 1.2) records such an ERROR until the next CTRL write with CLEAR_ERROR,
and polling STATUS leaves it alone. A write that ended
with ERROR may or may not have landed, but never in only some partitions.

BAD_INDEX is set when an index at or above TOTAL is seen. To clear it, write
CTRL with CLEAR_BAD 1, read STATUS until BAD_INDEX is 0, and write CLEAR_BAD
back to 0.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - port
     - width
     - use
   * - ``scan_en``
     - 1
     - shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - 1
     - 1 in scan test, bypasses the reset synchronizers, 0 in function
   * - ``scan_in``, ``scan_out``
     - 36, 36
     - bits 4\ *p* + 3 to 4\ *p* for partition *p*, bits 34 to 32 the top's
       ``clk_core`` chains, bit 35 its ``clk_fabric`` chain

Chains shift at 100 MHz with both clocks at 10 ns, and the longest chain holds
at most 1,500 flops. The synchronizers are not on the chains. With
``test_mode`` 1 the reset pins act directly on the registers, but for the AHB
slave's, which take ``rst_fabric_n`` through the slave's reset register (on the
``clk_fabric`` chain). The chains are
stitched in the layout, by location after placement and again by clock-tree
leaf after the tree, and their order is in each level's chain list
(``8_cts.chains.txt`` beside the routed database). Every spare flop is on no
chain. The chains of the top were stitched again for the new layout of
release 1.3, on the same ports; ACCESS_ERROR is now an ordinary register of the
AHB slave on the ``clk_fabric`` chain. The lengths in release 1.8:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - scan bits
     - chain
     - flops
   * - 4\ *p* to 4\ *p* + 3
     - the four chains of partition *p*, ``clk_core``
     - 1,416, 1,416, 1,416 and 1,417
   * - 32, 33 and 34
     - the top's ``clk_core`` chains
     - 1,440 each (1,437 to 1,438 in release 1.2)
   * - 35
     - the top's ``clk_fabric`` chain
     - 252 (248 in releases 1.0 and 1.1, 249 from the fix of release 1.2 to
       release 1.7.1)

``make scan-sim-top`` shifts a pattern through all 36 chains of the routed
netlists of both levels and checks every flop on the way.

Each level's hand-off folder holds a scan description (``ess_partition_scan.txt``,
``ess_top_scan.txt``) traced from the routed netlist, with every chain's ports,
clock, edge, length, inversion parity and flops in shift order. The top lists
bits 4\ *p* to 4\ *p* + 3 as the chains of ``u_partition_``\ *p*. ``make
handoff-scan`` writes both descriptions and runs the shift test of the routed
netlists from them, which checks the state of every flop. Chains 3 of each
partition (1,417 flops) and 35 invert from scan-in to scan-out, the others do
not.

Scan enable between shift and capture
-------------------------------------

Both sign-off modes hold ``scan_en`` constant, at 1 in the shift mode and at 0
in the functional mode, so neither times its change. The change is timed by
``ess_top_scan_enable.sdc``, which the top's layout reads after the functional
set and which comes with the hand-off. ``scan_en`` runs from the south edge
across the whole die into the partitions' own enable trees, and it takes two
cycles for that. The tester must keep to this protocol:

* ``scan_en`` changes no sooner than one cycle of each clock after the last
  active edge of the phase that it ends (the last shift edge, or the capture
  edge).
* It then stays stable for at least two cycles of each clock before the first
  active edge of the next phase, 2,222 ps for ``clk_core`` (1,666 ps in the
  1200 grade) and 4,444 ps for ``clk_fabric`` at the functional periods.

The constraint file states this as a two-cycle multicycle from an edge at the
block's registers, with no hold check, since the one-cycle wait after the last
edge stands for it. Inside a partition the enable tree is built to one
``clk_core`` cycle from the partition's ``scan_en`` pin, with a hold check from
the same edge, as ``ess_partition_scan_enable.sdc`` states. The partition's
functional models carry these single-cycle arcs, so the top's layout times the
enable into the partitions through them. Flat timing runs the two sign-off
modes and does not time the enable across the levels; ``make
scan-enable-timing`` does, under the top's file. In the hand-off the change is
the scan_enable case of both levels' constraint files and models.

Spare cells
===========

Both levels carry islands of spare cells for fixes in the metal layers alone.
The plan (section "Spare cells") derives their mix, number and spread.
``flow/partition/spares.txt`` and ``flow/top/spares.txt`` list their cells and
clocks, and the outline's settings file (``constraints/outline_tall.sdc``) their
boxes. The square outline's islands are given under "Square outline". Every
register and clock gate lies within 40 um of an island's centre. On the layout
of commit 5347e03 the farthest lies 33.3 um away in the partition and 36.2 um
in the top.

.. list-table::
   :header-rows: 1
   :widths: 16 34 22 28

   * - level
     - islands, box centres (um)
     - flops clocked from
     - tie nets
   * - partition
     - ``w0`` to ``w2`` at x = 6.1, ``a0`` to ``a2`` at x = 43.7, ``b0``
       to ``b2`` at x = 71.2, each at y = 20.0, 59.9 and 99.9
     - ``u_root_gate.u_gate/GCLK`` (``clk_core``)
     - ``spare_<island>_tie0`` and ``tie1``, both low
   * - top
     - ``t00`` to ``t12`` at x = 121.9, y = 7.6 to 512.5, about 42.1 apart
       (``t00`` in the south strip, ``t12`` in the north strip)
     - ``clk_core``, but ``clk_fabric`` in ``t10`` and ``t11``
     - ``spare_<island>_tie0``

A partition island holds 24 cells (3 ``SDFHx1``, 2 ``TIELOx1`` and 19 gates),
a top island 15 (2 ``SDFHx1``, 1 ``TIELOx1`` and 12 gates), in the order of
the plan's mix table. Spare ``spare_<island>_<nn>`` is the cell of index *nn*
in that order. In each island every input is on a tie net, every output is
open, the cells are fixed, and the gates, ties and tie nets are marked
don't-touch. The spare flops' clock pins sit on leaves of their domain's tree.
A partition thus holds 216 spares (27 flops) on 18 tie nets, and the top 195
(22 flops on ``clk_core`` and 4 on ``clk_fabric``) on 13 tie nets, about 1% of
each level's cells.

From the spare stage on, placement blockages cover the free sites of each
island box, so that legalization and repair keep design cells out of it. The
final stage of each level removes them before fill, so the free sites get
fillers and the wells of the island rows reach their taps.

A metal-only fix takes a spare from the nearest island, moves its inputs from
the tie net onto the design's nets and its output onto the loads it is to
drive, then reroutes the changed nets with no cell moved, added or removed.
A fix that takes a spare flop threads it into the chain of its clock leaf. Its
``SI`` goes to the ``QN`` net of the chain flop nearest to it on the same
leaf, the next flop's ``SI`` moves to the spare's ``QN``, and its ``SE`` moves
from the tie net to the nearest ``scan_en`` net. The chain list then gains the
spare after that flop, with one more inversion. The longest chain holds 1,438
flops, so no chain reaches the 1,500-flop limit this way.

``make eco-trial-partition`` and ``make eco-trial-top`` connect one spare
buffer in this way on a scratch copy of each level and stream its GDS, and
``signoff/trial/`` holds the configurations that judge such a change against
the routed level with the frozen base layers, pins and outline
(runs/eco-trial.rst). A real fix writes the list of the spares it takes, which
the spare check and the floorplan and scan check read, so that they hold every
other spare to the plan and count a used flop as a scan flop.

The metal fix of release 1.2 took nine spares of island ``t11`` beside the AHB
slave (plan, section "Metal fix of release 1.2"). The top of release 1.3 is laid
out afresh from the RTL, which holds that logic, so all 195 of its spares are
free again.

Views
=====

Every view is built by the Makefile from a clean checkout, and ``make handoff``
gathers them with the budget set and the flat timing tables (next section). The
partition's layout and functional models come from ``make partition-views``, the
top's layout and abstract from ``make top-final`` and ``make top-handoff-views``,
and the views of the stand-alone hand-off from four parts in ``mk/handoff/``:
``make handoff-constraints``, ``handoff-models``, ``handoff-scan`` and
``handoff-spares``, each for the build that ``GRADE`` and ``OUTLINE`` select.
The GDS of the top holds the partition's GDS as instances. The SRAM has no
layout in the kit and stays an empty cell in both. ASAP7 has one set of
extraction rules, so each level's one SPEF serves every corner. Every timing
view is written in a session of one corner, since with several corners loaded
the fast view picks up slow figures.

Hand-off folder
===============

``make handoff`` gathers what the chip needs of both levels into
``build/handoff/``, with a ``SHA256SUMS`` list of every file and a
``MANIFEST.txt`` that says what changed since the last release. It holds one
folder per build, ``grade-900``, ``grade-1200`` and ``square-900``, each with the
folders ``ess_partition``, ``ess_top``, ``checks``, ``budget`` and ``flat`` and a
guide, ``GUIDE.rst``. For each build it makes both levels to their final layouts
first, then the views, then the folder, and last it runs the stand-alone timing
sessions on the folder itself, which fail the target on any miss. On a build
whose layouts stand already and must not be remade, ``make handoff
HANDOFF_AS_BUILT=1`` takes every build's layouts as they are.

From release 1.6 a folder stands alone. A chip team times, integrates, tests and
repairs the block with its own tools, the kit's Liberty and the SRAM's, and no
file of this checkout. The checkout's constraint files stay out of the folder,
because they source the sign-off command's SDC procedures for
``at_mean_arrival``, which no other timer has. In their place each level has one
constraint file per timing case and corner, written by the timer itself from
the checkout's files on the routed layout.

Timing cases
------------

Each level is timed in three cases. Both sign-off modes hold ``scan_en``
constant, so the third case, its change between shift and capture, has a
constraint file of its own at each level (``ess_partition_scan_enable.sdc`` and
``ess_top_scan_enable.sdc``), read after the functional set. The partition's
file is what the flow read as an untie in its setup script up to release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - case
     - ``scan_en``
     - ``test_mode``
     - constraint files of the checkout, after the settings
   * - func
     - 0
     - 0
     - ``ess_partition_func.sdc``; ``ess_top_func.sdc``,
       ``ess_top_crossings.sdc``
   * - shift
     - 1
     - 1
     - ``ess_partition_shift.sdc``; ``ess_top_shift.sdc``,
       ``ess_top_crossings.sdc``
   * - scan_enable
     - changes
     - 0
     - the func lists, then ``ess_partition_scan_enable.sdc`` or
       ``ess_top_scan_enable.sdc``

The partition keeps one ``clk_core`` cycle from the mean arrival at its port
registers for its own enable tree, with a hold check from the same edge. The
top's file gives ``scan_en`` the two cycles of the scan protocol from its pin
(see "Scan enable between shift and capture"), as a multicycle of 2 with no hold
check. Its delay against ``clk_core`` reaches only the core's registers and the
partitions' enable pins, and its delay against ``clk_fabric`` only the fabric
chain's registers in the AHB slave: the two clocks have no phase relation, so
the pairs launched by one and captured by the other are cut (up to release 1.6
they were timed, at 1.2 GHz on a common period of 829 ns). Both reference
registers are found before ``scan_en`` gets a delay, and the functional set
reads the crossings before its budgets' searches, so that no session meets a
pair of clocks without a common period and none prints a warning.

In the shift case the partition's files hold the scan flops' own enables (their
SE pins) at 1, and leave the test enables of its nine clock gates
(``ICGx1_ASAP7_75t_L``) free; ``scan_en`` reaches only those and is timed from
the ports' 3 ns. Up to release 1.6 they held ``scan_en`` at 1 at the port, which
reached the gates' test enables, and with the kit's Liberty OpenSTA passes no
rising edge through a gate whose test enable is a constant 1: an OpenSTA session
of the partition's shift case left 5,690 of 5,692 register data inputs untimed,
and took an ungated register as every port's reference. Sign-off times shift on
its own copies of the kit's Liberty, which did not show it. An open gate passes
the clock whatever its enables do, so the new form times the same paths, and
the gates' test-enable checks beside them.

The resets are handed off as the constraints hold them. The partition's
``rst_core_n`` is registered at its port, so it is a synchronous input timed at
its port budget like any other. The top's ``rst_core_n`` and ``rst_fabric_n``
clear the reset synchronizers asynchronously; the top's constraints bound their
assertion to one core period and cut their hold, so they carry no clocked
check, and the chip applies the bound and the reset length of the interface
specification (section "Resets"): at least 40 ns, 36 ``clk_core`` and 18
``clk_fabric`` cycles. The arcs from ``rst_core_n`` through the gates beside the
pins to ``payload_ready`` and ``fec_valid`` stay in the top's models as delay
arcs.

Files of a folder
-----------------

.. list-table::
   :header-rows: 1
   :widths: 38 42 20

   * - file (each level, ``LEVEL`` = ``ess_partition`` or ``ess_top``)
     - holds
     - made by
   * - ``LEVEL/LEVEL.gds``
     - layout, the SRAM as an empty cell, the top with the partition's GDS
       as instances
     - ``make partition-final``, ``make top-final``
   * - ``LEVEL/LEVEL.lef``
     - abstract: the partition's pins on M4 and M6 at the west edge and M6
       supply stripes, the top's pins on M5 and M7 at the north and south
       edges and M9 supply stripes
     - ``make partition-views``, ``make top-handoff-views``
   * - ``LEVEL/LEVEL.v``, ``LEVEL.spef``, ``LEVEL.def``
     - routed netlist, extracted parasitics for every corner (with the kit's
       via resistances, byte for byte sign-off's apart from the date), routed
       layout
     - ``make partition-final``, ``make top-final``
   * - ``LEVEL/constraints/LEVEL_CASE_CORNER.sdc``
     - stand-alone constraints of one case (func, shift, scan_enable) and
       corner (ss, tt, ff)
     - ``make handoff-constraints``
   * - ``LEVEL/LEVEL_CORNER.lib``
     - functional model, with the scan-enable case's arcs
     - ``make partition-views``, ``make handoff-models``
   * - ``LEVEL/LEVEL_shift_CORNER.lib``
     - shift model
     - ``make partition-shift-models``, ``make handoff-models``
   * - ``LEVEL/LEVEL_scan.txt``
     - scan chains: ports, clock, edge, length, inversion parity and flops in
       shift order, the shift and capture settings
     - ``make handoff-scan``
   * - ``LEVEL/LEVEL_spares.tsv``
     - every spare cell with its type, place, island, clock and tie nets
     - ``make handoff-spares``
   * - ``LEVEL/LEVEL_power.txt``
     - power at the full workload and static IR drop, with the sign-off run
       that gave them, and the abstract's supply pins
     - ``make handoff-spares``
   * - ``checks/constraints``, ``models``, ``scan``, ``spares``, ``signoff``
     - every comparison and check that the views were held to, per port, and
       the folder against sign-off's own reports
     - ``make handoff``
   * - ``checks/new_user.txt``
     - a new user's OpenSTA sessions on a copy of the finished folder, as the
       guide says, each worst setup and hold
     - ``make handoff`` (``scripts/handoff_new_user.sh``)
   * - ``budget/``
     - the settings files of the build and the sign-off's port entries of
       the partition (``ess_partition_ports.toml``)
     - ``make handoff``
   * - ``flat/``
     - flat timing of every partition port bit in all eight places (see
       "Budget set")
     - ``make flat-timing``
   * - ``GUIDE.rst``
     - what each file is, the order in which a timer reads them, the kit's
       Liberty by name, what the chip applies and the figures each view was
       held to
     - ``make handoff`` (``scripts/handoff_guide.py``)

Reading the constraints
-----------------------

A timer session reads one corner alone: the kit's LVT and SLVT Liberty of the
corner and ``fakeram7_128x64.lib`` (typical view only, which the constraint
files derate by 10%), for the top also the partition's model of the same corner
from the sibling ``ess_partition`` folder (the functional model in the func and
scan_enable cases, the shift model in the shift case), then the netlist, the
SPEF and one constraint file. Each constraint file sets every clock propagated
and gives the period and uncertainties as numbers. Every port delay counts from
a register written out as its ``-reference_pin``: for ``ess_top`` the one that
sign-off's own session counted from at that mode and corner (read from its
constraints as applied, ``scripts/signoff_reference.py``, since release 1.7.1),
for ``ess_partition`` the one that ``at_mean_arrival`` picked in that corner's
session of the checkout. Every object is named as the
routed netlist writes it. That register can differ from corner to corner,
which is why there is one file per corner. ``square-900``'s files hold the
square outline's budgets. The generator (``scripts/handoff_constraints.tcl``)
fails where a port delay comes back without its reference pin, where a clock is
not propagated, on any command that the checkout's files never ran, and where a
fresh read of its own output in an empty folder warns.

Each file is held to the checkout by two sessions of the same level, case and
corner: one of the checkout (routed netlist, the shipped SPEF, the checkout's
constraints) and one that runs in an otherwise empty folder and reads only the
hand-off folder and the kit's Liberty. Worst setup and hold at every input and
output port bit, every port delay with its reference pin as the timer reports
it, and the worst internal setup and hold must agree within 1 ps.

Against sign-off
----------------

Each folder is held to sign-off's own reports of its build
(``make handoff-signoff-compare``, ``scripts/signoff_paths.tcl``,
``scripts/compare_signoff_timing.py``). For each level, mode (func, shift) and
corner (SS, FF), sign-off's worst setup and worst hold path are timed on the
folder, in a session that reads only the folder and the kit as the guide says,
stage by stage: each cell and net delay, the launch and capture clock
latencies, reconvergence pessimism, uncertainty and the required time. The
folder's worst setup and hold slack of the mode and corner must equal
sign-off's within 1 ps, and so must the slack of sign-off's path; a stage that
moves by more than 0.1 ps is named. The folder's SPEF of each level must equal
sign-off's extraction apart from its date, and sign-off's SS, TT and FF
extractions must be one file. Since commit 75ff9f1 the TT corner is compared
too (release 1.7.1's folders compared SS and FF in their own run, and TT in a
run of that commit on them, ``runs/handoff-signoff-tt.txt``); the scan_enable
case is not, since sign-off times none.

Up to release 1.6 the folder's SPEF was the flow's own extraction, which counts
every via as a short, since the kit's tech LEF and extraction rules give no via
resistance; sign-off extracts with the kit's RC file's via resistances. Timed on
its folder, the tall top at 900 MHz had +9.7 ps of hold at FF where sign-off
reports +3.3 ps: every clock buffer ran faster, and the capture branch, 14
buffers deep against the launch branch's 7, gained 9.4 ps more
(``runs/handoff-signoff-timing.rst``). From release 1.7 the flow extracts the
final SPEF from the routed DEF with the kit's via resistances
(``flow/extraction/extract.tcl``), and the views, stand-alone files, models and
flat timing are all made on it. The order in which a session reads the SPEF and
a stand-alone file does not matter: those files ask for no arrival while they
are read, so a load that they set is timed as read (the same session gave the
same slack in either order).

A miss can be listed with its cause (``SIGNOFF_COMPARE_KNOWN``), and the
comparison then fails once the listed miss matches, so that a list cannot
outlive its cause. Release 1.7 listed the tall top's func setup at SS
(+1.21 ps, another reference register than sign-off's); release 1.7.1, whose
top files count from sign-off's own reference registers, lists none. Before the partition's shift
constraints changed (see "Timing cases"), its shift mode missed in every
folder.

Timing models
-------------

The models are written one corner a session from the routed layout on its
shipped SPEF, without the constraints' driving cells, since the chip gives its
own. The partition's functional models are the ones that the top's layout and
sign-off read. They are written from the functional set and the partition's
scan-enable file. The top's functional models are written from the scan_enable
case (the functional set, the crossings and ``ess_top_scan_enable.sdc``) with
every partition as its functional model, so that ``scan_en`` has arcs. The shift
models are written from each level's shift case, the top's with every partition
as its shift model. The writer turns the top's reset bound into setup checks
against both clocks, so the model writer's script takes every clocked check at
``rst_core_n`` and ``rst_fabric_n`` out of the top's models and keeps the delay
arcs to ``payload_ready`` and ``fec_valid``. A Liberty cell cannot hold the
two-cycle multicycle of ``scan_en``, the reset bounds or the crossings'
exceptions either. ``checks/models/model_notes.txt`` lists them per level and
case, and the chip applies them beside the model.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - model
     - written from
     - links
   * - ``ess_partition_CORNER.lib``
     - func and the partition's scan-enable file
     - the SRAM's Liberty
   * - ``ess_partition_shift_CORNER.lib``
     - shift
     - the SRAM's Liberty
   * - ``ess_top_CORNER.lib``
     - scan_enable (func, crossings, scan-enable file)
     - ``ess_partition_CORNER.lib``
   * - ``ess_top_shift_CORNER.lib``
     - shift and crossings
     - ``ess_partition_shift_CORNER.lib``

Each model is held to the routed level timed in its own case and corner on the
shipped SPEF, the top with the partition's model of the same case and corner:
setup and hold at every input against each of its clocks, clock to output
(maximum and minimum) at every output, the delay arcs and each clock's
insertion delay, within 2 ps. Each comparison runs in three conditions: no input slew and
10 fF on the outputs, where a table is read at its first index; the
constraints' port driver (``BUFx4_ASAP7_75t_L``) on every input, the clock pins
included, with 10 fF; and that driver with 30 fF on every output. Both sessions
of a condition hold the same driver, slew and load at every port, and the
comparison fails where they differ. The top's ``scan_in`` pins run up to about
100 um of wire to their first cell, at the die's edge; a Liberty pin holds one
lumped capacitance, so under the driver the model's input is slower than the
layout's, where the wire's resistance shields its capacitance. Those figures are
listed misses in the two driven conditions, each held to 16 ps (the square top's
largest is 13.5 ps), and the guide
states them. Buffers at the pins made the models hold, but cost flat hold at the
payload pins and the spine's share of ``scan_in``. The functional model is
compared in the func and the scan_enable case. TT is no sign-off corner, so the TT models are held to
sessions at TT of the same kind. The comparison times the model as one cell in
a wrapper netlist under the routed level's own port constraints with every port
delay at 0 from its clock and no uncertainty, so each port's slack is the
figure that the model states (``scripts/model_timing.tcl``,
``scripts/compare_models.py``). ``make top-model-compare`` still holds the top's
SS and FF functional models against flat timing at the payload, FEC and AHB
pins.

Scan description, spares and power
----------------------------------

Each level's scan description is traced from its routed netlist and held to
the stitching stage's chain list. It gives every chain's scan-in and scan-out
port, clock, edge, length, inversion parity and flops in shift order, and the
levels of ``scan_en`` and ``test_mode`` in shift and capture. The top lists its
bits 4\ *p* to 4\ *p* + 3 as chains 0 to 3 of ``u_partition_``\ *p*. The scan
shift test of both routed netlists is driven from the descriptions and checks
every flop's state.

The spare list is read from the routed DEF, and the spare check runs on the
folder's own copy of that DEF; the list must hold exactly the spares that the
check counts, each at the place, island, clock and nets that the DEF gives.
The power note takes power at the full workload and static IR drop from the
sign-off report of the build's configuration, which must have read the shipped
DEF, and the supply pins from the folder's abstract. It holds the report's macro
group to the macros' instances in the same report within 1%: the partition's
eight SRAM rows of its instance table, and the top's eight partitions at the
power of the partition's own sign-off run. Up to release 1.6 the partition's
limits added 2.5 mW per SRAM on top of the bank's own Liberty power, so the
macro group held twice the banks' power; a note now fails on such a report. Power and IR drop rest on
the SRAM's typical-only view and are estimates.

Figures of the hand-off
-----------------------

The figures below come from ``make handoff`` in the release run of 1.7.1 (commit
d13b405, ``runs/release-1.7.1.rst``) and stand in each folder's ``checks/`` and guide.
Every stand-alone file agreed with the checkout at every port bit, port delay, reference
pin and internal worst, with no difference at all (54 comparisons over the three folders).
The models' largest differences over the three conditions, model minus layout, in ps:

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - model, SS / TT / FF
     - ``grade-900``
     - ``grade-1200``
     - ``square-900``
   * - ``ess_partition``, every case
     - +0.88 / +0.61 / +0.45
     - +0.77 / +0.51 / +0.42
     - +1.39 / -1.18 / -1.03
   * - ``ess_top``, every case
     - +1.90 / +1.77 / +1.96
     - -2.00 / -1.70 / +1.90
     - +1.15 / +1.05 / +0.98
   * - ``ess_top``, listed ``scan_in`` figures under the driver (16 ps bound)
     - -7.19 setup
     - -4.81 setup
     - -13.52 setup

Against sign-off's own reports, every level, mode and corner agreed within 1 ps with
nothing listed: every top figure of the three folders within 0.05 ps, since the top's
files count from sign-off's own reference registers; the largest others were +0.71 ps
(tall partition at SS), -0.49 ps (1.2 GHz partition at SS) and +0.28 ps (square partition
at SS). Each folder's SPEF equals sign-off's extraction, and the new user's sessions
passed on all three folders (18 each). The scan descriptions held the shift test of both
routed netlists, and the spare check passed on each shipped DEF with the lists equal to
what it counts.

Changes since release 1.6
-------------------------

* Each SRAM's power is counted once, from its Liberty. Every power and IR
  figure of the sign-off runs, the power notes and these notes is lower than
  in release 1.6, whose figures counted each bank twice.
* ``LEVEL.spef`` is extracted with the kit's via resistances and equals
  sign-off's; every stand-alone file and model is written again on it, and the
  folder is held to sign-off's own reports (``checks/signoff/``).
* The top's layout of every build is new and signed off again: its stages now
  time against the partition views made on the new parasitics, and its
  scan-enable case cuts the pairs between its two clocks. Its abstract's pins
  stand where they stood (the square top now places them from its release 1.6
  abstract). The partitions' layouts are release 1.6's byte for byte.
* The models are also held with the constraints' driver and at 30 fF.
* A new user's sessions on each finished folder are part of ``make handoff``
  and fail on any warning.

Changes since release 1.5
-------------------------

Release 1.6 keeps every layout, netlist, parasitic file and abstract of
release 1.5, byte for byte, and the partition's functional models. What a
chip reads changes:

* Each level has stand-alone constraint files per case and corner in
  ``constraints/``, and the checkout's constraint files leave the folders. A
  chip's scripts that read the grade's settings file and the mode files now
  read one file a session.
* Each level has shift models beside the functional ones. The top's
  functional models hold ``scan_en`` arcs and no clocked check at the reset
  pins.
* Each level has its scan description, spare list, routed DEF and power note,
  and each folder its guide and ``checks/``.
* ``budget/`` keeps the settings files and the sign-off's port entries, and no
  longer the mode files.

Changes since release 1.4
-------------------------

Release 1.5 adds the square outline beside the tall one. The tall outline's
folders and every file in them are those of release 1.4.

* ``square-900`` is new: both levels' GDS, netlists, parasitics, abstracts and
  SS, TT and FF models in the square outline at 900 MHz, its partition budget
  and its flat timing in all eight places.
* Its abstracts are new (``ess_top`` 353.376 x 354.78 um, ``ess_partition``
  158.544 x 79.11 um), with every pin on the same edge and layers as in the
  tall abstracts but in a new place, so a chip's floorplan and routing to the
  block are its own for this outline.
* Its constraint files read ``grade_900.sdc`` and then ``outline_square.sdc``.
  The outside budgets at the top's pins are those of the 900 MHz grade.

Changes since release 1.3
-------------------------

Release 1.4 adds the 1200 grade beside the 900 MHz grade of release 1.3. The
RTL, the register map, the outlines and every pin of both abstracts are those
of release 1.3, so the chip's floorplan and routing to the block stand for
either grade.

* The hand-off holds one folder per grade, ``grade-900`` and ``grade-1200``,
  each laid out as the folder of release 1.3 was. A chip's scripts that named
  ``build/handoff/ess_top`` now name the grade's folder.
* ``grade-900`` holds the 900 MHz grade. Its layouts are those of release 1.3,
  and with ``grade_900.sdc`` read first its constraints time the block as
  those of release 1.3 did.
* ``grade-1200`` is new: both levels' GDS, netlists, parasitics and SS, TT and
  FF models at 1.2 GHz, the grade's partition budget and its flat timing in all
  eight places.
* The constraint files of both grades now begin with the grade's settings file
  and read its variables, so they can no longer be read alone (see above).
* At the 1200 grade the chip keeps 375 ps outside at the payload pins and
  417 ps at the FEC pins and the ``clk_core`` scan pins, where the 900 MHz grade
  gives it 500 and 555 ps. The AHB pins, ``scan_in[35]`` and ``scan_out[35]``
  and the shift mode keep their budgets.

Changes since release 1.2
-------------------------

Release 1.3 changes the stream start and the hold of ``ess_top`` in its RTL
(interface specification, sections "Stream start" and "Block format and FEC
output"; release notes). The hand-off holds the same files as in release 1.2.

* ``ess_partition``'s files, the budget set and the constraint files are those
  of releases 1.1 and 1.2, byte for byte.
* ``ess_top.gds``, ``ess_top.v``, ``ess_top.spef`` and the three models come
  from a new layout of the top, built by the flow from the RTL as in release
  1.1: every layer of the GDS changes. The outline and every pin of
  ``ess_top.lef`` are those of release 1.2 (``make pins-compare`` against
  ``reference/release-1.2``), so the chip's floorplan and routing to the block
  stand.
* The register map is that of release 1.2: ACCESS_ERROR and CLEAR_ERROR are now
  in the RTL.
* The scan chains of the top are stitched again by the flow, so their order
  and lengths differ from release 1.2's, on the same ports (see "Scan").
* ``payload_ready`` behaves as "Payload after ENABLE" below describes.

Payload after ENABLE
--------------------

What the chip's framer sees, from release 1.3 (interface specification,
section "Stream start"):

* After the CTRL write that sets ENABLE, ``payload_ready`` rises at the third
  to sixth ``clk_core`` edge after the ``clk_fabric`` edge that ends the
  write's data phase (one edge more where the two edges fall within the
  synchronizer's window). Release 1.2 raised it at the third edge every time.
  The wait of up to three cycles puts the first pair of the stream into its
  row's dispatch slot.
* After a core reset with ENABLE at 1, ``payload_ready`` rises at the twelfth
  ``clk_core`` edge after ``rst_core_n`` is first sampled high (ninth in
  release 1.2).
* If the framer has no word when ``payload_ready`` rises, ``payload_ready`` is
  high for that one cycle and then again every fourth cycle until a word is
  taken. A framer that offers its first word whenever it has one needs no
  change: ``payload_valid`` may rise at any time and stay high.
* From the first word taken, ``payload_ready`` falls only for backpressure.
  Every stall of the FEC encoder ends the stream and starts it again in the
  same way once the encoder takes beats again, which costs no beat.
* With ``payload_valid`` and ``fec_ready`` held high, every pair leaves 140
  ``clk_core`` cycles after it is complete, one beat per cycle, at every start.
  With gaps in ``payload_valid`` a pair may leave up to 3 cycles later.

Changes since release 1.1
-------------------------

Release 1.2 changes one register of the AHB-Lite slave: STATUS bit 3 is
ACCESS_ERROR and CTRL bit 2 is CLEAR_ERROR, both reserved in release 1.1 (the
interface specification, section "Access error"). The table-load procedure
above uses them. Nothing else at the pins changes. The hand-off holds the same
files as in release 1.1, with ``MANIFEST.txt`` added. ``ess_partition``'s files, the budget set and the constraint files are
those of release 1.1. The files of ``ess_top`` come from the fixed top:

* ``ess_top.gds`` differs in the metal layers M1 to M7 and the via layers V1
  to V6, the masks to remake (``build/fix/top/layers.txt`` in a build of
  commit 81c8423). Every placed cell,
  M8, M9 and V7 and V8 are unchanged.
* ``ess_top.v`` has nine spares of island ``t11`` connected, ``spare_t11_12``
  as the ACCESS_ERROR register, and the moved inputs of ``hrdata_q[3]`` and
  ``read_hi_q[7]``. ``ess_top.spef`` and the three models come from the fixed
  layout.
* ``ess_top.lef`` keeps every pin where release 1.1 put it (``make
  pins-compare``).
* The top's ``clk_fabric`` scan chain holds 249 flops.

Changes since release 1.0
-------------------------

The hand-off holds the same files as in release 1.0. Against the layout of
commit 0511821, the layout of commit 5347e03 changes them as follows:

* The GDS, netlists and SPEF of both levels contain the spare islands, and so
  do the timing models written from them.
* The abstracts keep every pin where release 1.0 put it, as ``make
  pins-compare`` against a build of commit fd5db1c shows for both levels.
* The top's ``clk_core`` insertion delay grew by 43.5 ps at SS (mean arrival
  483.5 ps against 440.0 ps). Its tree has three more buffer levels, 15 from
  the pin to every register against 12, because the spare flops add 22
  ``clk_core`` sinks along the spine. The partitions' clock pins are still
  driven 218.2 to 227.6 ps ahead of the mean, so the port budgets, which count
  from the mean, stay as they were. The top's models carry the new insertion
  delay.
* The top's FF model is now compared with the layout, as the SS model was (see
  "Model against layout").

Measured figures
================

These are the figures of the 900 MHz grade, whose layouts are those of release
1.3. The 1200 grade's follow in "Speed grade 1200" below. The tops have been laid
out again since (release 1.8 for the slave's reset register); the sign-off
figures of the current layouts are in the README and the release run records.

Each figure names the run it comes from. The partition's layout is that of
commit 5347e03 (releases 1.1 to 1.3), signed off again with the RTL and
testbench of release 1.3. The top's is the layout of commit 837279b, signed off
with ``signoff run --record`` (runs/signoff.csv). Power and IR drop involve the
SRAM's typical-only view and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 38 30 32

   * - figure
     - value
     - source
   * - setup and hold slack of a partition, worst of SS, TT and FF
     - +174.6 ps and +8.6 ps
     - partition sign-off
   * - setup and hold slack of the top with the partitions as models
     - +172.8 ps and +6.0 ps (release 1.7; +148.2 ps and +3.3 ps in release
       1.3 to 1.6, +178.1 ps and +7.6 ps in release 1.2)
     - top sign-off
   * - flat slack at the partitions' ports, all eight places
     - setup at least +187 ps (``scan_in``) and hold at least +6 ps
       (``result_data``), release 1.7
     - ``make flat-timing``
   * - power of one partition, sustained workload, TT
     - 23.2 mW, each SRAM counted once (release 1.7; releases up to 1.6
       gave 43.2 mW, counting each bank twice)
     - partition sign-off
   * - power of the block, sustained workload, TT
     - 195.2 mW, the eight partitions included (release 1.7; 355.1 mW up
       to release 1.6)
     - top sign-off
   * - static IR drop inside a partition (share 1.5%)
     - 0.47% (3.3 mV) on the worst rail, release 1.7
     - partition sign-off, ``make ir-share``
   * - static IR drop on the top grid (share 1.5%)
     - 0.53% (3.7 mV) on the worst rail, release 1.7
     - top sign-off, ``make ir-share``
   * - reset-to-pin delay, ``rst_core_n`` to ``payload_ready`` and
       ``fec_valid``, SS
     - 298.9 ps and 269.6 ps before derating, at zero input slew and the
       least load
     - top SS model (``make top-handoff-views``)
   * - longest scan chain
     - 1,440 flops; the top's ``clk_fabric`` chain 249
     - chain lists of both flows
   * - cells
     - 21,490 in a partition and 17,445 in the top, spares included (216
       and 195), 189,365 over both levels as routed (168,354 at synthesis)
     - final reports of ``make partition-final`` and ``make top-final``,
       sign-off's ``all_levels_cells``

The power was measured with the activity of the sustained workload, without
cell delays, so glitch power is left out. Each partition counts with the power
of its own run. The two IR shares add up to the 3% per rail that the block may
drop, and the two levels use 1.59% of it.

Speed grade 1200
----------------

The 1200 grade's figures come from its fourth build, at commit 9635885, signed
off with ``signoff run --record`` at both levels, and from ``make flat-timing
GRADE=1200`` on it (run record "Speed grade 1200"). Power and IR drop involve
the SRAM's typical-only view and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 38 30 32

   * - figure
     - 900 MHz grade
     - 1200 grade
   * - setup and hold slack of a partition, worst of SS, TT and FF
     - +174.6 ps and +8.6 ps
     - +31.5 ps and +8.7 ps
   * - setup and hold slack of the top with the partitions as models
     - +172.8 ps and +6.0 ps (release 1.7)
     - +42.6 ps and +8.3 ps (release 1.7; +15.6 ps and +6.1 ps in 1.4 to
       1.6)
   * - flat slack at the partitions' ports, all eight places
     - setup at least +173 ps (``scan_in``) and hold at least +6 ps
       (``result``), release 1.7.1 (1.7: +187 and +6 ps)
     - setup at least +49 ps (``scan_in``) and hold at least +8 ps
       (``result``), release 1.7.1 (1.7: +61 and +4 ps); the top's own payload
       and FEC ports +13 ps of hold flat (1.7: -2.4 ps)
   * - power of one partition, sustained workload, TT
     - 23.2 mW (release 1.7, each SRAM once; 43.2 mW up to 1.6)
     - 30.3 mW (release 1.7; 57.0 mW up to 1.6)
   * - power of the block, sustained workload, TT
     - 195.2 mW (release 1.7; 355.1 mW up to 1.6)
     - 254.7 mW (release 1.7; 467.9 mW up to 1.6)
   * - static IR drop inside a partition (share 1.5%)
     - 0.47% (release 1.7)
     - 0.40% (release 1.7)
   * - static IR drop on the top grid (share 1.5%)
     - 0.53% (release 1.7)
     - 0.70%, 1.10% with the partition's against 3% per rail (release 1.7)
   * - throughput and latency, sustained workload
     - 57.6 amplitudes per ns, 140 cycles
     - 76.831 amplitudes per ns, 140 cycles
   * - ``scan_en`` between shift and capture, SS (release 1.7.1)
     - +929.8 ps
     - +620.4 ps
   * - top models against flat timing, largest difference (release 1.7.1)
     - -0.70 ps (SS) and -0.37 ps (FF)
     - +0.73 ps (SS) and -0.32 ps (FF)
   * - cells in a partition and in the top as routed, spares included
     - 21,490 and 17,445
     - 22,240 (222 SLVT, 1.0%) and 17,856 (1,147 SLVT, 6.4%), SLVT by
       ``make check-vt-signoff``

Budget set
==========

The partition's ports are budgeted as one set for all eight places, from the
mean arrival at the port registers: in the 900 MHz grade 722 ps outside and
389 ps inside at the functional period, and 3,000 ps outside in the shift
mode. Flat timing of the
first routed levels revised the set once, at the scan ports only (725 ps in and
755 ps out in the functional mode, 3,170 ps and 3,200 ps in shift), because
those run straight from the top's scan pins. The partition port budgets
document gives the rule, the flat slacks and the revision. The set is frozen,
and ``make handoff`` copies it as the partition's constraints and as the
sign-off's port entries.

The 1200 grade has its own set, derived per port class from the flat timing of
release 1.3 and revised once from flat timing at the grade, at the scan ports
only. In the functional mode it gives 575 ps outside at ``dispatch_*`` and
``result_hold``, 605 ps at ``scan_in``, 625 ps at ``scan_out`` and 541 ps at
every other port, out of 833 ps. In the shift mode it gives 3,000 ps, with
3,190 ps at ``scan_in`` and 3,205 ps at ``scan_out``. The partition port
budgets document (section "Speed grade 1200") gives the derivation, the flat
slacks and both sets beside those of the 900 MHz grade.

The square outline's set starts from the frozen set of the 900 MHz grade and
is revised once from flat timing in all eight places of the square top. It
stands in ``outline_square.sdc``, so it cannot change the tall outline's. The
partition port budgets document (section "Square outline") gives the first set,
the flat slacks and the revision. Flat timing of the recorded square layouts
met at every port in all eight places and the rule kept every budget, so the
revised set equals the first.

Square outline
==============

The square outline is the 900 MHz block floorplanned again for a slot about as
wide as tall (plan, section "Square outline"). The chip connects and times it
as the tall block, with these differences:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - item
     - tall outline, ``grade-900``
     - square outline, ``square-900``
   * - ``ess_top`` abstract
     - 243.81 x 520.02 um
     - 353.376 x 354.78 um
   * - ``ess_top`` pins
     - 263 on the north edge and 168 on the south edge, on M5 and M7, where
       the release 1.2 abstract has them
     - the same pins on the same edges and layers, placed by the pin placer
       over the spine (x = 157.3 to 195.9 um), but the unread ``hburst`` and
       ``hprot`` at the north-east corner
   * - ``ess_top`` supply
     - M9 stripes in pairs every 2.70 um, each a pin along its full length
     - the same
   * - ``ess_partition`` abstract
     - 103.842 x 120.42 um, ports on the 120.42 um west edge
     - 158.544 x 79.11 um, ports on the 79.11 um west edge
   * - ``ess_partition`` pins
     - 270 on M4 and M6, a pin about every 0.43 um, ``clk_core`` at
       y = 60.24 um
     - 270 on M4 and M6 from y = 2.0 to 74.6 um, a pin about every 0.27 um,
       ``clk_core`` on M6 at y = 39.57 um
   * - ``ess_partition`` supply
     - M6 stripes, 22 pairs every 5.4 um
     - M6 stripes, 29 pairs every 2.7 um
   * - partition timing models, clock insertion delay at SS, TT and FF,
       latest register at a sharp edge
     - 222.0, 164.6 and 133.1 ps
     - 252.9, 189.6 and 154.4 ps
   * - top timing models
     - ``ess_top_ss.lib``, ``_tt.lib``, ``_ff.lib`` of the tall top
     - their own, within 0.85 ps of the routed top at SS and 0.43 ps at FF
       (``make top-model-compare``)
   * - ``clk_core`` at the top's registers, SS, routed top
     - mean arrival 458.6 ps (release 1.3 layout), partition clock pins
       218.6 to 224.4 ps ahead of it
     - mean arrival 417.6 ps, partition clock pins 249.8 to 256.0 ps ahead
       of it
   * - outside budgets at the top's pins
     - ``payload_*`` 500 ps, ``fec_*`` and the scan pins 555 ps, AHB
       1,100 ps, shift 3 ns
     - the same
   * - partition port budget
     - 722 ps, 725 and 755 ps at the scan ports (revised set)
     - the same, as first and as revised set
   * - constraint files
     - ``grade_900.sdc``, then the level's files
     - ``grade_900.sdc``, ``outline_square.sdc``, then the level's files
   * - sign-off configurations
     - ``ess_partition``, ``ess_top``
     - ``ess_partition_square``, ``ess_top_square``, with the 900 MHz limits
       and the outline's own area goals

The clocks, resets, register map, table load, scan chains and their ports and
the ``scan_en`` protocol are as described above. The square's figures in this
section come from the layouts of commit d94f0a4 in ``build/square``, signed off
with ``signoff run --record`` at both levels (run record "Square outline"),
and from the views that ``make top-handoff-views`` wrote of them.

Spare islands of the square outline, as box centres in um (plan, section
"Square outline"):

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - level
     - islands
     - flops clocked from
   * - partition
     - ``w0`` and ``w1`` at x = 6.1; ``a0`` and ``a1`` at x = 33.3 and ``b0``
       and ``b1`` at x = 77.5, each at y = 31.3 and 47.8; ``c0`` and ``c1`` at
       x = 115.0 and ``d0`` and ``d1`` at x = 145.0; ``w``, ``c`` and ``d`` at
       y = 20.0 and 59.9
     - ``u_root_gate.u_gate/GCLK`` (``clk_core``)
   * - top
     - ``t00`` to ``t08`` at x = 176.7, y = 7.6 to 344.5, 42.12 um apart;
       ``t09`` and ``t10`` at x = 176.7, y = 112.9 and 155.0
     - ``clk_core``, but ``clk_fabric`` in ``t06`` and ``t07``

A partition holds 240 spares (30 flops) and the top 165 (22 flops), 1.11% and
0.93% of their cells. Every register and clock gate lies within 40 um of an
island's centre, the farthest 34.5 um away in the partition and 36.2 um in the
top (``make spare-check OUTLINE=square``).

Measured figures of the square outline, beside the tall outline's at 900 MHz.
Power and IR drop involve the SRAM's typical-only view and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 38 30 32

   * - figure
     - tall outline
     - square outline
   * - setup and hold slack of a partition, worst of SS, TT and FF
     - +174.6 ps and +8.6 ps
     - +168.4 ps and +6.8 ps
   * - setup and hold slack of the top with the partitions as models
     - +172.8 ps and +6.0 ps (release 1.7)
     - +156.8 ps and +2.1 ps (release 1.7.1, with the clock trims; +156.0 ps
       and +2.6 ps in 1.7; +158.8 ps and +10.5 ps in 1.5 and 1.6)
   * - flat slack at the partitions' ports, all eight places
     - setup at least +173 ps and hold at least +6 ps (release 1.7.1)
     - setup at least +174 ps (``scan_in``) and hold at least +16 ps
       (``result``), release 1.7.1 (1.7: +187 and +13 ps, both at
       ``scan_in``)
   * - power of one partition and of the block, sustained workload, TT
     - 23.2 mW and 195.2 mW (release 1.7; 43.2 and 355.1 mW up to 1.6,
       counting each SRAM twice)
     - 23.3 mW and 195.0 mW (release 1.7; 43.3 and 355.0 mW in 1.5 and 1.6)
   * - static IR drop inside a partition and on the top grid (shares 1.5%)
     - 0.47% and 0.53% (release 1.7)
     - 0.31% and 0.20% (release 1.7)
   * - throughput and latency, sustained workload
     - 57.6 amplitudes per ns, 140 cycles
     - 57.606 amplitudes per ns, 140 cycles; the twelve bench runs also pass
       on the square's synthesized and routed netlists
   * - ``scan_en`` between shift and capture, SS (release 1.7.1)
     - +929.8 ps
     - +739.1 ps
   * - top models against flat timing, largest difference (release 1.7.1)
     - -0.70 ps (SS) and -0.37 ps (FF)
     - +0.93 ps (SS) and +0.36 ps (FF)
   * - reset-to-pin delay, ``rst_core_n`` to ``payload_ready`` and
       ``fec_valid``, SS
     - 298.9 ps and 269.6 ps
     - 304.3 ps and 248.0 ps
   * - SLVT share of the routed layouts, partition and top
       (``make check-vt-signoff``)
     - 0.6% and 2.5%
     - 0.3% and 4.4%
   * - cells in a partition and in the top, flow's count
     - 21,274 and 17,250 beside 216 and 195 spares
     - 21,638 and 17,708 beside 240 and 165 spares

Open and weak points
====================

* The three misses of release 1.7's run are closed in release 1.7.1: flat
  timing counts the top's own ports from the registers that the top alone
  picks (the 1.2 GHz top's payload and FEC ports keep +13 ps of hold flat,
  where a register inside ``u_partition_3`` had given -2.4 ps), the top model
  check reads an output's table with the pin's own capacitance (the 1.2 GHz
  model was right; the check had read it 2.0 ps early), and the square top's
  clock leaves at partitions 2 to 5 are trimmed after routing (port skew
  26.3 ps at worst, from 30.5 ps). The top's stand-alone files count from
  sign-off's own reference registers, so the tall top's listed +1.21 ps is
  gone.
* Flat timing takes the top's reference registers from a session of the top
  alone in the layout tool, whose pick can differ from sign-off's own session's
  (the checkout's OpenSTA sessions picked registers whose clocks arrive 1.2 and
  1.4 ps from sign-off's at the tall and square tops at SS), so the flat
  figures of the top's own ports can differ from sign-off's by about that
  much. The scan_enable case of the folder counts from the func mode's
  registers, since sign-off times no scan_enable case.
* The square top's clock trims are a fixed list for its current tree: a
  rebuilt square top must be measured again (``make port-skew``) and the list
  revised, since the flow applies the list as written.
* In flat timing with the top's own reference registers, the tall top at
  900 MHz leaves the spine -6 ps of the ``scan_in`` budget in force (725 ps;
  the rule would give 765 ps), the square top 1 ps and the 1.2 GHz top 15 ps,
  under the 30 ps that the revision rule aims at; every port still meets flat,
  since the partition's side keeps 179 ps (tall). The set was not revised.
* On the layout of commit 837279b the spine keeps 17 ps of the revised
  ``scan_in`` budget in the functional mode, under the 30 ps that the revision
  rule aims at (23 ps on the top of release 1.1 and 22 ps on that of 1.2), and
  37 ps at ``scan_out``. Every such path still meets with at least 198 ps of
  setup slack flat, and the set was not revised a second time.
* With gaps in ``payload_valid`` a pair may wait up to 3 cycles for its row's
  dispatch slot, until the stream starts again; see "Payload after ENABLE".
* The tall top's hold slack at sign-off is +6.0 ps (FF) at 900 MHz and
  +8.3 ps at 1.2 GHz, and the partition ports keep at least +6 ps flat
  (``result``); they meet with less room than in release 1.2 (+7.6 ps at the
  top), since the flow repairs setup into the partitions with a margin.
* ``scan_en`` changes are timed by ``make scan-enable-timing`` (+929.8 ps
  at SS under the two-cycle protocol in the tall outline at 900 MHz, release
  1.7.1) and by the hand-off's scan_enable case, not by the sign-off command,
  whose two modes hold it constant.
* The hand-off's models are compared with the layout in three conditions at
  the ports (no input slew, the constraints' driver, 30 fF), but a chip's own
  drivers and loads are not compared. Under the driver the top's ``scan_in``
  pins are listed misses (see "Timing models"): the model's input is slower
  than the layout's, so it shows more hold slack there than the layout has.
  The top's models leave out what a Liberty cell cannot hold (the reset
  bounds, the ``scan_en`` multicycle and the crossings' exceptions), which the
  chip applies from ``model_notes.txt``.
* The stand-alone constraint files were read back only by OpenSTA (``sta``),
  the timer that wrote them. They keep to plain SDC, but no other timer has
  read them here.
* The folder is held to sign-off's report at SS, TT (since commit 75ff9f1) and
  FF in the func and shift modes; the scan_enable case is not compared, since
  sign-off times none. On release 1.7.1's folders the tall partition's TT
  figures were 0.91 ps off, the nearest to the 1 ps bound. The flow's own repair stages still time the routed wires on
  the layout tool's extraction, which counts every via as a short, so the
  flow's last slack differs from sign-off's by a few ps; the final SPEF, the
  views and everything handed off rest on the extraction with via
  resistances.
* The read-latency proof of the table path rests on four assumptions about
  the dispatcher, the gearbox, the payload and FEC buffers and the AHB slave,
  which its design leaves out (``runs/table-latency-proof.rst``).
* At the 1200 grade, with the partition's pins where the release 1.2 abstract
  has them, the partition keeps 29 ps of its ``dispatch_*`` share, 1 ps under
  the 30 ps that the revision rule aims at, while the spine keeps 130 ps and the
  flat path meets by 159 ps. The floor of 575 ps forbids moving the split, so
  the partition's layout must gain there, and the set was not revised a second
  time.
* The testbench's runs with the fabric clock locked at twice the core period
  run at the 900 MHz grade only. The 1200 grade's runs use the chip's 450 MHz
  fabric clock and reach each start phase by steering the CTRL write.
* The 1200 grade's hold margin on paths out of the partitions (6 ps) was found
  on one path and is applied to every spine register that a partition output
  reaches. The flow and sign-off were not compared path by path.
* The 1200 grade's top kept +15.6 ps of setup from ``rst_core_n`` to
  ``payload_ready`` up to release 1.6, under the one-period bound of 0.833 ns
  that holds the pin's 375 ps output delay; the top of release 1.7 keeps
  +42.6 ps at its worst.
* The square partition keeps +6.8 ps of hold at FF, against +8.6 ps in the
  tall partition, and the square top of release 1.7.1 +2.1 ps (at its own
  ``scan_in[32]``), against +2.6 ps in release 1.7 and +10.5 ps in 1.6.
* The spines are full at their busiest cuts, both in the collector's box
  (``scripts/cut_nets.py`` on the placed tops of release 1.5,
  ``runs/spine-cut.txt``). A derivative that adds spine ports has about 200
  tracks left in the square top and about 370 in the tall one.

  .. list-table::
     :header-rows: 1
     :widths: 28 18 18 18 18

     * - top, busiest line
       - nets that cross
       - of them within the spine
       - free tracks in the spine (M3, M5, M7)
       - tracks left
     * - square, y = 125.2 um
       - 1,532
       - 1,276
       - 1,733 (792, 533, 408)
       - 201 (88% used)
     * - tall, y = 211.6 um
       - 1,356
       - 1,176
       - 1,722 (787, 530, 405)
       - 366 (79% used)

  The plan had expected 840 nets in the square spine. Both route with no
  router violation.
* The square outline's pins are new, so no earlier abstract holds them and
  ``make pins-compare`` does not run for it.
* Figures through the SRAMs, the power and the IR drop rest on the SRAM's
  typical-only view and are estimates.
