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
least, from ``at_mean_arrival clk_core``. The partition's timing models are
written from the same constraints without their driving cells, so the top sees
the inside share through them.

The sign-off configuration ``signoff/ess_partition.toml`` holds the same
figures in one ``[[timing.port]]`` entry for each mode (``input_ns`` and
``output_ns`` of ``[0.0, 0.722]`` in ``func`` and ``[0.0, 3.0]`` in
``shift``). Sign-off fails if the constraints give any port a smaller outside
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
the mean-arrival reference, and in the flat run that mean also counts the
partitions' registers. The top's own sign-off therefore judges the payload,
FEC and AHB pins, and the flat figures there are a cross-check.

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

The flat run needs the routed top and its parasitics, and has not been made
yet. This table is filled from its summary. Each cell gives the worst setup
slack at SS and the worst hold slack at SS or FF, in ps, of the port group in
one place (``u_partition_0`` to ``u_partition_7``) in the functional mode.
Until the top is routed, ``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF=none`` let
the target run on a placed top without its wires, and such figures are not
recorded here.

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
     - open
     - open
     - open
     - open
     - open
     - open
     - open
     - open
   * - ``credit_return``
     - open
     - open
     - open
     - open
     - open
     - open
     - open
     - open
   * - ``result_valid``, ``result_data``
     - open
     - open
     - open
     - open
     - open
     - open
     - open
     - open
   * - ``result_hold``
     - open
     - open
     - open
     - open
     - open
     - open
     - open
     - open
   * - ``table_*`` inputs
     - open
     - open
     - open
     - open
     - open
     - open
     - open
     - open
   * - ``table_read_*``
     - open
     - open
     - open
     - open
     - open
     - open
     - open
     - open
   * - ``status_idle``
     - open
     - open
     - open
     - open
     - open
     - open
     - open
     - open
   * - ``rst_core_n``
     - open
     - open
     - open
     - open
     - open
     - open
     - open
     - open
   * - ``scan_in``
     - open
     - open
     - open
     - open
     - open
     - open
     - open
     - open
   * - ``scan_out``
     - open
     - open
     - open
     - open
     - open
     - open
     - open
     - open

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

Open until the flat run. The revised set will be listed here by port group and
mode, with the rule step that gave each figure, and then written into the
partition's constraints and its sign-off entries, where a group above the
lowest figure gets a named ``[[timing.port]]`` entry of its own.
