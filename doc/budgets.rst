=======================
Partition port budgets
=======================

Every ``ess_partition`` port that faces the spine is registered at the edge
inside the partition, and the spine drives or captures it from its own
registers. A port path therefore spans one ``clk_core`` period, split between
the spine (outside) and the partition (inside). The split is one set for all
eight places of the partition, with no override per instance, and it is counted
from the mean clock arrival at the registers, so that it holds whatever the
clock trees of the two levels add.

First budget set
================

The spine keeps 65% of the period at every port, because ``dispatch_valid``,
``dispatch_index`` and ``credit_return`` run unregistered from the central
dispatcher to the outer row. The specification fixes that share for the
dispatch and credit ports, and the first set gives it to every other port too.

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 13 13

   * - mode
     - ports
     - outside, max
     - outside, min
     - inside
   * - ``func``
     - ``dispatch_*``, ``credit_return``, ``result_*``, ``table_*``,
       ``status_idle``, ``rst_core_n``, ``scan_in``, ``scan_out``
     - 722 ps
     - 0 ps
     - 389 ps
   * - ``shift``
     - the same ports
     - 3,000 ps
     - 0 ps
     - 7,000 ps

In the functional mode 65% of 1,111.1 ps is 722.2 ps, which the constraints
round to 722 ps. The partition's paths carry the setup uncertainty of 33.3 ps
inside their 389 ps. In the shift mode the ports get the 3 ns of the top's own
pins, out of 10 ns.

For example, ``dispatch_index[5]`` leaves the dispatcher's register at the
mean arrival of ``clk_core``, and the spine must deliver it to the partition
pin by 722 ps later. From there the partition has 389 ps, less the
uncertainty, to its port register, which leaves room for the input buffer and
the wire across the port strip.

How the budget is held
======================

The budget is written once, in the partition's constraints
(``constraints/ess_partition_func.sdc`` and ``constraints/ess_partition_shift.sdc``),
as input and output delays of 722 ps (3,000 ps in shift) at most and 0 ps at
least, from ``at_mean_arrival clk_core``, with the revised figures at the scan
ports (see below). From release 1.4 these figures are variables of the speed
grade's settings file (``constraints/grade_900.sdc``), which is read before the
partition's constraints and gives the budget of each port class, so that the
1200 grade can set its own (section "Speed grade 1200"). The partition's timing models are
written from the same constraints without their driving cells, so the top sees
the inside share through them.

The sign-off configuration ``signoff/ess_partition.toml`` holds the same
figures in one ``[[timing.port]]`` entry for each mode (``input_ns`` and
``output_ns`` of ``[0.0, 0.722]`` in ``func`` and ``[0.0, 3.0]`` in
``shift``), and in named entries for the scan ports. Sign-off fails if the constraints give any port a smaller outside
maximum or a larger outside minimum, so the budget cannot be loosened by an
edit of the constraints alone.

Flat timing
===========

``make flat-timing`` times the top with its eight partitions flat, in the
router's timer. It reads the top's final netlist and the partition's, links
the top with every partition instance as its netlist, reads the top's
parasitics and the partition's for each instance under its path, and reads the
top's constraints of the mode with the crossings. Each mode is timed at SS and
at FF in sessions of their own. ASAP7 has one set of extraction rules, so both
corners read the same wires. Beside each flat session the partition is also
timed alone under its own constraints, which gives the inside share of each
port's slack. The results go to ``build/flat/``: a TSV with the worst setup and
hold slack of every port bit in every place and at the top's payload, FEC and
AHB pins, and a summary by port group. The target fails on any negative slack
and on any missing input.

On one placed top, OpenSTA's ``sta`` gave the same slack at the partition
ports within 2 ps (9 ps at one hold path). At the top's own pins it differed
by up to 43 ps in hold, because the two timers pick a different register as
the mean-arrival reference, and up to release 1.7 the flat run's mean also
counted the partitions' registers (the 1.2 GHz top of release 1.7 then missed
flat hold at its payload and FEC pins by 2.4 ps). Since release 1.7.1 each
flat session counts the top's own pins from the registers that a session of
the top alone picks at the same mode and corner, with the partitions as their
views (``scripts/top_reference.tcl``, ``build/flat/reference_*.tsv``), as the
top's budgets mean. The top's own sign-off still judges the payload, FEC and
AHB pins, and the flat figures there are a cross-check.

