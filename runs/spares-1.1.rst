Spare islands in both levels
============================

Release 1.1 adds the spare-cell islands of the plan (section "Spare cells") to both
levels. A layout stage of its own (``5_spares``) places them after global placement and
before the scan stitch, from the island lists ``flow/partition/spares.txt`` and
``flow/top/spares.txt``. The RTL, the synthesized netlists, the outline, the pins and the
budget set are those of release 1.0. Both levels were built at commit 5347e03 with 8
threads and signed off with ``signoff run --record`` (runs/signoff.csv,
runs/ess_partition-signoff.txt, runs/ess_top-signoff.txt)::

   SIGNOFF PASS ess_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ess_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

No exception, waiver, ``[[allow]]``, ``[[inserted]]`` entry or pending row was added for
the spares. The sign-off command read the spares, their tie cells and the clocked spare
flops as a correct design.

Faults found on the way
-----------------------

* Design cells against spares. The first build kept the two-site gap only between spares.
  Legalization and repair then filled the rest of each island box, and the spare check
  failed at 9 places in the partition and 6 at the top where a design cell abutted a
  spare inside the box (``spare_a0_23`` ended at x = 43.794 um, where ``_26507_``
  began). Commit 368db7f blocks the free sites of each box row by row between its spares
  and taps. A blockage over the whole box failed the placement check of the place stage
  (DPL-0033), since the spares are fixed cells under it.
* Wells without taps. With the blockages left in, fill skipped the free sites of the
  islands, and sign-off's lvs failed: 49 n-wells of the partition's island rows reached no
  tap. Commit 5347e03 takes the island blockages off before fill in both final stages,
  and lvs passed.
* Pins. The top is synthesized and first placed against the partition's timing models,
  and its pins are placed from that placement. Built on the models of the spare
  partition, the top came out of synthesis with another netlist (area 52,971 against
  53,172) and 397 of its 431 signal pins elsewhere. The top's synthesis, floorplan and
  global placement now read the partition's planning views, the SS and FF models of
  release 1.0 in ``flow/top/planning``, and the later stages the views as handed over.
  The top's synthesized netlist and every stage database through global placement then
  equal those of release 1.0.

Before and after
----------------

Sign-off figures, release 1.0 (layout of commit 0511821) against release 1.1 (layout of
commit 5347e03). Setup is the worst at SS with 5% OCV, hold the worst of SS and FF, clock
slew sign-off's figure at the registers' clock pins at TT. Cells are as placed, without
taps and fill, spares included.

==========================  ====================  ====================  ====================  ====================
figure                      partition 1.0         partition 1.1         top 1.0               top 1.1
==========================  ====================  ====================  ====================  ====================
setup                       +180.8 ps             +174.6 ps             +176.0 ps             +178.5 ps
hold                        +8.3 ps               +8.6 ps               +4.9 ps               +7.7 ps
hold at SS                  +31.8 ps              +26.9 ps              +25.2 ps              +25.3 ps
clock slew, sign-off        34.9 ps               33.9 ps               31.9 ps               31.5 ps
clock slew, every tree pin  48.6 ps               49.8 ps               44.9 ps               44.1 ps
IR drop                     0.60%                 0.60%                 0.99%                 0.99%
power                       43.16 mW              43.24 mW              354.25 mW             355.03 mW
cells                       21,323                21,490                17,217                17,678
of them spares              none                  216                   none                  195
cell area                   3,598.2 um2           3,624.4 um2           2,978.6 um2           3,024.3 um2
utilization                 54.46%                54.68%                81.54%                81.58%
die area                    12,504.7 um2          12,504.7 um2          126,786 um2           126,786 um2
``clk_core`` mean arrival   216.1 ps              216.2 ps              468.5 ps              509.0 ps
==========================  ====================  ====================  ====================  ====================

"Clock slew, every tree pin" is ``make clock-slew`` at SS against the 60 ps limit. The
top's power includes the eight partitions at their own sign-off's power, and every power
and IR figure rests on the SRAM's typical-only view and is an estimate. Without spares
the partition holds 21,274 cells and the top 17,483.

