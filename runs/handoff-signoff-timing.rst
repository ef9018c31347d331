Hand-off timing against sign-off's reports
==========================================

The review of release 1.6 found that a chip team timing the tall top from its hand-off
folder sees +9.7 ps of hold at FF where sign-off reports +3.3 ps. ``make
handoff-signoff-compare`` now holds a folder to sign-off's own reports. For each level,
mode (func, shift) and corner (SS, FF) it reads sign-off's worst setup and hold path from
``setup.rpt`` and ``hold.rpt`` of the build's two configurations, times the same start,
pins, edges and end in a session that reads only the folder and the kit
(``scripts/signoff_paths.tcl``, read as the stand-alone sessions read a folder), and
compares the two paths stage by stage (``scripts/compare_signoff_timing.py``). The
folder's worst setup and hold slack must be within 1 ps of the worst in sign-off's own
table (``sta.tsv``), and so must the slack of the named path. A second check holds each
level's SPEF in the folder to sign-off's ``parasitics/SS.spef`` apart from the ``*DATE``
line, and sign-off's SS, TT and FF files to each other, since the folder ships one SPEF.
The 16 sessions of a build run 8 side by side, each on one thread, in about 16 s.

All runs below were made on 25 December, while the comparison was written, against the
sign-off reports of release 1.6 (its build's ``signoff/``); each run's reports were written
by ``make handoff-signoff-compare`` into a build folder of its own, outside the checkout.
The release run of 1.7 repeats the comparison on every build (``runs/release-1.7.rst``).

===============  ==============================================================  ========================
run              folder                                                          outcome
===============  ==============================================================  ========================
16-grade-900     grade-900 of release 1.6                                        26 figures miss
16-square-900    square-900 of release 1.6                                       27 figures miss
16-grade-1200    grade-1200 of release 1.6                                       20 figures miss
fixed-900        16-grade-900 with the partition's SPEF from the new extraction  14 figures miss
                 step and sign-off's own SPEF for the top
regenerated-900  fixed-900 with its func and shift files written again by        8 figures miss, all in
                 ``scripts/handoff_constraints.tcl`` on those two SPEFs           the partition's shift
diag-icg         fixed-900, partition in shift, with sign-off's copies of the    every stage within 0.1 ps
                 kit's SEQ Liberty
===============  ==============================================================  ========================

Tall top, func, FF, hold
------------------------

Sign-off's worst hold path runs from partition 0's ``result_data[19]`` into the spine
station. Timed on the released folder, the same path has +11.58 ps against sign-off's
+3.3 ps, and the folder's worst is +9.66 ps against +3.32 ps. From the comparison of run
16-grade-900 (ps)::

   figure  launch_latency                  166.700  149.075  -17.625
   figure  capture_latency                 340.100  313.119  -26.981
   data    u_partition_0/result_data[19]   167.300  168.245   +0.945
   data    ...result_data_q[19]$_DFF_P_/D    3.200    2.650   -0.550
   check   clock reconvergence pessimism   -19.800  -18.301   +1.499

Every clock buffer of both branches is faster in the folder, by up to 5.6 ps
(``clkbuf_3_0_0_clk_core``, 33.3 against 27.7 ps on the capture side). Sign-off's report
gives one row for each driver, so a clock row holds the wire into the buffer with the
buffer itself. The capture branch is 14 buffers deep and the launch branch 7, so the
capture clock loses 9.4 ps more than the launch clock, and the hold slack grows by that
less the smaller CRPR. The cause is the parasitics. The flow's extraction of release 1.6
counted every via as a short, and sign-off extracts with the kit's via resistances. The
folder's SPEF files differ from sign-off's at both levels, while sign-off's SS, TT and FF
files are equal, so one SPEF per level serves every corner.

Square partition, func, FF, hold
--------------------------------

Here the folder shows less hold than sign-off (+5.46 ps against +6.83 ps, run
16-square-900). The launch branch of ``u_block_assembly.held_block[62]`` loses 2.89 ps
(``clkbuf_leaf_0__06178_`` 27.2 against 25.6 ps, ``clkbuf_3_5_0__06178_`` 26.1 against
24.8 ps), and the capture branch into lane 0 loses only 1.25 ps. The cause is the same.
The via resistances move the square partition's clock more than the tall partition's,
whose functional figures all stay within 1 ps in the released folder.

Reference registers
-------------------

With sign-off's SPEF in the folder (run fixed-900) every stage of the top matches within
0.1 ps, yet the top at SS still missed by 5.9 ps in hold. The SS file counts its port
delays from ``u_collector.g_fifo[6].u_fifo.entry[2][3]``, chosen on the old parasitics,
while sign-off's mean arrival now picks ``u_collector.g_fifo[2].u_fifo.entry[2][30]``, whose
clock arrives 5.9 ps later. Written again on the new parasitics (run regenerated-900),
the files give the top within 0.26 ps in every mode and corner. So the folder must take
the new SPEF and the stand-alone files generated on it together.

Partition shift
---------------

The partition's shift mode misses in every run. In the folder's session sign-off's
paths are unconstrained or get no arrival at all. The shift files hold ``scan_en`` at 1,
and an ICG cell of the kit with its SE pin at 1 passes no rising clock edge in OpenSTA,
because the only arc that remains enabled is the falling one under
``when : "(ENA) + (!ENA * SE)"``. Every register behind a clock gate is then unclocked.
Sign-off's notes on closing describe this, and for the partition sign-off reads its own
copies of the SEQ Liberty without that condition. The stand-alone shift check of release
1.6 (0.00 ps) compared two sessions on the kit's Liberty, which both leave those registers
untimed, and the generator took ``hold_q``, on the ungated branch, as the reference of
every port. With sign-off's Liberty
copies (run diag-icg) every stage matches within 0.1 ps and only the reference register
still differs (-5.5 ps of setup at SS). The fix is in the partition's shift constraints: they hold the scan
flops' own SE pins at 1 (the spares, whose enables are tied low, left out) in place of the
port, so the gates' test enables stay free and an open gate passes the clock; ``scan_en``
then reaches only the gates' test enables and gets the ports' 3 ns. In a checkout session on
the new parasitics every register is timed (5,665 scan inputs, the other 27 are spares'),
worst hold +27.65 ps at SS and +8.64 ps at FF. Sign-off's timing checks on the new file
(``--only sdc,constrained,exceptions,slack,clocks,electrical,crossings``) all passed, with
shift setup +5,973.33 ps at SS (the gates' test enables, now timed), shift hold +26.94 ps at
SS and +8.64 ps at FF, and 24,127 timed endpoints against 24,118. The session and sign-off
agree within 0.71 ps at SS.

Before and after
----------------

Worst slack in ps, sign-off's table against the folder's session.

==============================  ========  ============  =========  ===============
level, mode, corner, check      sign-off  16-grade-900  fixed-900  regenerated-900
==============================  ========  ============  =========  ===============
top, func, FF, hold             +3.32     +9.66         +3.32      +3.32
top, func, FF, setup            +298.48   +309.77       +297.50    +298.74
top, func, SS, hold             +7.16     +10.08        +1.24      +7.16
top, func, SS, setup            +148.17   +151.06       +153.43    +148.17
top, shift, SS, setup           +235.36   +216.57       +235.36    +235.36
partition, func, FF, hold       +8.64     +8.88         +8.64      +8.64
partition, func, SS, setup      +174.64   +173.66       +174.97    +175.36
partition, shift, SS, setup     +6357.76  untimed       untimed    untimed
==============================  ========  ============  =========  ===============

Not checked
-----------

The TT corner and the scan_enable case are not compared, since sign-off times neither.
The top's shift sessions link the partition's shift model while sign-off binds the
functional one; no compared path passes through the partition's shift arcs, so the shift
model itself was not held to anything here. The square and 1200 folders were compared
only as released. ``make handoff`` does not call the comparison yet.
