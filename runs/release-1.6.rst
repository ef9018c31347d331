Release 1.6
===========

Release 1.6 makes the hand-off stand alone and changes no layout. Its release run is made
from a clean clone of the release commit, ab9d531, with ``build/`` linked to an empty
scratch folder, with 8 threads, by a ``/var/cache`` script as in release 1.5: ``make
signoff`` for each of the three builds (``OUTLINES=square``, ``GRADES=900 OUTLINES=tall``,
``GRADES=1200 OUTLINES=tall``), side by side and started six minutes apart, each followed
by ``signoff run --release`` on its two configurations, and then ``make handoff
HANDOFF_JOBS=8``. The run started at 15:06 UTC on 25 December and ended at 17:24, after
138 minutes. Every step passed.

========================================  ==========  ===========================================
Step                                      time        result
========================================  ==========  ===========================================
square outline, ``make signoff``          47 min 03   every step passed
tall 900 MHz, ``make signoff``            55 min 16   every step passed
tall 1200, ``make signoff``               61 min 35   every step passed
``ess_partition_square``, ``--release``   17 min 23   SIGNOFF PASS
``ess_top_square``, ``--release``         35 min 07   SIGNOFF PASS
``ess_partition``, ``--release``          14 min 11   SIGNOFF PASS
``ess_top``, ``--release``                36 min 16   SIGNOFF PASS
``ess_partition_1200``, ``--release``     21 min 47   SIGNOFF PASS
``ess_top_1200``, ``--release``           23 min 54   SIGNOFF PASS
``make handoff``                          18 min 25   315 files: grade-900, grade-1200, square-900,
                                                      the manifest and SHA256SUMS; every
                                                      comparison and check held
========================================  ==========  ===========================================

The six ``--release`` runs::

   SIGNOFF PASS ess_partition_square: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ess_top_square: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS ess_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ess_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS ess_partition_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ess_top_1200: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The runs inside ``make signoff`` gave the same verdicts. ``lock`` has nothing to compare in
a clone outside the project's own folder. The own scripts of every build passed as in
release 1.5; the top's models against flat timing read -1.23 / -0.64 ps (900 MHz), -1.11 /
-0.57 ps (1.2 GHz) and -0.85 / -0.43 ps (square) at SS / FF, now on the functional models
written with the scan-enable file, and the scan shift test, now driven through the chain
map that checks every flop's state, passed on all 36 chains of each build.

Layouts
-------

The layouts equal release 1.5's byte for byte. For each build the partition's and the
top's ``final.def``, ``final.gds``, ``final.v`` and ``final.spef``, both abstracts and the
partition's SS, TT and FF functional models (39 files) equal those of the release 1.5 run.
The scan-enable file of the partition and the stitching fix had been checked the same way
on every build before the release commit.

Hand-off
--------

``make handoff`` wrote each folder's views, copied them with the layouts, ran the
stand-alone timing sessions on the folder itself and wrote its guide. Largest differences
from ``checks/`` (constraints: checkout against the folder alone, every port bit, port
delays, reference pins and internal worst, held to 1 ps; models: model minus layout, held
to 2 ps), in ps:

=============================  ==============  ==============  ==============
comparison                     grade-900       grade-1200      square-900
=============================  ==============  ==============  ==============
constraints, 18 a folder       0.00            0.00            0.00
models, partition, SS/TT/FF    +0.62 +0.36     +0.47 +0.29     +0.64 +0.39
                               +0.23           +0.23           +0.29
models, top func, SS/TT/FF     +0.83 +0.41     -1.07 -0.62     +0.79 +0.37
                               +0.54           -0.60           +0.46
models, top shift, SS/TT/FF    +0.82 +0.41     -1.07 -0.62     +0.91 +0.37
                               +0.53           -0.61           +0.46
=============================  ==============  ==============  ==============

