Release 1.8
===========

Release 1.8 mends the AHB-Lite slave at the fabric reset, lays out the three tops again
from that RTL and revises the square top's clock trims for its new tree. Its release run
was made from a clean clone of commit 56045fa, with ``build/`` linked to an empty scratch
folder, with 8 threads, by a ``/var/cache`` script: ``make signoff`` for each of the three
builds (``OUTLINES=square``, ``GRADES=900 OUTLINES=tall``, ``GRADES=1200 OUTLINES=tall``),
side by side and started six minutes apart, every sign-off run with ``--release``
(``SIGNOFF_ARGS``) and at most two top sign-offs at a time (``SIGNOFF_TOP_SLOTS``), then
``make handoff HANDOFF_JOBS=8``. It started at 10:06 UTC on 26 December and ended at 12:02
(116 minutes). Every step passed. The layouts it built equal those of the
``--record`` runs in the working folder byte for byte (final DEF of all six levels
compared).

The faults
----------

The slave read ``reset = !fabric_reset_n`` straight from ``u_fabric_reset_sync``, whose two
flops are cleared asynchronously by ``rst_fabric_n``. At an edge near the fall, the state
machine's reset of ``request_q`` and the operand loads (``request_start``, ``commit``) could
take the reset at different edges. A TABLE_DATA_LO read cut so raised the request for one
cycle with the operands of the table write before it, and the core wrote that word at the
new address in all eight partitions. Where the two bits of the held operation split, a READ
after a WRITE decoded as TOTAL. Separately, ``read_hi_q`` was loaded at the edge that starts
a table read's last cycle, so a read cut by the fabric reset in that cycle still loaded
TABLE_DATA_HI, while register writes are committed at the ending edge.

The slave now registers the synchronizer's output once (``reset_q``) and every other slave
register reads ``reset_q``. Its record of transfers taken during the reset grows to four
stages, since the slave leaves reset one edge later. TABLE_DATA_HI is loaded at the edge
that ends the read unless the slave is in reset there, and an assertion holds the read word
still up to that edge.

Tests before the mends
----------------------

RTL simulation gives every register the reset at one edge, so the first fault is held by a
check of the RTL's structure. ``scripts/check_reset_structure.py`` follows the reset pins
and the synchronizers' outputs forward through logic, and every register that they reach
must be a listed reset register. On the RTL of release 1.7.1 it fails::

   UNLISTED u_ahb_slave.request_q (D)
   UNLISTED u_ahb_slave.request_operation_q (D)
   UNLISTED u_ahb_slave.state_q (D)
   ...
   UNMATCHED u_ahb_slave.reset_q: listed but reached by no asynchronously asserted reset
   FAIL  reset structure: 27 registers read an asynchronously asserted reset, 19 unlisted, 1 listed names unmatched

All 19 unlisted registers are the slave's. On release 1.8's RTL it passes with nine listed
registers. ``tests/test_reset_structure.py`` shows it failing on the slave without
``reset_q``, on a listed name that no reset reaches, on a missing design file and on an
asynchronous register outside a synchronizer.

The testbench's ``reset_fabric`` run now sweeps ``rst_fabric_n`` over every cycle of a
table read's data phase and reads TABLE_DATA_HI after each cut. On the slave with
``reset_q`` but the old load of ``read_hi_q`` it fails at both grades::

   BENCH FAIL at 26805.885 ns: fabric reset in cycle 7 of a table read with 8 wait states:
   TABLE_DATA_HI reads 0x0002a7da after a read of word A cut at edge A, expected 0x00039dee

On the slave of release 1.7.1 with the new bench, ``reset_fabric`` and ``access_error`` fail
on the old edges, as they must. Every expectation on the fabric reset's edges in the bench
follows the interface specification's new section "Fabric reset"; the twelve runs take
7.4 s of simulation together at 900 MHz and 7.9 s at 1.2 GHz.

The square top's clock trims
----------------------------

The square top's new tree drove the partition clock pins further ahead of the spine
registers at their ports than release 1.7.1's did. Flat port skew with the old trims (the
leaves of partitions 2-3 and 4-5 as BUFx12):

====================  ===========  ===========  ===========  ===========
trims                 0-1, SS      2-3, SS/FF   4-5, SS      worst
====================  ===========  ===========  ===========  ===========
release 1.7.1's       -35.6 ps     -32.2/-32.0  -33.8 ps     8 faults
leaves BUFx8          -25.9 ps     -30.2/-31.3  -29.1 ps     3 faults
leaves BUFx8, parent  -15.4 ps     -19.9/-26.2  -29.0 ps     none
BUFx5
====================  ===========  ===========  ===========  ===========

BUFx5 and BUFx4 leaves were tried first; the routed repair sized both back up to BUFx8,
so the second row is what either gives. The leaves of partitions 0-1 and 2-3 hang on one
parent buffer that drives nothing else, and as BUFx5 it takes those four partitions 11 ps
later at SS and 6 ps at FF (read on the top alone). A trim line now names its stage, and
the flow trims a parent only where it drives partition leaves alone.

