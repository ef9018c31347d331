Flat timing and the budget revision
===================================

We timed the routed top with its eight routed partitions flat, on the extracted wires of
both levels, to find each partition port's slack in each of the eight places and to
revise the partition budget once from it. ``make flat-timing`` runs eight sessions of the
router's timer (``scripts/flat_timing.tcl``), the functional and shift modes at SS and
at FF, each once flat and once with the partition alone under its own constraints.
``scripts/flat_report.py`` then applies the revision rule of the partition port budgets
(doc/budgets.rst). The inputs were the top's final netlist and parasitics and the
partition's, routed under the first budget. The partition's checksums in the run's input
list match the database kept in ``build/partition-prebudget``. The top's netlist and
parasitics have the same checksums in a note taken at 00:12, before the second run
below, and in the third run's input list.

There were three runs, on 24 December. Their output lies in ``build/flat`` and
``build/top/history``.

=====  ======================================================  ==================
time   constraints                                             outcome
=====  ======================================================  ==================
00:10  first budget, top shift set as before commit 6c7b1bc    2 port groups miss
00:12  first budget, reset paths to the pin gates untimed in   every port meets
       shift (commit 6c7b1bc)
00:14  revised partition set (commit eee4c7c)                  every port meets
=====  ======================================================  ==================

The 00:10 run's command lines show ``THREADS=8``, and the sessions of the 00:14 run
report 4 threads. The command lines of the 00:12 run were not kept. Its summary and its
table of every port bit were kept as ``summary_first_budget.txt`` and
``flat_timing_first_budget.tsv``, and the session logs in ``build/flat`` are those of the
00:14 run. The constraints and the session script in the 00:14 run's input checksums
are those committed at eee4c7c.

Shift miss at the top's pins
----------------------------

The first run failed on two groups of the top's own pins
(``build/top/history/flat.out``)::

   flat timing: 2 port groups miss
     shift setup payload top: -2281.8 ps
     shift setup fec top: -2224.9 ps

``payload_ready`` and ``fec_valid`` fall with ``rst_core_n`` through the gates beside
the pins. The functional mode bounds that path to one core period with the pins' output
delays inside it, and with the 3 ns outside delays of the shift mode the bound cannot
hold. A development run on the placed top without wires (23:52 on 23 December) had
already missed there by about 2 ns, so the miss did not come from the wires. The tester
holds ``rst_core_n`` steady through every scan load and unload, so commit 6c7b1bc leaves
these two paths untimed in the shift mode, with that reason in the constraints. The
second run then met at every port, with +6,307 ps at the payload pins and +6,329 ps at
the FEC pins in shift.

Budget revision
---------------

The second run is the one of record, and its tables by place stand in the partition
port budgets. Every spine port kept more than 30 ps on both sides in every place. The
least setup slack at a spine port was +319.2 ps at ``dispatch_index[35]`` of
``u_partition_7``, and the least hold slack of all was +0.8 ps at FF at ``scan_in[3]``
of ``u_partition_0``. The scan ports were short on the spine's side, because they run
straight from the top's scan pins, whose own outside delay takes most of the spine's
share. The worst scan output was ``scan_out[1]`` of ``u_partition_2`` at +176.0 ps, no
more than the partition's own slack there. The report's lines for the scan ports::

   func  scan_in          722 ->   725  spine keeps 27 ps, inside 178 ps: the spine gets its margin
   func  scan_out         722 ->   755  spine keeps 0 ps, inside 176 ps: the spine gets its margin
   shift scan_in         3000 ->  3170  spine keeps -140 ps, inside 6522 ps: the spine gets its margin
   shift scan_out        3000 ->  3200  spine keeps -166 ps, inside 6520 ps: the spine gets its margin

Commit eee4c7c put the revised set into the partition's constraints and into named port
entries of its sign-off configuration, and commit 52c766e recorded the flat slacks and
the revised set in the partition port budgets. The third run timed the same netlists
under the revised set. Its flat slacks equal the second run's, and only the 32 rows of
the partition alone at the scan ports changed. The partition was then built again under
the revised set and passed its own sign-off (runs table, commit e22736e).

Scan port budgets and the split of the worst place's setup slack (ps), from the second
and the third run:

=========================  ==============  ==============  ==============  ==============
Item                       ``scan_in``     ``scan_out``    ``scan_in``     ``scan_out``
                           func            func            shift           shift
=========================  ==============  ==============  ==============  ==============
outside budget, first      722             722             3,000           3,000
outside budget, revised    725             755             3,170           3,200
flat slack, worst place    205             176             6,383           6,353
partition alone, first     178             176             6,522           6,520
partition alone, revised   175             142             6,352           6,320
spine keeps, first         27              0               -140            -166
spine keeps, revised       30              34              30              34
=========================  ==============  ==============  ==============  ==============

Not run or not checked
----------------------

The flat run times SS and FF only, and both read the same wires, since ASAP7 has one set
of extraction rules. Each flat session reports 4 drivers without parasitics, which its
log does not name, and we did not look into them. At the top's own pins the flat figures
are a cross-check only, since the top's sign-off judges those pins. The 30 ps margins
after the revision were found by timing the first partition database under the revised
constraints. A later flat run on both rebuilt levels (``build/top/flat``, 01:48, whose
figures runs/top-route.rst quotes) met at every port, but there the spine kept 18 ps at
``scan_out`` in either mode, with the rebuilt partition keeping 197 ps inside in the
functional mode. The rule would then ask 770 ps (3,215 ps in shift). The set was not
revised again, since the budget is revised once.
