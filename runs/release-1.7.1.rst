Release 1.7.1
=============

Release 1.7.1 closes the three misses of release 1.7's run (the 1.2 GHz top's flat hold at
its own ports, its model check at ``payload_ready``, the square top's port skew), counts
the top's stand-alone constraints from sign-off's own reference registers and writes the
1.2 GHz build's folder. Its release run was made from a clean clone of commit d13b405, with
``build/`` linked to an empty scratch folder, with 8 threads, by a ``/var/cache`` script:
``make signoff`` for each of the three builds (``OUTLINES=square``, ``GRADES=900
OUTLINES=tall``, ``GRADES=1200 OUTLINES=tall``), side by side and started six minutes apart,
every sign-off run with ``--release`` (``SIGNOFF_ARGS``) and at most two top sign-offs at a
time (``SIGNOFF_TOP_SLOTS``), then ``make handoff HANDOFF_JOBS=8``. It started at 00:09 UTC
on 26 December and ended at 01:34 (85 minutes). Every step passed.

Before the run
--------------

The square top's layout is new (its clock trims), so its figures were recorded first in a
run of its own, ``signoff run signoff/ess_top_square.toml --record`` on the same layout
built in the working folder (SIGNOFF PASS, commit 03dbc6d); a release run compares with the
record and does not write it. The release run's square top is byte for byte that layout.
Each change was tried on the layouts of release 1.7 before the run: flat timing, port skew
and scan-enable timing of all three builds, the model check of all three tops, and ``make
handoff`` of each build on its standing layouts (``HANDOFF_AS_BUILT=1``). That trial of the
square build found its top's func setup at SS +1.44 ps off sign-off in the folder, from the
reference register of a port delay (the same cause as the tall top's listed +1.21 ps in
release 1.7), which commit d13b405 then mended for all three builds.

