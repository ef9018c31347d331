Release 1.1
===========

Release 1.1 is commit 6470778, the release 1.0 design with spare-cell islands in both
levels. We cloned it into an empty folder, linked ``build/`` to an empty scratch folder
and ran, with 8 threads:

1. ``make signoff``, which builds both levels from the RTL to GDS, runs ``signoff run``
   on each and then every own script,
2. ``signoff run signoff/ess_partition.toml --release``,
3. ``signoff run signoff/ess_top.toml --release``,
4. ``make handoff``,
5. ``make pins-compare`` against the views of a clean build of commit fd5db1c (release
   1.0).

It started at 09:21 on 24 December and took 53 minutes. Every step passed.

==================================  ==========  ========================================
Step                                time        result
==================================  ==========  ========================================
``make signoff``                    30 min 12   every step passed
partition, ``--release``            6 min 40    SIGNOFF PASS
top, ``--release``                  16 min 15   SIGNOFF PASS
``make handoff``                    4 s         every view of both levels, 39 files
``make pins-compare``               a few s     both abstracts' pins as in release 1.0
==================================  ==========  ========================================

Verdicts
--------

The two ``--release`` runs::

   SIGNOFF PASS ess_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ess_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The runs inside ``make signoff`` gave the same verdicts. ``lock`` has nothing to compare
in a clone outside the project's own folder, where the same command passes. ``frozen``
and ``faults`` have no entry, ASAP7 has no antenna rules, no view is listed under
``rebuilt``, and the partition holds no hardened block. ``record`` passed at both levels,
so every main figure lies within 2% of runs/signoff.csv (commit 6470778). No entry of the
configurations was added for the spares.

=====================================  ======================  ======================
Figure                                 ``ess_partition``       ``ess_top``
=====================================  ======================  ======================
setup slack, worst of the modes, SS    +174.6 ps               +178.5 ps
hold slack, worst corner               +8.6 ps                 +7.7 ps
power at the workload, TT              43.2 mW                 355.0 mW
static IR drop                         0.60%                   0.99%
cells as placed, spares included       21,490 (216 spares)     17,678 (195 spares)
die area (goal)                        12,505 um2 (12,505)     126,786 um2 (126,787)
mutants, all and control               30 of 30, 20 of 20      30 of 30, 18 of 20
coverage, lines and branches           100%, 100%              100%, 99.58%
=====================================  ======================  ======================

The top's two surviving control mutants are those of the README's open points
(``ess_table_bridge.sv:127`` and ``ess_addr_crossbar.sv:19``). Power and IR drop rest on
the SRAM's typical-only view and are estimates.

Own scripts
-----------

From the same ``make signoff``::

   flat timing: every port meets
   port skew: every place within the allowance
   clock slew: PASS, 0 pins over the limit in 12 sessions
   scan enable: PASS, setup slack +824.0 ps at SS from scan_en to every scan enable of both levels, two cycles from an edge
   ir share: both levels within their shares and the rail limit
   partition floorplan: 15 of 15 checks passed
   partition spares in build/partition/8_cts.def: 12 of 12 checks passed
   partition spares in build/partition/final.def: 12 of 12 checks passed
   top spares in build/top/final.def: 12 of 12 checks passed
   top floorplan: 12 of 12 checks passed
   largest difference at SS: -0.73 ps (fec_data[95], clock to output, min)
   largest difference at FF: -0.45 ps (fec_data[95], clock to output, min)
   model check: every figure within 2.0 ps of the layout
   every step passed

The SLVT share (1.0% of the placed partition, 0.6% of the placed top), the scan shift of
the partition's 4 chains and of all 36 chains of the routed top, the four-state reset
check on the RTL and the placed netlists of both levels, the equivalence of the placed
partition with its RTL and the top's abstract against its layout passed as well. The
pin comparison::

   PASS  pins  ess_partition: 272 pins and 314 shapes in build/partition/views/ess_partition.lef as in .../partition/views/ess_partition.lef
   PASS  pins  ess_top: 433 pins and 611 shapes in build/top/views/ess_top.lef as in .../top/views/ess_top.lef

Both levels rebuilt from the clean checkout to the layout signed off with ``--record``
(runs/spares-1.1.rst): the final DEF, the final reports and the GDS files of both levels
are equal byte for byte to those of the project's own build of commit 5347e03.

Not run
-------

The release run does not run CI, which passed separately on a clone of the same commit
(20 passed, 0 failed), nor the metal-only trial, which ran on the same layout
(runs/eco-trial.rst). The top's TT model is built but not compared with the layout.