Inside slack under the first budget
-----------------------------------

Measured on the routed partition's extracted wires, with setup at SS and hold
the worse of SS and FF, in the functional mode (ps):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - port group
     - setup
     - hold
   * - ``dispatch_valid``, ``dispatch_index``
     - 176
     - 11
   * - ``credit_return``
     - 222
     - 35
   * - ``result_valid``, ``result_data``
     - 201
     - 30
   * - ``result_hold``
     - 211
     - 8
   * - ``table_write``, ``table_read``, ``table_address``, ``table_write_data``
     - 177
     - 11
   * - ``table_read_valid``, ``table_read_data``
     - 208
     - 36
   * - ``status_idle``
     - 222
     - 36
   * - ``rst_core_n``
     - 206
     - 11
   * - ``scan_in``
     - 178
     - 14
   * - ``scan_out``
     - 176
     - 36

Flat slack in each place
------------------------

The flat run was made on the routed top and the routed partition, with the
first budget in force. Each cell gives the worst setup slack at SS and the
worst hold slack at SS or FF, in ps, of the port group in one place
(``u_partition_0`` to ``u_partition_7``) in the functional mode.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 10 10

   * - port group
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - ``dispatch_*``
     - 514 / 98
     - 483 / 105
     - 657 / 76
     - 589 / 71
     - 470 / 120
     - 466 / 117
     - 320 / 162
     - 319 / 151
   * - ``credit_return``
     - 739 / 87
     - 838 / 44
     - 817 / 51
     - 813 / 53
     - 790 / 52
     - 776 / 61
     - 712 / 108
     - 680 / 132
   * - ``result_valid``, ``result_data``
     - 805 / 46
     - 802 / 50
     - 780 / 54
     - 773 / 55
     - 763 / 52
     - 787 / 51
     - 791 / 52
     - 792 / 54
   * - ``result_hold``
     - 421 / 223
     - 419 / 225
     - 548 / 171
     - 546 / 173
     - 711 / 107
     - 716 / 103
     - 493 / 197
     - 491 / 199
   * - ``table_*`` inputs
     - 632 / 73
     - 633 / 73
     - 568 / 95
     - 567 / 96
     - 658 / 85
     - 658 / 83
     - 664 / 71
     - 664 / 75
   * - ``table_read_*``
     - 596 / 50
     - 582 / 51
     - 544 / 51
     - 630 / 51
     - 496 / 64
     - 571 / 63
     - 607 / 52
     - 592 / 52
   * - ``status_idle``
     - 816 / 61
     - 801 / 70
     - 822 / 55
     - 808 / 62
     - 777 / 72
     - 760 / 79
     - 817 / 58
     - 804 / 63
   * - ``rst_core_n``
     - 648 / 134
     - 649 / 133
     - 670 / 118
     - 671 / 117
     - 676 / 123
     - 676 / 122
     - 627 / 164
     - 627 / 164
   * - ``scan_in``
     - 284 / 1
     - 287 / 3
     - 229 / 41
     - 212 / 43
     - 210 / 55
     - 215 / 52
     - 220 / 32
     - 205 / 29
   * - ``scan_out``
     - 223 / 58
     - 234 / 55
     - 176 / 93
     - 191 / 89
     - 180 / 99
     - 186 / 95
     - 265 / 75
     - 252 / 74

The dispatch ports are tightest in the south row (``u_partition_6`` and
``u_partition_7``, 319 ps), the farther of the two outer rows from the
dispatcher at the centre of the spine. In the shift mode every partition port
keeps at least 6,353 ps of setup slack, and hold is the same as in the
functional mode, since both modes share the clock trees and the hold
uncertainty. The least hold slack is 0.8 ps, at ``scan_in`` of
``u_partition_0``, which the top's hold repair must keep positive. Until the
top is routed, ``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF=none`` let the target
run on a placed top without its wires, and such figures are not recorded here.

At the top's own pins the same run gives, in the functional mode (ps):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - pins
     - setup
     - hold
   * - ``payload_*``
     - 181
     - 9
   * - ``fec_*``
     - 151
     - 7
   * - AHB
     - 493
     - 12