The partition's shift and scan_enable comparisons and the top's scan_enable comparison give
the same largest figures as the func ones in the same column. The scan descriptions held
the shift test on both routed netlists (4 chains, 5,665 flops; 36 chains, 49,889 flops), and
the spare check passed 12 of 12 on each shipped DEF with the lists equal to what it counts
(216 and 195 spares in the tall builds, 240 and 165 in the square). The guides' figures are
those above. The guide of ``grade-900`` as the run wrote it is
``runs/handoff-guide-grade-900.rst``.

A new user's sessions
---------------------

Each folder was then copied alone into an empty temporary folder and timed as its
``GUIDE.rst`` says, with nothing but the kit's Liberty folder beside it: one OpenSTA
session per level, case and corner (54 per folder), each reading the corner's LVT and SLVT
Liberty and ``fakeram7_128x64.lib``, for the top the partition's model of the case and
corner from ``ess_partition/``, then the netlist, the SPEF and the one constraint file, and
reporting the worst setup and hold slack. The script::

   for lib in $kit/asap7sc7p5t_*_{LVT,SLVT}_${CORNER}_nldm_2*.lib*; do echo "read_liberty $lib"; done
   echo "read_liberty $kit/fakeram7_128x64.lib"
   echo "read_liberty handoff/ess_partition/$model"          # top only
   echo "read_verilog handoff/$level/$level.v"; echo "link_design $level"
   echo "read_spef handoff/$level/$level.spef"
   echo "read_sdc handoff/$level/constraints/${level}_${case}_${corner}.sdc"
   echo "report_worst_slack -max"; echo "report_worst_slack -min"

Apart from the kit's own Liberty warnings (1212, on every read of its SIMPLE libraries),
every session read its files without a warning about a file, a line or an object. Worst
setup / hold slack in ps, func case (shift and scan_enable in the same sessions met too):

===============================  =================  =================  =================
level, corner                    grade-900          grade-1200         square-900
===============================  =================  =================  =================
``ess_partition``, SS            +173.7 / +27.5     +30.0 / +25.9      +169.1 / +17.6
``ess_partition``, FF            +258.4 / +8.9      +114.3 / +8.9      +255.9 / +5.5
``ess_top``, SS                  +151.1 / +10.1     +31.8 / +16.3      +160.8 / +30.0
``ess_top``, FF                  +309.8 / +9.7      +186.7 / +5.5      +325.3 / +11.0
===============================  =================  =================  =================

Two things were seen that a chip team will meet too:

* In grade-1200 the top's scan_enable sessions warn ``Warning 1010: No common period was
  found between clocks clk_core and clk_fabric`` at the timing update. ``scan_en`` has a
  delay against both clocks, and 833 and 2,222 ps have no common period that the timer
  finds, so it leaves the pairs launched by one clock and captured by the other untimed;
  every register is still timed against the delay of its own clock. The checkout's own
  sessions and the 1.2 GHz flow print the same warning, so the comparison agrees. Cutting
  those cross pairs in ``ess_top_scan_enable.sdc`` would silence it; that changes a
  constraint of the flow and is left for a later release.
* These sessions' worst hold differs from sign-off's own report by up to 6.4 ps (the tall
  top at 900 MHz: +9.7 ps here, +3.3 ps at sign-off; the square partition: +5.5 ps here,
  +6.8 ps at sign-off). Sign-off sets up its own timing sessions, which the project does
  not audit, and the two were not compared path by path.

CI
--

``.ci/run`` passed on a clone of ab9d531 with an empty HOME, run while the release's
``--release`` steps were still going: 32 passed, 0 failed, in 37 minutes (about 15 alone).

Not checked
-----------

* No timer but OpenSTA read the stand-alone files.
* The models were compared at zero input slew and the 10 fF load of the constraints.
* The scan descriptions' capture settings were not simulated.
* ``make table-latency-proof`` and ``make mutant-equiv`` are not steps of ``make signoff``;
  they ran on the files of commit e00ceee, which the release commit keeps unchanged
  (``runs/table-latency-proof.rst``, ``runs/mutants-h3.rst``).