Two checks were seen to fail on bad input before the run: a flat session given a table of
reference registers without ``clk_fabric`` stops ("names no reference register of
clk_fabric"), and one given an unknown register stops at the constraint that names it
(STA-0130, "-reference_pin names nothing"); ``tests/test_signoff_reference.py`` and
``tests/test_compare_top_model.py`` hold the other two new checks.

Sign-off and own checks
-----------------------

========================================  ==========  ===========================================
Step                                      time        result
========================================  ==========  ===========================================
square outline, ``make signoff``          40 min 49   every step passed
tall 900 MHz, ``make signoff``            45 min 03   every step passed
tall 1200, ``make signoff``               48 min 22   every step passed
``make handoff``                          24 min 40   three folders, every comparison held
========================================  ==========  ===========================================

The six sign-off runs, each with ``--release``::

   SIGNOFF PASS ess_partition_square: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ess_top_square: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS ess_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ess_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS ess_partition_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ess_top_1200: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Their figures (worst of SS, TT and FF; power at the workload at TT, an estimate on the
SRAM's typical-only view; IR drop on the worst rail). Only the square top's differ from
release 1.7's (+156.0 ps, +2.6 ps, 195.00 mW, 0.203%):

========================  =========  =======  =========  =======
configuration             setup      hold     power, mW  IR drop
========================  =========  =======  =========  =======
``ess_partition``         +174.6 ps  +8.6 ps  23.24      0.471%
``ess_top``               +172.8 ps  +6.0 ps  195.19     0.534%
``ess_partition_1200``    +31.5 ps   +8.7 ps  30.33      0.399%
``ess_top_1200``          +42.6 ps   +8.3 ps  254.73     0.697%
``ess_partition_square``  +168.4 ps  +6.8 ps  23.27      0.309%
``ess_top_square``        +156.8 ps  +2.1 ps  195.00     0.203%
========================  =========  =======  =========  =======

The square top's excerpt is ``runs/ess_top_square-signoff.txt``. The own checks of the three
builds, from the ``make signoff`` logs:

=========================================  ==============  ==============  ==============
check                                      tall 900        tall 1200       square
=========================================  ==============  ==============  ==============
flat timing                                every port      every port      every port
                                           meets           meets           meets
top's own ports flat, func: least setup,   +147 / +11 ps   +44 / +11 ps    +156 / +12 ps
hold (payload and FEC hold)                (+19 ps)        (+13 ps)        (+21 ps)
port skew, worst place (30 ps)             23.9 ps         16.9 ps         26.3 ps
top model against flat timing, SS / FF     -0.70 / -0.37   +0.73 / -0.32   +0.93 / +0.36
``scan_en``, two-cycle protocol, setup     +929.8 ps       +620.4 ps       +739.1 ps
=========================================  ==============  ==============  ==============

The top's flat ports now count from the registers that the top alone picks
(``flat/reference_*.tsv``): at 1.2 GHz ``g_station[1].u_station.read_data_q[47]`` at SS and
``g_station[0].u_station.result_data_q[126]`` at FF for ``clk_core``, where release 1.7's
flat session had taken one inside ``u_partition_3``. The 1.2 GHz top's payload and FEC
ports went from -2.3 and -2.4 ps of hold to +13 ps (setup +35 and +24 ps to +54 and +44
ps). The tall top's payload ports went from +142 / +3 ps (setup / hold) to +161 / +19 ps and
the square top's from +184 / +9 to +214 / +22 ps; the AHB ports, which count from a register
of the fabric clock, kept their figures. ``scan_en`` counts from the same registers, so its slack
moved too (release 1.7: +943.7, +632.3 and +751.6 ps in the order of the columns).

The square top's port skew, by place at SS (partition side minus spine side, ps), release
1.7 and this run: partitions 0 and 1 -25.0 and -25.8 before, -25.5 and -26.3 now;
partitions 2 and 3 -30.5 and -30.5 before, -24.5 and -24.4 now; partitions 4 and 5 -28.7
and -29.1 before, -24.6 and -24.8 now; partitions 6 and 7 -11.9 and -12.0 before, -11.4 and
-11.5 now. The trims (``flow/top/clock_trims.txt``) made the leaves
``clkbuf_leaf_0_clk_core`` (partitions 2 and 3) and ``clkbuf_leaf_3_clk_core`` (4 and 5)
BUFx12 after detailed routing and routed their four nets again; the route stage reports 0
router violations, and sign-off's DRC and LVS passed.

Layouts
-------

The partitions' ``final.def``, ``final.gds`` and ``final.v`` of all three builds and the
tall tops' of both grades equal release 1.7's byte for byte; the square top equals the one
recorded before the run. Picture: ``runs/ess_top_square_routed.png``.

Hand-off
--------

``make handoff`` wrote ``grade-900``, ``grade-1200`` and ``square-900`` (120, 120 and 121
files), the manifest and ``SHA256SUMS``, built from commit d13b405. In each folder every
stand-alone file agreed with the checkout at every port bit with no difference (18
comparisons a folder), every level, mode and corner matched sign-off's own report within
1 ps with nothing listed, each SPEF equals sign-off's apart from its date, and a new user's
18 sessions passed.

Against sign-off, folder minus sign-off's worst slack, setup / hold, ps:

=====================  =================  =================  =================
level, mode, corner    grade-900          grade-1200         square-900
=====================  =================  =================  =================
partition, func, SS    +0.71 / +0.71      -0.49 / +0.00      +0.28 / +0.00
partition, func, FF    +0.00 / +0.00      +0.16 / +0.00      -0.00 / +0.00
partition, shift, SS   +0.71 / +0.71      -0.49 / +0.00      +0.28 / +0.00
partition, shift, FF   +0.00 / +0.00      +0.16 / +0.00      +0.00 / +0.00
top, func, SS          +0.00 / +0.00      +0.00 / +0.00      +0.00 / -0.00
top, func, FF          +0.00 / +0.00      -0.00 / +0.00      +0.00 / +0.00
top, shift, SS         +0.00 / +0.00      +0.00 / +0.00      +0.00 / -0.00
top, shift, FF         +0.00 / +0.00      +0.00 / +0.00      +0.00 / +0.00
=====================  =================  =================  =================

The models, largest difference over the three conditions (no input slew; the constraints'
driver; the driver and 30 fF), model minus layout, SS / TT / FF, ps:

=====================================  ======================  ======================  ======================
model                                  grade-900               grade-1200              square-900
=====================================  ======================  ======================  ======================
``ess_partition``, every case          +0.88 / +0.61 / +0.45   +0.77 / +0.51 / +0.42   +1.39 / -1.18 / -1.03
``ess_top``, every case                +1.90 / +1.77 / +1.96   -2.00 / -1.70 / +1.90   +1.15 / +1.05 / +0.98
listed ``scan_in`` figures (driven,    -7.19 setup             -4.81 setup             -13.52 setup
16 ps bound), largest
=====================================  ======================  ======================  ======================

The 1.2 GHz top's -2.00 ps (shift case at SS, ``scan_in[26]`` setup under the driver) is
within the 2 ps bound, at its edge; it is one of the ``scan_in`` pins whose long wire a
lumped pin capacitance does not hold, like the listed ones.

Against release 1.7's ``grade-900``, the folder's files changed only where 1.7.1 changes
them: the top's nine constraint files (reference pins from sign-off's session), their
comparisons and sign-off comparisons, the flat timing files (and the new
``reference_*.tsv``), the guide, the new user's log, the dates in both SPEFs and the
sign-off report's checksum in both power notes. Every layout, netlist and model is the
same.

CI passed on a clone of d13b405 with an empty HOME: 32 passed, 0 failed, 1,245 s.

After the run
-------------

Commit 75ff9f1 adds sign-off's TT corner to the folder's comparison with sign-off (SS and
FF before). Run in the working folder on this run's three folders and sign-off reports,
every TT figure matched within 1 ps: the tops within 0.05 ps, the partitions within 0.90
and 0.91 ps (tall, setup and hold), 0.28 ps (1.2 GHz) and 0.00 ps (square)
(``runs/handoff-signoff-tt.txt``).