Revision rule
=============

The budget is revised once, from the flat run, by this rule. For each port
group we take the worst setup slack at SS over the eight places (s) and the
partition's own slack at that group under the first budget (s_p). With the
inside timed alike in both runs, the partition keeps s_p of the flat slack and
the spine keeps s - s_p.

1. If both sides keep at least 30 ps, the group keeps its budget.
2. If s is below 60 ps, no split leaves 30 ps on both sides. The budget stays,
   and the side that keeps less than 30 ps must gain in its layout.
3. Otherwise the split moves just far enough to give the short side 30 ps,
   rounded to 5 ps in that side's favour.
4. The outside budget of the dispatch and credit ports never drops below
   722 ps, which the specification fixes. Where rule 3 would lower it, the
   partition's layout must gain instead.

For example, if the worst place gives ``result_data`` a flat slack of 210 ps
and the partition alone keeps 200 ps there, the spine keeps only 10 ps. Its
budget grows by 20 ps, to 745 ps after rounding, and the partition is left
with 180 ps.

The same rule applies in the shift mode with 3,000 ps in place of 722 ps.
Hold keeps an outside minimum of 0 ps. A flat hold miss at a partition port is
repaired on the top side with hold buffers, because the partition cannot tell
its eight places apart.

Note that the partition alone counts its budget from the mean arrival at its
own registers, while the flat run launches from the spine's real register. The
difference between the two is the top clock tree's balancing error, and the
rule charges it to the spine, which owns that tree. ``scripts/flat_report.py``
applies the rule and prints each group's figures and outcome.

Revised set
===========

Every spine port kept more than 30 ps on both sides in every place, so rule 1
keeps the first budget there. Only the scan ports moved. They run straight
from the top's scan pins, whose own outside delay (555 ps in the functional
mode, 3 ns in shift) already takes most of the spine's share, so the spine
needs more than the first budget to reach the partition pins.

.. list-table::
   :header-rows: 1
   :widths: 14 26 12 12 12 12 12

   * - mode
     - ports
     - s (ps)
     - s_p (ps)
     - first
     - revised
     - rule
   * - ``func``
     - spine ports, ``test_mode``
     - 319 or more
     - 176 or more
     - 722 ps
     - 722 ps
     - 1
   * - ``func``
     - ``scan_in``
     - 205
     - 178
     - 722 ps
     - 725 ps
     - 3
   * - ``func``
     - ``scan_out``
     - 176
     - 176
     - 722 ps
     - 755 ps
     - 3
   * - ``shift``
     - spine ports, ``test_mode``
     - 8,942 or more
     - 6,520 or more
     - 3,000 ps
     - 3,000 ps
     - 1
   * - ``shift``
     - ``scan_in``
     - 6,383
     - 6,522
     - 3,000 ps
     - 3,170 ps
     - 3
   * - ``shift``
     - ``scan_out``
     - 6,353
     - 6,520
     - 3,000 ps
     - 3,200 ps
     - 3

The outside minimum stays 0 ps at every port, since the flat hold slack is
positive in every place. The revised set is held in the partition's
constraints and in named ``[[timing.port]]`` entries for ``scan_in*`` and
``scan_out*`` in its sign-off configuration, which tighten the ``*`` entry of
each mode. Under it the partition alone keeps 175 ps at ``scan_in`` and 142 ps
at ``scan_out`` in the functional mode, and the spine keeps 30 ps and 34 ps, so
every port group keeps 30 ps on both sides.

These margins hold for the partition database that the revision was made on.
The budget is revised once, and the later layouts keep it as it is. On the
layout of commit 0511821 the partition alone keeps 180 ps at ``scan_in`` and
196 ps at ``scan_out`` in the functional mode, and the spine keeps 23 ps and
45 ps of the revised set (``make flat-timing``). So the spine keeps less than
30 ps at ``scan_in``, which rule 1 aims at, while the flat path itself meets
with at least 202 ps of setup slack in every place. This stands as an open
point in the integration notes.