Why figures moved
-----------------

* Partition setup fell by 6.2 ps. From the spare stage on the placement differs, since
  nine fixed islands of 7 um2 stand in the rows and the legalizer and repair work round
  them. The partition's SLVT cells went from 56 to 139 (0.7%) in the same repair. A move
  of this size has also come between earlier builds of the same netlist with small flow
  changes (+175.6 ps at commit 59c6fc5, +180.8 ps at 0511821). The flow's
  own figure is +166.0 ps.
* The top gained 266 design cells: 175 more hold buffers (1,400 against 1,225) and 166
  more repair buffers, less 75 other cells. The partition's FF model now asks on average 95.4 ps of hold
  at its 132 constrained inputs against 90.5 ps in release 1.0, since the port
  registers sit in another placement, and the top's hold repair makes up the
  difference. Top hold rose from +4.9 to +7.7 ps at FF.
* The top's ``clk_core`` tree is deeper. With 22 more ``clk_core`` sinks from the
  spare flops along the spine, the tree builder put 15 buffer levels between the pin and
  every register instead of 12, and every arrival moved about 40 ps later: the mean from 468.5 to
  509.0 ps in sign-off (440.0 to 483.5 ps in the flow's SS report), the partitions' clock
  pins from 218.6 to 226.7 ps to 255.7 to 266.5 ps. The pins stay 217.5 to 228.3 ps
  ahead of the mean, so the balance with the partitions is as before, and port budgets,
  which count from the mean arrival, do not move. The top model's insertion delay grows
  by the same amount.
* Power, IR drop, cell area and utilization moved by under 2%. The partition's clock
  power rose from 0.72 to 0.77 mW with its 27 clocked spare flops.

Own checks on the same layout
-----------------------------

``make spare-check`` (``scripts/check_spares.py``) on the partition after its tree and on
both final layouts, 12 of 12 checks each. The top's lines::

   PASS  spare clocks       26 spare flops on the trees of clk_core, clk_fabric
   PASS  tie nets           13 tie nets, 403 spare inputs on them and nothing else
   PASS  spare scan         none of 26 spare flops in a chain (4561 flops of build/top/8_cts.chains.txt)
   PASS  register reach     4579 flops and clock gates, the farthest g_station[1].u_station.read_data_q[19]$_DFF_P_ 36.18 um from island t07 (at most 40)
   PASS  spare count        195 spares of 195 planned, 28.24 um2, beside 17,483 design cells of 2,996.1 um2 without taps and fill (1.12% of the cells, 0.94% of the area)

In the partition the farthest register lies 33.3 um from an island, and the 216 spares
(30.44 um2) are 1.02% of its cells.

``make pins-compare`` against the views of a clean build of commit fd5db1c (release
1.0)::

   PASS  pins  ess_partition: 272 pins and 314 shapes in build/partition/views/ess_partition.lef as in .../partition/views/ess_partition.lef
   PASS  pins  ess_top: 433 pins and 611 shapes in build/top/views/ess_top.lef as in .../top/views/ess_top.lef

The other own scripts passed on this layout: flat timing (partition ports at least +200 ps
setup and +12 ps hold in all eight places, against +202 and +11 ps in 1.0), port skew,
clock slew, scan enable timing (+824.0 ps, against +843.8 ps), the IR shares (sum
1.59%), the floorplan and scan checks, the SLVT share, the four-state reset check, the
scan shift of all 36 chains, the top's views and ``make top-model-compare`` (largest
difference -0.73 ps at SS and -0.45 ps at FF, both at the early clock to output of
``fec_data[95]``). The chains are those of release 1.0, 1,416 to 1,417 flops in a
partition and 1,437, 1,438, 1,438 and 248 at the top.

Not checked
-----------

* No spare flop was threaded into a chain; the threading in the integration notes rests
  on the netlist's structure, not on a run.
* The spare check finds spares by name, and cannot tell a spare that a fix has taken
  from one wired by mistake.
* The top's planning views are release 1.0's models. If the partition's ports ever
  change, they must be renewed (``make top-planning-views``), and the top's netlist and
  pins change with them.
