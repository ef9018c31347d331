Release 1.2
===========

Release 1.2 is commit 81c8423, the release 1.1 design with ACCESS_ERROR wired into the
top from spare cells in the metal layers alone. We cloned it into an empty folder, linked
``build/`` to an empty scratch folder and ran, with 8 threads:

1. ``make signoff``, which builds the partition and the release 1.1 top from the RTL to
   GDS, applies the patches of ``eco/``, synthesizes the patched RTL, makes the metal fix
   of the top, runs ``signoff run`` on ``ess_partition`` and on the fixed top
   ``ess_top_fix``, and then every own script on the partition and the fixed top,
2. ``signoff run signoff/ess_partition.toml --release``,
3. ``signoff run signoff/ess_top_fix.toml --release``,
4. ``make handoff``.

It started at 16:29 UTC on 24 December and took 57 minutes. Every step passed.

==================================  ==========  ========================================
Step                                time        result
==================================  ==========  ========================================
``make signoff``                    31 min 19   every step passed
partition, ``--release``            6 min 55    SIGNOFF PASS
fixed top, ``--release``            18 min 50   SIGNOFF PASS
``make handoff``                    7 s         40 files with the manifest
==================================  ==========  ========================================

Verdicts
--------

The two ``--release`` runs::

   SIGNOFF PASS ess_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ess_top_fix: 30 passed; not applicable: lock, antenna, rebuilt, faults

The runs inside ``make signoff`` gave the same verdicts. ``lock`` has nothing to compare
in a clone outside the project's own folder, where the same command passes. ASAP7 has no
antenna rules, no view is listed under ``rebuilt``, no fault is listed, and the partition
holds no hardened block and freezes nothing. ``record`` passed at both levels, so every
main figure lies within 2% of runs/signoff.csv, whose rows for ``ess_top_fix`` come from
the run with ``--record`` before this commit. The fixed top's ``frozen`` check compares
its layout with the release 1.1 top that the same run built:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  goals        7 of 7 items passed
   frozen figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 22 (goal at most 40)

======================================  ======================  ==========================
Figure                                  ``ess_partition``       ``ess_top_fix``
======================================  ======================  ==========================
setup slack, worst of the modes, SS     +174.6 ps               +178.1 ps
hold slack, worst corner                +8.6 ps                 +7.6 ps
power at the workload, TT               43.2 mW                 355.0 mW
static IR drop                          0.60%                   0.99%
cells as placed, spares included        21,490 (216 spares)     17,678 (195, 9 of them used)
die area (goal)                         12,505 um2 (12,505)     126,786 um2 (126,787)
mutants, all and control                30 of 30, 20 of 20      30 of 30, 18 of 20
coverage, lines and branches            100%, 100%              100%, 99.58%
======================================  ======================  ==========================

The top's mutants and coverage ran on the patched sources with the patched testbench (11
runs). Its two surviving control mutants are those of release 1.1
(``ess_table_bridge.sv:127`` and ``ess_addr_crossbar.sv:19``). ``equiv`` proved the
fixed top against the patched RTL's synthesis and ``rtl`` against the patched RTL, both
with ``scan_en`` at 0. Power and IR drop rest on the SRAM's typical-only view and are
estimates.

Own scripts
-----------

From the same ``make signoff``, on the partition and the fixed top::

   flat timing: every port meets
   port skew: every place within the allowance
   clock slew: PASS, 0 pins over the limit in 12 sessions
   scan enable: PASS, setup slack +823.7 ps at SS from scan_en to every scan enable of both levels, two cycles from an edge
   ir share: both levels within their shares and the rail limit
   partition floorplan: 15 of 15 checks passed
   partition spares in build/partition/8_cts.def: 12 of 12 checks passed
   partition spares in build/partition/final.def: 12 of 12 checks passed
   top spares in build/fix/top/final.def: 13 of 13 checks passed
   top floorplan: 13 of 13 checks passed
   top scan: 3 of 3 checks passed
   PASS  slvt  build/fix/top/final.v: 233 of 17678 cells (1.3%, at most 28%); LVT 17445, SLVT 233
   PASS  xcheck top netlist        build/fix/top/final.v, build/partition/7_place.v
   PASS  scan shift  36 chains of 249 to 1438 flops (49882 in all) at 10 ns
   largest difference at SS: -0.73 ps (fec_data[95], clock to output, min)
   largest difference at FF: -0.46 ps (fec_data[95], clock to output, min)
   model check: every figure within 2.0 ps of the layout
   PASS  pins  ess_top: 433 pins and 611 shapes in build/fix/top/views/ess_top.lef as in build/top/views/ess_top.lef
   every step passed

The top's models were written from the fixed top and compared with it. The spare check
and the floorplan and scan check read the fix's list of used spares, and the scan shift
and the floorplan check its chain list. The metal fix inside ``make signoff`` gave::

   splice: 22 nets from the route, 0 more that it changed, 5162 held
   nets rerouted 22: 22 touched by the fix, 0 after a router stop, 0 moved by the router
   layers changed 13: M1 M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

After the run, ``make pins-compare`` against the views of the clean release 1.1 build of
commit 6470778 showed both abstracts' pins unchanged::

   PASS  pins  ess_partition: 272 pins and 314 shapes in build/partition/views/ess_partition.lef as in .../partition/views/ess_partition.lef
   PASS  pins  ess_top: 433 pins and 611 shapes in build/fix/top/views/ess_top.lef as in .../top/views/ess_top.lef

The partition's final DEF and GDS and the release 1.1 top's final DEF and GDS of this
run are equal byte for byte to those of the clean release 1.1 build, and the fixed
top's final DEF and GDS to those of the project's own build signed off with
``--record``.

Not run
-------

The release run does not run CI, which passed separately on a clone of the same commit
(21 passed, 0 failed, 12.5 minutes beside the release run), nor the metal-only trial of
release 1.1. The top's TT model is built but not compared with the layout.