The top of release 1.3 is a new layout on the same partition. Its flow repairs
setup into the partitions to 30 ps beyond the budget, since without it the
repair stopped at the budget and the first layout kept 0 ps at ``scan_in``. On
the layout of commit 837279b the spine keeps 17 ps at ``scan_in`` and 37 ps at
``scan_out`` in the functional mode, and the flat paths meet with at least 198
ps of setup slack and 7 ps of hold slack in every place (``make flat-timing``).
The set stays as revised.

Speed grade 1200
================

At 0.833 ns, 65% of the period is 541 ps, and the spine cannot take that on
every port. The spine's wire from the dispatcher to the far rows does not
shorten with the clock, and the scan ports in the functional mode run straight
from the top's scan pins. The grade's first set is therefore derived per port
class from the flat timing of release 1.3, and revised once from flat timing at
the grade by the rule above. The 900 MHz set stays frozen as revised (722 ps,
725 and 755 ps at the scan ports, 3,000 ps in shift with 3,170 and 3,200 ps at
the scan ports).

First set
---------

For each class we take the spine's measured share at 900 MHz from release
1.3's flat run (``make flat-timing`` on the top of commit 837279b and the
partition of commit 5347e03). The share is the outside time that the spine
used in the worst place, that is the partition alone (s_p) plus the budget in
force less the flat slack (s). For the dispatch ports it is 183 + 722 - 361 =
544 ps. Where the share is below 65% of 833 ps the class gets 541 ps. Where it
is above, the class gets the share plus the revision rule's 30 ps, rounded up
to 5 ps.

The scan ports' flat paths begin or end at the top's scan pins, so their share
holds the pin's own outside delay of 555 ps. At ``scan_in`` the spine used
181 + 725 - 198 = 708 ps, of which 153 ps are its own. With the grade's 417 ps
at the pin that is 570 ps, and 600 ps with the margin. At ``scan_out``,
168 + 755 - 206 = 717 ps is 579 ps at the grade and 610 ps with the margin.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 10 14 24

   * - port class
     - s_p (ps)
     - budget (ps)
     - s (ps)
     - spine's share (ps)
     - first set at 1200 (ps)
   * - ``dispatch_*``
     - 183
     - 722
     - 361
     - 544
     - 575
   * - ``credit_return``
     - 202
     - 722
     - 702
     - 222
     - 541
   * - ``result_valid``, ``result_data``
     - 195
     - 722
     - 806
     - 111
     - 541
   * - ``result_hold``
     - 194
     - 722
     - 373
     - 543
     - 575
   * - ``table_*`` inputs
     - 174
     - 722
     - 595
     - 301
     - 541
   * - ``table_read_*``
     - 192
     - 722
     - 589
     - 325
     - 541
   * - ``status_idle``
     - 208
     - 722
     - 831
     - 99
     - 541
   * - ``rst_core_n``
     - 203
     - 722
     - 605
     - 320
     - 541
   * - ``test_mode``
     - none
     - 722
     - none
     - none
     - 541
   * - ``scan_in``
     - 181
     - 725
     - 198
     - 708, 570 at 417 ps on the pin
     - 600
   * - ``scan_out``
     - 168
     - 755
     - 206
     - 717, 579 at 417 ps on the pin
     - 610

In the shift mode the first set is 3,000 ps with 3,170 and 3,200 ps at the scan
ports, as at 900 MHz, since the shift period does not change. The inside share
at the grade is the rest of 833 ps: 292 ps at 541 ps outside, 258 ps at 575 ps.

Dispatch and credit to the far rows
-----------------------------------

``dispatch_valid``, ``dispatch_index`` and ``credit_return`` run unregistered
between the dispatcher at the centre of the spine and the port registers of all
eight partitions, up to about 200 um away. A register on the way would change
the credit round trip and the 140-cycle latency, so the spine must gain on the
wire itself. We planned that gain before fixing the first set, as the top
flow's own setup repair with repeaters and stronger drivers. The flow repairs
setup into the partitions to 30 ps beyond the budget (section "Revision rule"),
so it works on these nets until the spine keeps its margin. Copies of the
dispatcher's output registers for each row were kept in reserve and were not
needed. In the first build's flat run the spine keeps 114 ps at the dispatch
ports of row 3 (``u_partition_7``), and 130 ps in the signed-off build (below).