Before the run
--------------

The three tops are new layouts, so their figures were recorded first in runs of their own,
``signoff run signoff/ess_top*.toml --record`` on the same layouts built in the working
folder (SIGNOFF PASS each, commit 56045fa); a release run compares with the record and
does not write it. The partitions were signed off there too, with their figures unchanged.
Each build's own checks passed on those layouts before the run.

Sign-off and own checks
-----------------------

========================================  ==========  ===========================================
Step                                      time        result
========================================  ==========  ===========================================
square outline, ``make signoff``          64 min      every step passed
tall 900 MHz, ``make signoff``            67 min      every step passed
tall 1200, ``make signoff``               76 min      every step passed
``make handoff``                          28 min      three folders, every comparison held
========================================  ==========  ===========================================

The six sign-off runs, each with ``--release``::

   SIGNOFF PASS ess_partition_square: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ess_top_square: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS ess_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ess_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS ess_partition_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ess_top_1200: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is not applicable in a clone without the locked limits beside it; the
``--record`` runs in the working folder passed it. The tops' excerpts are
``runs/ess_top-signoff.txt``, ``runs/ess_top_1200-signoff.txt`` and
``runs/ess_top_square-signoff.txt``.

Their figures (worst of SS, TT and FF; power at the workload at TT, an estimate on the
SRAM's typical-only view; IR drop on the worst rail):

========================  =========  =======  =========  =======
configuration             setup      hold     power, mW  IR drop
========================  =========  =======  =========  =======
``ess_partition``         +174.6 ps  +8.6 ps  23.24      0.471%
``ess_top``               +171.3 ps  +2.0 ps  195.05     0.534%
``ess_partition_1200``    +31.5 ps   +8.7 ps  30.33      0.399%
``ess_top_1200``          +44.8 ps   +3.7 ps  254.76     0.697%
``ess_partition_square``  +168.4 ps  +6.8 ps  23.27      0.309%
``ess_top_square``        +170.4 ps  +9.7 ps  194.96     0.203%
========================  =========  =======  =========  =======

The own checks of the three builds, from the ``make signoff`` logs:

=========================================  ==============  ==============  ==============
check                                      tall 900        tall 1200       square
=========================================  ==============  ==============  ==============
top's own ports flat, func: least setup,   +197 / +6 ps    +59 / +11 ps    +170 / +14 ps
hold
partition ports flat, all eight places:    +171 / +2 ps    +53 / +4 ps     +194 / +22 ps
least setup, hold
port skew, worst place (30 ps)             27.3 ps         20.6 ps         29.0 ps
top model against flat, SS / FF            +0.83 / -0.34   +0.94 / -0.15   -0.56 / +0.52
``scan_en``, two-cycle protocol, setup     +718.3 ps       +392.8 ps       +857.7 ps
SLVT share of the routed top               3.9%            6.0%            2.5%
reset structure                            PASS            PASS            PASS
=========================================  ==============  ==============  ==============

Against release 1.7.1 the tall tops lost hold margin (+6.0 to +2.0 ps at 900 MHz, +8.3 to
+3.7 ps at 1.2 GHz, both at FF from partition 3's ``result`` port into a station register)
and the square top gained it (+2.1 to +9.7 ps). Setup moved by less than 2 ps at the tall
tops and gained 13.6 ps at the square top.

What failed or went unchecked
-----------------------------

* The tall tops' hold margin is thin (+2.0 and +3.7 ps at FF), though positive at
  sign-off and flat. No hold ECO was made.
* The square top's worst port skew is 29.0 ps against 30 ps; its trims hold for the
  present tree only.
* No simulation delivers the fabric reset to the slave's registers at different edges; the
  structure check stands for it.
* ``make mutant-equiv`` was run on the new RTL beside the release run: the table-latency
  proof and four of its five checks held as listed, and the bridge mutant's check on the
  table path, equivalent in every earlier run, ended undecided at its 1,800 s budget on a
  loaded machine, and the check failed. A second run of that check alone, with 5,400 s,
  found the designs different at ``hrdata`` from a power-up state (a TABLE_DATA_HI read
  before any table read, whose value the specification leaves undefined); the cause is in
  ``runs/mutants-h3.rst``. The check's rules were not revised, so it stays failing.
* The partitions' layouts could not be compared byte for byte with release 1.7.1's, whose
  build is gone; their figures at sign-off and in the hand-off are the same to the last
  digit reported.
* The handoff comparison, the models and the stand-alone constraints: every figure within
  its bound, nothing listed beyond the ``scan_in`` pins of the top models (up to -7.96 ps,
  held to 16 ps). The tall top's largest unlisted model figure is +1.99 ps against 2 ps.
* CI passed on a clone of 56045fa with an empty HOME (33 passed, 0 failed, 2,778 s beside
  the release run).
