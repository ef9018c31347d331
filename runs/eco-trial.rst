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

Both levels started from the spare layouts of commit 58bb45e, whose build stamps match
that commit's scripts file for file, the top's planning views included. We took copies
of them into ``build/partition`` and ``build/top``, the partition's views with them, and
their final DEF, database, netlist, parasitics and GDS equal those of the build by
checksum. The partition holds 216 spares in 9 islands, the top 195 in 13. The stage ran
at commit d3c7163 and the configurations are those of commit 579b6c0:

.. code-block:: sh

   make eco-trial-partition ECO_PARTITION_START=$PWD/build/partition
   make eco-trial-top ECO_TOP_START=$PWD/build/top ECO_PARTITION_VIEWS=$PWD/build/partition/views \
     ECO_PARTITION_GDS=$PWD/build/partition/final.gds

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
most crowded                    b1: 332.2 of 558.2 um2      t06: 255.8 of 512.7 um2
next                            a1: 318.6 um2               t05: 247.2 um2
least crowded                   w2: 38.3 um2                t03: 18.2 um2
==============================  ==========================  ==========================

================================  ================================  ================================
Connection                        ``ess_partition``                 ``ess_top``
================================  ================================  ================================
spare, former tie net             ``spare_b1_05`` (BUFx2),          ``spare_t06_02`` (BUFx2),
                                  ``spare_b1_tie1``                 ``spare_t06_tie0``
net, driver to load               ``_07995_``, ``_21867_/Y``        ``_09075_``, ``_16449_/Y``
                                  (XNOR2x2) to ``_30052_/B``        (OA22x2) to ``_16450_/C``
                                  (XOR2x2)                          (OA211x2)
path                              lane 1, ``stage_d_thresholds``    collector ``row_q[0]`` to
                                  to ``stage_a_difference[15]``     ``u_fec_buffer.out_data_q[36]``
nets that met both floors         614                               90
detour of driver and load         2.75 um                           1.30 um
slack at the net before           setup +845.5 ps, hold +62.3 ps    setup +347.5 ps, hold +135.4 ps
slack through the spare after     setup +823.2 ps, hold +72.0 ps    setup +326.0 ps, hold +144.9 ps
spare's delay at SS               24.2 ps                           23.0 ps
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
route, fill and taps included, and found none changed, added or removed (182,018
instances in the partition, 668,789 in the top). A second run of the partition trial
gave the same DEF, database and GDS byte for byte.

Sign-off
--------

``signoff validate`` accepted both configurations. Both runs were serialized on the
machine's lock for heavy runs, each with its own ``--out``::

   SIGNOFF PARTIAL ess_partition_eco (not signed off): 5 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, antenna, power, ir, corners, parasitics, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL ess_top_eco (not signed off): 5 passed; not run: (the same list)

Each of the five checks passed at both levels, for example at the top::

   PASS  slack        42 of 42 items passed, 95 s
   PASS  frozen       3 of 3 items passed, 130 s
   PASS  lvs          7 of 7 items passed, 344 s
   PASS  routing      6 of 6 items passed, 442 s
   PASS  drc          3 of 3 items passed, 838 s

=============================  ======================  ======================
Figure                         ``ess_partition``       ``ess_top``
=============================  ======================  ======================
cells_added, cells_removed     0, 0                    0, 0
cells_resized, cells_moved     0, 0                    0, 0
nets_rerouted                  3                       3
router violations              0                       0
drc markers judged             0                       0
setup slack, start             +169.3 ps               +184.4 ps
setup slack, trial             +169.3 ps               +184.4 ps
hold slack, start              +7.2 ps                 +2.4 ps
hold slack, trial              +7.2 ps                 +2.4 ps
=============================  ======================  ======================

Slack is sign-off's, worst over both modes and all corners. The start's figures come
from ``signoff run signoff/ess_<level>.toml --only slack`` on the copied layouts.
The spare's paths are far from the worst, so no worst figure moved. Of the twelve mode
and corner figures of each level only one changed, the top's functional setup at TT,
from +272.77 to +272.71 ps. The top's hold of +2.4 ps at FF is that of the spare layout
itself (+4.9 ps in release 1.0).

The stage took 4 s at the partition and 7 s at the top, and the GDS stream 25 s and
47 s. The checks of a run go side by side, and the longest, drc, took 3 min at the
partition and 14 min at the top. From the partition's first trial run (07:17 on 24
December) to the top's verdict (07:54) took 37 minutes, including waits for the lock.

Not checked
-----------

* Only frozen, routing, lvs, drc and slack ran. That the function is unchanged rests on
  the edit itself, a non-inverting buffer in series with one load. equiv, rtl,
  structure and gatesim were not run on the trial's netlists.
* electrical, clocks, power, ir and the other layout and timing checks were not run, so
  the new net's slew and load were judged only by the flow's timing.
* drc ran on 36 of the partition's 143 windows and on 265 of the top's 1,325, drawn at
  random, and leaves out 14,763 and 333,948 markers of the rules that stock blocks also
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