The revision rule's rule 4 is restated for the grade: the outside budget of the
dispatch ports never drops below 575 ps and that of ``credit_return`` never
below 541 ps.

Flat timing at the grade, first set
-----------------------------------

``make flat-timing GRADE=1200`` on the first build, under the first set,
found every port met in all eight places (run record "Speed grade 1200"). Worst setup slack at SS in the
functional mode, in ps:

.. list-table::
   :header-rows: 1
   :widths: 28 14 18 20 20

   * - port class
     - flat, s
     - worst place
     - partition alone, s_p
     - spine keeps
   * - ``dispatch_*``
     - 152
     - ``u_partition_7``
     - 39
     - 114
   * - ``credit_return``
     - 459
     -
     - 120
     - 339
   * - ``result_valid``, ``result_data``
     - 512
     -
     - 108
     - 404
   * - ``result_hold``
     - 187
     -
     - 54
     - 133
   * - ``table_*`` inputs
     - 335
     -
     - 52
     - 283
   * - ``table_read_*``
     - 295
     -
     - 100
     - 195
   * - ``status_idle``
     - 557
     -
     - 123
     - 434
   * - ``rst_core_n``
     - 306
     -
     - 85
     - 221
   * - ``scan_in``
     - 67
     - ``u_partition_4``
     - 42
     - 25
   * - ``scan_out``
     - 90
     - ``u_partition_2``
     - 72
     - 18

The dispatch ports by place (``u_partition_0`` to ``u_partition_7``) read 283,
186, 423, 379, 242, 267, 161 and 152 ps, so row 3 is the tightest, as at
900 MHz. In the shift mode the spine keeps 12 ps at ``scan_in`` and 25 ps at
``scan_out``. The least hold slack, the worse of SS and FF, is 7 ps at
``result_data`` (``u_partition_4``), 8 ps at ``scan_in`` (``u_partition_0``),
16 ps at ``table_read_*``, 20 ps at ``status_idle`` and 25 ps at
``credit_return``. At the top's pins the same run gives 53 ps of setup and
6 ps of hold at ``payload_*``, 32 and 4 ps at ``fec_*`` and 601 and 12 ps at
the AHB pins.

Revision at the grade
---------------------

Every class but the scan ports keeps at least 30 ps on both sides, so rule 1
keeps its budget. At the scan ports the spine keeps less than 30 ps, and rule 3
moves the split just far enough to give it 30 ps, rounded to 5 ps in its
favour. The partition then keeps 37 ps at ``scan_in`` and 57 ps at
``scan_out`` in the functional mode, by the first build's figures.

.. list-table::
   :header-rows: 1
   :widths: 12 30 16 14 14 14

   * - mode
     - ports
     - spine keeps (ps)
     - first
     - revised
     - rule
   * - ``func``
     - spine ports, ``test_mode``
     - 114 or more
     - 541 or 575 ps
     - the same
     - 1
   * - ``func``
     - ``scan_in``
     - 25
     - 600 ps
     - 605 ps
     - 3
   * - ``func``
     - ``scan_out``
     - 18
     - 610 ps
     - 625 ps
     - 3
   * - ``shift``
     - ``scan_in``
     - 12
     - 3,170 ps
     - 3,190 ps
     - 3
   * - ``shift``
     - ``scan_out``
     - 25
     - 3,200 ps
     - 3,205 ps
     - 3

The revised set is held in ``constraints/grade_1200.sdc`` and in the
``[[timing.port]]`` entries of ``signoff/ess_partition_1200.toml``.

Both grades' sets
-----------------

