Release 1.4
===========

Release 1.4 is commit f0991bb: the speed grade 1200 beside the 900 MHz grade, both from
the RTL of release 1.3 and one set of scripts. The commit was cloned into an empty
folder, ``build/`` was linked to an empty scratch folder, and these ran with 8 threads
(``/var/cache`` script of six steps):

1. ``make signoff``, which for each grade (900, then 1200) builds the partition and the
   top from the RTL to GDS in the grade's folder, runs ``signoff run`` on both levels and
   then every own script at that grade,
2. ``signoff run --release`` on ``ess_partition``, ``ess_top``, ``ess_partition_1200``
   and ``ess_top_1200``, one after the other,
3. ``make handoff``.

It started at 03:08 UTC on 25 December and took 109 minutes. Every step passed.

==========================================  ==========  ========================================
Step                                        time        result
==========================================  ==========  ========================================
``make signoff``, both grades               61 min 18   every step passed at grades 900 1200
``ess_partition``, ``--release``            8 min 12    SIGNOFF PASS
``ess_top``, ``--release``                  16 min 05   SIGNOFF PASS
``ess_partition_1200``, ``--release``       6 min 54    SIGNOFF PASS
``ess_top_1200``, ``--release``             16 min 16   SIGNOFF PASS
``make handoff``                            9 s         86 files with the manifest
==========================================  ==========  ========================================

Verdicts
--------

The four ``--release`` runs::

   SIGNOFF PASS ess_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ess_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS ess_partition_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ess_top_1200: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The runs inside ``make signoff`` gave the same verdicts. ``lock`` has nothing to compare
in a clone outside the project's own folder, where the same command passes. ASAP7 has no
antenna rules, no view is listed under ``rebuilt``, no fault is listed, neither level
freezes anything, and the partition holds no hardened block. ``record`` passed in every
run, so every main figure lies within 2% of runs/signoff.csv, whose 1200 rows come from the
runs with ``--record`` on commit 9635885.

The layouts equal those signed off before the release, byte for byte: at 900 MHz the DEF
and GDS of both levels equal those of the release 1.3 run, and at 1200 they equal the
build of commit 9635885 recorded in runs/ess_partition_1200-signoff.txt and
runs/ess_top_1200-signoff.txt.

==================================  ==============  ==============  ==============  ==============
Figure                              partition 900   top 900         partition 1200  top 1200
==================================  ==============  ==============  ==============  ==============
setup slack, worst of the modes     +174.6 ps       +148.2 ps       +31.5 ps        +15.6 ps
hold slack, worst corner            +8.6 ps         +3.3 ps         +8.7 ps         +6.1 ps
power at the workload, TT           43.2 mW         355.1 mW        57.0 mW         467.9 mW
static IR drop                      0.60%           0.99%           0.79%           1.31%
throughput, bench                   57.606 /ns      57.606 /ns      76.831 /ns      76.831 /ns
bench                               15 of 15        16 of 16        15 of 15        16 of 16
==================================  ==============  ==============  ==============  ==============

The throughput is in amplitudes per ns, and every pair of the workload took 140 cycles
at both grades. Power and IR drop rest on the SRAM's typical-only view and are estimates.

Own scripts
-----------

From the same ``make signoff``, at each grade:

==========================  ====================================  ====================================
Script                      900 MHz                               1200
==========================  ====================================  ====================================
flat timing                 every port meets                      every port meets
port skew                   every place within the allowance      every place within the allowance
clock slew                  0 pins over 60 ps in 12 sessions      0 pins over 60 ps in 12 sessions
scan enable                 +704.1 ps                             +213.9 ps
IR share                    within the shares and the rail        within the shares and the rail
floorplan and scan          15 + 2 partition, 12 + 2 top          15 + 2 partition, 12 + 2 top
SLVT, placed netlists       1.0% and 2.3%                         1.8% and 5.3%
four-state                  RTL and netlists of both levels       RTL and netlists of both levels
frame check                 48 of 48 runs                         48 of 48 runs
spares                      12 of 12 at each level and stage      12 of 12 at each level and stage
scan shift                  36 chains, 49,889 flops               36 chains, 49,889 flops
top models, SS / FF         -1.23 / -0.64 ps                      -1.10 / -0.57 ps
pins                        both abstracts as release 1.2's       both abstracts as release 1.2's
==========================  ====================================  ====================================

Hand-off
--------

``make handoff`` wrote ``build/handoff/grade-900`` and ``build/handoff/grade-1200``, 42 files
each, with ``SHA256SUMS`` and ``MANIFEST.txt``, which says what changed since release 1.3
and ends "Built from commit f0991bb".

CI
--

``.ci/run`` on a clone of f0991bb with an empty HOME: 25 passed, 0 failed, its steps
taking 16 minutes in all (the bench with mutants 5 min 36, the 1200 grade's benches and
partition 3 min 36).
