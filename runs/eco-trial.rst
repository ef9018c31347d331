Metal-only spare trial
======================

Release 1.1 puts islands of spare cells into both levels, so that a fix found after the
base layers are made can be wired in metal alone. This trial shows that one spare of each
level can be. On a scratch copy of each level's final layout, the stage
``flow/eco/metal_trial.tcl`` wires a spare buffer into a net without changing the
function, routes the changed nets incrementally, and writes a new database, DEF,
netlist, parasitics and GDS under ``build/eco``. Each result then went through
``signoff run --only frozen,routing,lvs,drc,slack`` with the trial's own configuration
(``signoff/trial/``). The trial is not part of the release. Its stage, make targets
(``mk/eco.mk``) and configurations stay for the first real fix.

Start
-----

Both levels started from their final layouts in the project's build at commit 5347e03,
the layout that both levels then signed off with ``--record`` and that release 1.1
reproduced. The partition holds 216 spares in 9 islands, the top 195 in 13. The stage,
its make targets and the configurations are those of that commit:

.. code-block:: sh

   make eco-trial-partition
   make eco-trial-top

An earlier round ran on spare layouts built before the island boxes were blocked and
filled (the same five checks passed there). Its figures are replaced by those below.

What was connected
------------------

The stage ranks the islands by the placed area of the design's own cells (no spares,
taps, fill or macros) within 10 um of each island's box, clipped to the core, and takes
the most crowded one. There it takes the smallest spare buffer. Its candidates are the
nets whose driver and loads all lie within 15 um of that buffer, with at most four loads
and no port, clock or don't-touch net. Of these it keeps the nets with at least 300 ps of
setup slack and 50 ps of hold slack on the level's final parasitics, worst over SS and
FF, and takes the one with the shortest detour to the spare. The spare's input leaves its
tie net for the chosen net, and the load moves to the spare's output on a new net,
``eco_trial_net``. A buffer in series adds its delay to the moved path, so hold there rises,
and the setup floor leaves room for the buffer and its wire with margin.

==============================  ==========================  ==========================
Island crowding                 ``ess_partition``           ``ess_top``
==============================  ==========================  ==========================
most crowded                    b1: 331.8 of 558.2 um2      t06: 257.7 of 512.7 um2
next                            a1: 321.2 um2               t05: 247.1 um2
least crowded                   w2: 38.2 um2                t03: 18.4 um2
==============================  ==========================  ==========================

================================  ================================  ================================
Connection                        ``ess_partition``                 ``ess_top``
================================  ================================  ================================
spare, former tie net             ``spare_b1_05`` (BUFx2),          ``spare_t06_02`` (BUFx2),
                                  ``spare_b1_tie1``                 ``spare_t06_tie0``
net, and its load                 ``_07995_`` to ``_30052_/B``      ``_09075_`` to ``_16450_/C``
                                  (XOR2x2)                          (OA211x2)
nets that met both floors         625                               100
detour of driver and load         2.97 um                           1.67 um
slack at the net before           setup +839.9 ps, hold +63.0 ps    setup +367.9 ps, hold +136.0 ps
slack through the spare after     setup +817.5 ps, hold +72.8 ps    setup +345.9 ps, hold +145.7 ps
================================  ================================  ================================

The slacks in this table are the flow's own, with its hold margin, on the start's and the
trial's extracted wires.

Routing
-------

The stage opens an incremental global route, makes the edit, destroys the wires of the
three nets it touched (the chosen net, ``eco_trial_net`` and the tie net), closes the
incremental route and runs the detailed router on the whole level. At neither level did
the router stop with DRT-1231, so the stage's second round, which takes out the wires of
every net named in that message and routes again, did not run. The router's own check
then found 0 violations and the trace of the wires 0 faults at both levels. The stage
compares every instance's master, place, orientation and status before and after the
route, fill and taps included, and found none changed, added or removed (181,861
instances in the partition, 668,024 in the top).

Sign-off
--------

``signoff validate`` accepted both configurations. Both runs were serialized on the
machine's lock for heavy runs, each with its own ``--out``::

   SIGNOFF PARTIAL ess_partition_eco (not signed off): 5 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, antenna, power, ir, corners, parasitics, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL ess_top_eco (not signed off): 5 passed; not run: (the same list)

Each of the five checks passed at both levels, for example at the top::

   PASS  slack        42 of 42 items passed, 118 s
   PASS  frozen       3 of 3 items passed, 152 s
   PASS  lvs          7 of 7 items passed, 365 s
   PASS  routing      6 of 6 items passed, 499 s
   PASS  drc          3 of 3 items passed, 853 s

=============================  ======================  ======================
Figure                         ``ess_partition``       ``ess_top``
=============================  ======================  ======================
cells_added, cells_removed     0, 0                    0, 0
cells_resized, cells_moved     0, 0                    0, 0
nets_rerouted                  3                       3
router violations              0                       0
drc markers judged             0                       0
setup slack, start             +174.6 ps               +178.5 ps
setup slack, trial             +174.6 ps               +178.5 ps
hold slack, start              +8.6 ps                 +7.7 ps
hold slack, trial              +8.6 ps                 +7.7 ps
=============================  ======================  ======================

Slack is sign-off's, worst over both modes and all corners. The start's figures are those
of the level's ``--record`` run on the same layout (runs/signoff.csv). The spare's paths
are far from the worst, so no worst figure moved.

The stage took 4 s at the partition and 10 s at the top. The checks of a run go side by
side, and the longest, drc, took 172 s at the partition and 853 s at the top. Both trials
with their sign-off runs took 38 minutes, including the waits for the machine's lock for
heavy runs, behind the record runs of both levels.

Not checked
-----------

* Only frozen, routing, lvs, drc and slack ran. That the function is unchanged rests on
  the edit itself, a non-inverting buffer in series with one load. equiv, rtl,
  structure and gatesim were not run on the trial's netlists.
* electrical, clocks, power, ir and the other layout and timing checks were not run, so
  the new net's slew and load were judged only by the flow's timing.
* drc ran on 36 of the partition's 143 windows and on 265 of the top's 1,325, drawn at
  random, and leaves out 14,870 and 331,773 markers of the rules that stock blocks also
  break. lvs traces metal and vias to the cells' pins and extracts no device, and at the
  top it traces the partition only to its pins.
* The stage's second route round after DRT-1231 never ran, so it is untested.
* An inverter pair, which both levels' islands allow, was not tried.
* The spare check that the plan names was not run on the trial's layouts. The trial
  leaves the used spare under its ``spare_`` name with its input on a design net, so a
  real fix has to tell that check which spares are in use.
* Before the spare layouts existed, the stage was developed on throwaway copies of the
  1.0 layouts with scratch spares added for the purpose, where the same five checks
  passed. Those copies are not kept and their figures are not recorded.
* No spare flop was threaded into a scan chain; the trial used a buffer alone.
