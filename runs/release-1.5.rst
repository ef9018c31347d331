Release 1.5
===========

Release 1.5 adds the square outline beside the tall outline at both grades, from the RTL
of release 1.4 and one set of scripts. Its release run is made from a clean clone of the
release commit with ``build/`` linked to an empty scratch folder, with 8 threads, by a
``/var/cache`` script: ``make signoff`` for each of the three builds (``OUTLINES=square``,
``GRADES=900 OUTLINES=tall``, ``GRADES=1200 OUTLINES=tall``), side by side and started six
minutes apart, each followed by ``signoff run --release`` on its two configurations, and
then ``make handoff``. One ``make signoff`` runs the same steps one build after the other.

First run, commit d94f0a4
-------------------------

The run started at 08:45 UTC on 25 December and was stopped at 10:03, after one own
script had failed.

======================================  ==========  ===========================================
Step                                    time        result
======================================  ==========  ===========================================
square outline, ``make signoff``        55 min 20   every step passed; both levels SIGNOFF PASS
``ess_partition_square``, ``--release`` 20 min 20   SIGNOFF PASS
tall 900 MHz, ``make signoff``          66 min 54   both levels SIGNOFF PASS; every own script
                                                    passed but ``make checks``
tall 1200, ``make signoff``             stopped     partition SIGNOFF PASS, top in its run
======================================  ==========  ===========================================

``make checks`` failed in its flow-log check: ``FAIL  constraints    no strict reading in
floorplan, grid, pins, scan_swap, global_place, spares, stitch, place``. The tall outline
has no settings file in its constraints, and the list of settings files kept the empty
place, so every tall stage logged its constraint list with two spaces, which the check's
pattern does not read. The layouts were not affected. Commit 8989659 strips the list; a
tall 900 MHz partition rebuilt to placement with it passes the check and equals the
recorded placement. The three builds ran side by side on 15 cores with a load of about 40,
so their times are longer than alone.

Second run, commit 8989659
--------------------------

The run of the fixed commit started at 10:03 UTC and ended at 12:19, after 135 minutes.
Every step passed.

======================================  ==========  ===========================================
Step                                    time        result
======================================  ==========  ===========================================
square outline, ``make signoff``        53 min 40   every step passed
tall 900 MHz, ``make signoff``          64 min 59   every step passed
tall 1200, ``make signoff``             75 min 09   every step passed
``ess_partition_square``, ``--release`` 18 min 03   SIGNOFF PASS
``ess_top_square``, ``--release``       40 min 42   SIGNOFF PASS
``ess_partition``, ``--release``        19 min 10   SIGNOFF PASS
``ess_top``, ``--release``              38 min 14   SIGNOFF PASS
``ess_partition_1200``, ``--release``   21 min 43   SIGNOFF PASS
``ess_top_1200``, ``--release``         26 min 24   SIGNOFF PASS
``make handoff``                        15 s        131 files: grade-900, grade-1200, square-900,
                                                    the manifest and SHA256SUMS
======================================  ==========  ===========================================

The six ``--release`` runs::

   SIGNOFF PASS ess_partition_square: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ess_top_square: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS ess_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ess_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS ess_partition_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ess_top_1200: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The runs inside ``make signoff`` gave the same verdicts. ``lock`` has nothing to compare in
a clone outside the project's own folder, where the same command passes. ``record`` passed
in every run, so every main figure lies within 2% of runs/signoff.csv. The frame check ran
in the tall 900 MHz build; the square build's step held its design file to the same runs.
The square outline has no pins to compare, since its pins are new.

The layouts equal those signed off before the release, byte for byte: the DEF and GDS of
both tall levels at both grades equal release 1.4's, and the square outline's equal the
build of commit d94f0a4 recorded in runs/ess_partition_square-signoff.txt and
runs/ess_top_square-signoff.txt.
