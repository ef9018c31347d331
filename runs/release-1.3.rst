Release 1.3
===========

Release 1.3 is commit 44b1332: the stream start fixed in the RTL of the top, ACCESS_ERROR
of release 1.2 in the RTL, and a new top layout on the partition of releases 1.1 and
1.2. The commit was cloned into an empty folder, ``build/`` was linked to an empty
scratch folder, and these ran with 8 threads (``/var/cache`` script of four steps):

1. ``make signoff``, which builds the partition and the top from the RTL to GDS, runs
   ``signoff run`` on ``ess_partition`` and on ``ess_top``, and then every own script on
   both levels,
2. ``signoff run signoff/ess_partition.toml --release``,
3. ``signoff run signoff/ess_top.toml --release``,
4. ``make handoff``.

It started at 22:44 UTC on 24 December and took 53 minutes. Every step passed.

==================================  ==========  ========================================
Step                                time        result
==================================  ==========  ========================================
``make signoff``                    29 min 24   every step passed
partition, ``--release``            6 min 43    SIGNOFF PASS
top, ``--release``                  17 min 08   SIGNOFF PASS
``make handoff``                    5 s         41 files with the manifest
==================================  ==========  ========================================

Verdicts
--------

The two ``--release`` runs::

   SIGNOFF PASS ess_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ess_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The runs inside ``make signoff`` gave the same verdicts. ``lock`` has nothing to compare
in a clone outside the project's own folder, where the same command passes. ASAP7 has no
antenna rules, no view is listed under ``rebuilt``, no fault is listed, neither level
freezes anything, and the partition holds no hardened block. ``record`` passed at both
levels (20 and 21 figures), so every main figure lies within 2% of runs/signoff.csv,
whose top rows come from the run with ``--record`` before this commit.

The layouts equal those signed off before the release, byte for byte: the partition's
DEF and GDS those of the clean release 1.2 build (which equal release 1.1's), and the
top's DEF and GDS those of the build of commit 837279b recorded in
runs/ess_top-signoff.txt.

======================================  ======================  ==========================
Figure                                  ``ess_partition``       ``ess_top``
======================================  ======================  ==========================
setup slack, worst of the modes, SS     +174.6 ps               +148.2 ps
hold slack, worst corner                +8.6 ps                 +3.3 ps (FF)
power at the workload, TT               43.2 mW                 355.1 mW
static IR drop                          0.60%                   0.99%
cells as placed, spares included        21,490 (216 spares)     17,445 with taps (195 spares)
die area (goal)                         12,505 um2 (12,505)     126,786 um2 (126,787)
mutants, all and control                30 of 30, 20 of 20      30 of 30, 18 of 20
coverage, lines and branches            100%, 100%              100%, 99.6%
bench                                   15 of 15                16 of 16
======================================  ======================  ==========================

The bench has 12 runs, among them ``restart +phase=all``, which drives the workload and
two restarts at each of the four start phases, and the workload measured 57.606
amplitudes per ns with 140 cycles for every pair. The top's two surviving control mutants
are those of releases 1.1 and 1.2 (``ess_table_bridge.sv:127`` and
``ess_addr_crossbar.sv:19``). Power and IR drop rest on the SRAM's typical-only view and
are estimates.

Own scripts
-----------

From the same ``make signoff``, on both levels::

   flat timing: every port meets
   port skew: every place within the allowance
   clock slew: PASS, 0 pins over the limit in 12 sessions
   scan enable: PASS, setup slack +704.1 ps at SS from scan_en to every scan enable of both levels, two cycles from an edge
   ir share: both levels within their shares and the rail limit
   partition floorplan: 15 of 15 checks passed
   partition scan: 2 of 2 checks passed
   PASS  xcheck partition rtl, top rtl, partition netlist, top netlist
   frame check: 48 of 48 runs passed
   partition spares in build/partition/final.def: 12 of 12 checks passed
   top spares in build/top/final.def: 12 of 12 checks passed
   top floorplan: 12 of 12 checks passed
   PASS  slvt  build/top/7_place.v: 362 of 16027 cells (2.3%, at most 28%)
   PASS  scan shift  36 chains of 249 to 1440 flops (49889 in all) at 10 ns
   model check: every figure within 2.0 ps of the layout (SS -1.23 ps, FF -0.64 ps at fec_data[26])
   PASS  pins  ess_partition: 272 pins and 314 shapes as in reference/release-1.2/ess_partition.lef
   PASS  pins  ess_top: 433 pins and 611 shapes as in reference/release-1.2/ess_top.lef
   every step passed

Hand-off
--------

``make handoff`` wrote 41 files into ``build/handoff/`` with ``SHA256SUMS`` and
``MANIFEST.txt``, which says what changed since release 1.2 and ends "Built from commit
44b1332".

CI
--

``.ci/run`` on a clone of 44b1332 with an empty HOME: 21 passed, 0 failed, in 11 min 33 s.