Outside budget of each port class, from the mean arrival at the port registers
(ps):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - port class
     - 900 MHz, first
     - 900 MHz, revised
     - 1200, first
     - 1200, revised
   * - ``dispatch_*``
     - 722
     - 722
     - 575
     - 575
   * - ``credit_return``
     - 722
     - 722
     - 541
     - 541
   * - ``result_valid``, ``result_data``
     - 722
     - 722
     - 541
     - 541
   * - ``result_hold``
     - 722
     - 722
     - 575
     - 575
   * - ``table_*`` inputs, ``table_read_*``
     - 722
     - 722
     - 541
     - 541
   * - ``status_idle``, ``rst_core_n``, ``test_mode``
     - 722
     - 722
     - 541
     - 541
   * - ``scan_in``
     - 722
     - 725
     - 600
     - 605
   * - ``scan_out``
     - 722
     - 755
     - 610
     - 625
   * - every port but the scan ports, shift
     - 3,000
     - 3,000
     - 3,000
     - 3,000
   * - ``scan_in``, shift
     - 3,000
     - 3,170
     - 3,170
     - 3,190
   * - ``scan_out``, shift
     - 3,000
     - 3,200
     - 3,200
     - 3,205

The outside minimum stays 0 ps at every port in both grades.

Flat timing on the revised set
------------------------------

The signed-off build of the grade (build 4 of the run record "Speed grade
1200", with the partition's pins placed from the release 1.2 abstract) was
timed flat again under the revised set. Every port meets. The least setup slack
is +76 ps, at ``scan_in`` of ``u_partition_5``, the dispatch ports keep +159 ps
in the south row, and the least hold slack is 16 ps, at ``result_data``. By the
rule (ps):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - port class
     - budget
     - spine keeps
     - partition keeps
     - outcome
   * - ``dispatch_*``
     - 575
     - 130
     - 29
     - held at the floor
   * - ``result_hold``
     - 575
     - 110
     - 66
     - kept
   * - ``scan_in``
     - 605
     - 43
     - 32
     - kept
   * - ``scan_out``
     - 625
     - 71
     - 32
     - kept

With its pins where the release 1.2 abstract has them, the partition keeps
29 ps of its dispatch share, 1 ps under the rule's 30 ps, while the spine keeps
130 ps. Rule 3 would move the split toward the partition, which the floor of
575 ps forbids, so by rule 4 the partition's layout must gain there. The set is
revised once and is not revised again, and the flat path meets by 159 ps. This
stands as an open point in the integration notes.

Square outline
==============

In the square outline the partition has the same ports as in the tall one, on
a 79 um edge, and is placed eight times round a spine about a third shorter
(plan, section "Square outline"). Its first budget set is the frozen set of
the 900 MHz grade, and flat timing in all eight places of the square top
revises it once by the rule above, with the floor of 722 ps at the dispatch
and credit ports.

How the set is held
-------------------

The square's set stands as Tcl variables in the outline's settings file
(``constraints/outline_square.sdc``), under the same names as in the grade's
file (``budget_dispatch`` to ``budget_shift_scan_out``). A build of the square
outline reads ``constraints/grade_900.sdc``, then the outline's file, then the
level's constraint files, so the square's figures take over from the grade's.
The tall outline's constraints never read the outline's file, so a revision of
the square's set cannot reach the tall layouts, and the tall 900 MHz
constraints stay those of release 1.4. The sign-off configuration
``signoff/ess_partition_square.toml`` holds the same figures in its
``[[timing.port]]`` entries, and a revision changes both files.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - ports
     - ``func``, outside max
     - ``shift``, outside max
   * - ``dispatch_*``, ``credit_return``, ``result_*``, ``table_*``,
       ``status_idle``, ``rst_core_n``, ``test_mode``
     - 722 ps
     - 3,000 ps
   * - ``scan_in``
     - 725 ps
     - 3,170 ps
   * - ``scan_out``
     - 755 ps
     - 3,200 ps

The outside minimum is 0 ps at every port, and the inside share is the rest of
1,111 ps, 389 ps at 722 ps outside.

Flat timing runs
----------------

``make flat-timing OUTLINE=square FLAT_RUN=first`` times the square top flat
under the first set and writes ``build/square/flat/first``. A run on a revised
set would get a folder of its own, so that both runs stand side by side. Beside
the summary by port group, ``scripts/flat_report.py`` writes ``ports.txt``, the
setup and hold of every partition port in each of the eight places and alone,
whose first line names its generator. The first run's table is committed as
``runs/square-flat-ports.txt``, unchanged, for the run record "Square outline"
(design review, R60). It was made on the recorded layouts of commit d94f0a4,
the routed top and the routed partition with their extracted wires.

The spine is a third shorter than in the tall top, so the dispatch and credit
wires to the outer rows are shorter. The dispatch FIFO and the
``dispatch_index`` registers stand in the partition's port strip, as in the
tall partition, since the square's global placement holds them there (plan,
section "Square outline").

