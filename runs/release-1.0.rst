Release 1.0
===========

Release 1.0 is commit fd5db1c. We cloned it into an empty folder, linked ``build/`` to an
empty scratch folder and ran, with 8 threads:

1. ``make signoff``, which builds both levels from the RTL to GDS, runs ``signoff run``
   on each and then every own script,
2. ``signoff run signoff/ess_partition.toml --release``,
3. ``signoff run signoff/ess_top.toml --release``,
4. ``make handoff``.

It started at 05:11 on 24 December and took 58 minutes. Every step passed.

==================================  ==========  ========================================
Step                                time        result
==================================  ==========  ========================================
``make signoff``                    32 min 35   every step passed
partition, ``--release``            7 min 22    SIGNOFF PASS
top, ``--release``                  18 min 20   SIGNOFF PASS
``make handoff``                    4 s         every view of both levels
==================================  ==========  ========================================

Verdicts
--------

The two ``--release`` runs::

   SIGNOFF PASS ess_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ess_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The checks not applicable are the same in the runs inside ``make signoff``. ``lock`` has
nothing to compare in a clone outside the project's own folder, where the same command
passes. ``frozen`` and ``faults`` have no entry, ASAP7 has no antenna rules, no view is
listed under ``rebuilt``, and the partition holds no hardened block. ``record`` passed at
both levels, so every main figure lies within 2% of runs/signoff.csv (commit 599d698).

=====================================  ======================  ======================
Figure                                 ``ess_partition``       ``ess_top``
=====================================  ======================  ======================
setup slack, worst of the modes, SS    +180.8 ps               +176.0 ps
hold slack, worst corner               +8.3 ps                 +4.9 ps
power at the workload, TT              43.2 mW                 354.3 mW
static IR drop                         0.60%                   0.99%
die area (goal)                        12,505 um2 (12,505)     126,786 um2 (126,787)
mutants, all and control               30 of 30, 20 of 20      30 of 30, 18 of 20
coverage, lines and branches           100%, 100%              100%, 99.58%
=====================================  ======================  ======================

The top's two surviving control mutants are those of the README's open points
(``ess_table_bridge.sv:127`` and ``ess_addr_crossbar.sv:19``).

Own scripts
-----------

From the same ``make signoff``::

   flat timing: every port meets
   port skew: every place within the allowance
   clock slew: PASS, 0 pins over the limit in 12 sessions
   scan enable: PASS, setup slack +843.8 ps at SS from scan_en to every scan enable of both levels, two cycles from an edge
   ir share: both levels within their shares and the rail limit
   partition floorplan: 15 of 15 checks passed
   top floorplan: 12 of 12 checks passed
   abstract: build/top/views/ess_top.lef holds 431 signal pins on M5/M7 at the north and south edges as placed, ...
   model check: every figure within 2.0 ps of the layout
   every step passed

The SLVT share (0.2% of the placed partition, 0.6% of the placed top), the scan shift of
the partition's 4 chains and of all 36 chains of the routed top with no mismatch, the
four-state reset check on the RTL and the placed netlists of both levels, and the
equivalence of the placed partition with its RTL passed as well.

Both levels rebuilt from the clean checkout to the same layout as the one signed off with
``--record``: the final reports are equal, and the GDS files of both levels are equal byte
for byte to those of the project's own build. An earlier release run of commit 50705fa,
the same layout streamed with time stamps in the top's GDS, gave the same verdicts and
figures in 55 minutes.

Not run
-------

The release run does not run CI, which passed separately on the same commit (20 passed,
0 failed). The top's TT and FF models are built but only the SS model is compared with the
layout.