Flat slack under the first set
------------------------------

Every port met in all eight places. Worst setup slack at SS in the functional
mode, in ps, by the rule's terms. The flat slack in each of the eight places is
in the run's ``ports.txt``.

.. list-table::
   :header-rows: 1
   :widths: 28 14 18 20 20

   * - port class
     - flat, s
     - worst place
     - partition alone, s_p
     - spine keeps
   * - ``dispatch_*``
     - 465.8
     - ``u_partition_7``
     - 170.1
     - 295.7
   * - ``credit_return``
     - 759.9
     - ``u_partition_7``
     - 206.7
     - 553.2
   * - ``result_valid``, ``result_data``
     - 793.5
     - ``u_partition_1``
     - 182.2
     - 611.3
   * - ``result_hold``
     - 500.1
     - ``u_partition_1``
     - 197.3
     - 302.8
   * - ``table_*`` inputs
     - 621.7
     - ``u_partition_5``
     - 168.1
     - 453.6
   * - ``table_read_*``
     - 509.0
     - ``u_partition_0``
     - 200.1
     - 308.9
   * - ``status_idle``
     - 773.1
     - ``u_partition_1``
     - 212.4
     - 560.7
   * - ``rst_core_n``
     - 595.5
     - ``u_partition_1``
     - 207.2
     - 388.3
   * - ``scan_in``
     - 216.0
     - ``u_partition_5``
     - 172.5
     - 43.5
   * - ``scan_out``
     - 255.5
     - ``u_partition_3``
     - 187.7
     - 67.8

The dispatch ports are tightest in the southern rows, 466 ps at
``u_partition_7`` and 476 ps at ``u_partition_5``, as in the tall top, whose
worst place kept 361 ps in release 1.3's flat run. In the shift mode every
partition port keeps at least 6,393 ps of setup slack. The least hold slack,
the worse of SS and FF, is 19.7 ps at ``scan_in`` (``u_partition_1``), then
28.8 ps at ``result_data`` (``u_partition_7``) and 30.1 ps at
``table_read_data``, all at FF. At the top's own pins the same run gives 160 ps
of setup and 5 ps of hold at ``payload_*``, 163 and 16 ps at ``fec_*`` and 420
and 13 ps at the AHB pins, which the top's sign-off judges (section "Flat
timing").

Revision and both outlines' sets
--------------------------------

Outside budget of each port class, from the mean arrival at the port registers
(ps). The tall columns are those of the 900 MHz grade above.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - port class
     - tall, first
     - tall, revised
     - square, first
     - square, revised
   * - ``dispatch_*``, ``credit_return``
     - 722
     - 722
     - 722
     - 722
   * - ``result_*``, ``result_hold``
     - 722
     - 722
     - 722
     - 722
   * - ``table_*`` inputs, ``table_read_*``
     - 722
     - 722
     - 722
     - 722
   * - ``status_idle``, ``rst_core_n``, ``test_mode``
     - 722
     - 722
     - 722
     - 722
   * - ``scan_in``
     - 722
     - 725
     - 725
     - 725
   * - ``scan_out``
     - 722
     - 755
     - 755
     - 755
   * - every port but the scan ports, shift
     - 3,000
     - 3,000
     - 3,000
     - 3,000
   * - ``scan_in``, shift
     - 3,000
     - 3,170
     - 3,170
     - 3,170
   * - ``scan_out``, shift
     - 3,000
     - 3,200
     - 3,200
     - 3,200

Every class keeps at least 30 ps on both sides, so rule 1 keeps its budget
and the revised set equals the first. The spine keeps least at the scan ports,
44 ps at ``scan_in`` and 68 ps at ``scan_out`` in the functional mode and the
same in shift, where the tall top of release 1.3 kept 17 and 37 ps. The
partition keeps at least 168 ps, at the ``table_*`` inputs. As the set did not
change, no second flat run was made, and ``constraints/outline_square.sdc`` and
``signoff/ess_partition_square.toml`` hold the first set as the frozen set of
the square outline.
