Proof of the table read-latency rule
====================================

The bridge mutant's equivalence on the table path (Sequential equivalence of the top's two
mutant survivors) assumes that the spine stations answer a table read within 8 ``clk_core``
cycles of the bridge sending it. Until now that rule was our reading of the RTL. We now prove
it on a named design that holds the real bridge, stations, partitions and collector, with the
partitions' root clock gates under ``result_hold``, and across a core reset asserted in the
middle of a read. ``make table-latency-proof`` runs the seven tasks below in 3 min 34 s on at
most four solver processes, and every task gives its expected result, so the rule is proved
under the environment listed here. ``make mutant-equiv`` now runs the proof first, and its table
path check runs only on a passing record of the proof made from the files as they stand.

The rule
--------

The mutant run counts ``since_read``, which is 0 in the cycle after a cycle in which the
bridge's ``table_read`` is nonzero and then counts up by one per ``clk_core`` cycle, and it lets
the stations drive ``read_valid`` only while ``since_read`` is at most 8. The proof uses the same
counter, defined the same way. A read takes this path, with the bridge's ``table_read`` high in
cycle *s*:

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - cycle
     - ``since_read``
     - where the read is
   * - *s*
     - (last read's)
     - bridge's ``table_read``
   * - *s* + 1
     - 0
     - station's ``table_read_q``
   * - *s* + 2
     - 1
     - partition's port register ``table_read_q``, the bank is enabled
   * - *s* + 3
     - 2
     - ``read_pending``, the bank's word on its output
   * - *s* + 4
     - 3
     - partition's ``table_read_valid`` and ``table_read_data``
   * - *s* + 5
     - 4
     - station's ``read_valid`` and ``read_data`` at the bridge

So the answer comes at ``since_read`` 4, four cycles inside the rule's bound of 8.

The design
----------

``ess_table_latency`` (``formal/ess_table_latency.sv``) wires the RTL modules as ``ess_top`` does
and leaves out the AHB slave, the payload buffer, the gearbox, the dispatcher and the FEC
buffer, whose outputs into it become free inputs. Test mode is 0. The properties, the environment and the bookkeeping
are in ``formal/table_latency_properties.sv`` and the job in ``formal/table_latency.sby``.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - instances
     - free inputs
   * - ``ess_reset_sync`` (core), ``ess_spine_reset``, ``ess_table_bridge``, four
       ``ess_spine_station``, eight ``ess_partition`` (``LANES`` = 8, with their lanes, crossbars,
       table ports, root and lane clock gates), ``ess_collector``
     - ``rst_core_n``, the held request (``request``, operation, address, partition, data),
       ``dispatch_valid`` and both ``dispatch_index``, ``fec_ready``, ``scan_en``

The SRAM macro is replaced for the proof by ``formal/fakeram7_128x64.v``, which keeps the
macro's timing (one read per enabled edge, output held between reads) and returns a free word
at every read. The 64 banks hold 524,288 bits, which no prover takes, and the rule does not
depend on what they hold. The RTL's own assertions are not read, since the reader does not
take their SVA. The clock gates become enables on ``clk_core`` and the asynchronous assertion
of the reset synchronizer is modelled at the step, as in the mutant run.

Environment
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - rule
     - what is assumed, and where the top makes it true
   * - core reset
     - ``rst_core_n`` is low from power-up and every assertion lasts at least 36 ``clk_core``
       cycles, the specification's minimum. Properties are judged from the cycle after the pin
       is first high.
   * - quiet core
     - the bridge takes a table access only in a cycle after one in which every partition's
       ``status_idle``, every station's ``idle`` and the collector's ``idle`` were 1, with no
       ``dispatch_valid`` in the cycle before that one or since. This is the table-ready bit
       with its dispatcher terms (nothing dispatched, all credits home) written as the
       dispatch pins.
   * - no dispatch during an access
     - ``dispatch_valid`` is 0 from the bridge's capture until its answer. ENABLE is 0 while
       the table-ready bit is 1, so the dispatcher sends nothing.
   * - dispatch and hold
     - ``dispatch_valid`` is 0 in a cycle in which ``result_hold`` is high or was sampled high
       at the cycle's starting edge, as the dispatcher's own gate and the interface
       specification (Partition, Hold and pulse counting) give it.

The request from the fabric is otherwise free, so the four-phase handshake and the AHB-Lite
rules are not assumed.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - property
     - statement, from the end of the first reset
   * - ``answer_not_late``
     - ``read_valid`` is 0 whenever ``since_read`` is above 8. This is the mutant run's rule
       word for word, including through a later core reset.
   * - ``answer_in_time``
     - a read that no core reset has cut is answered before ``since_read`` reaches 8
   * - ``answer_count``
     - every answer comes at ``since_read`` 4
   * - ``answer_for_read``
     - an answer comes only for a read that has not been answered, and only from the row of
       the partition it was sent to
   * - ``cut_read_silent``
     - a read during which ``rst_core_n`` was low is never answered once the pin is high again
   * - ``quiet_while_reading``
     - the core stays quiet and the bridge busy while a read is on its way
   * - ``hold_low_while_reading``
     - ``result_hold`` is low while a read is on its way
   * - ``answer_word_read``
     - the answer carries the word that the addressed bank of the addressed partition drives
       when the answer arrives, so it is never a word left over from a read cut by reset
   * - ``hold_quiet``, ``lanes_quiet``
     - in a quiet core ``result_hold`` is low and no lane enables a bank

Across a core reset the properties say this: a read sent before the reset is either answered at
``since_read`` 4 or not at all, and if not, nothing answers it after the pin is released
(``cut_read_silent``, ``answer_for_read``); the next read after the reset is answered at
``since_read`` 4 with its own bank's word (``answer_in_time``, ``answer_count``,
``answer_word_read``). In the second trace of the ``reach`` task, a read to partition 5 is sent
in step 46 and the pin falls in step 47. The partition's reset reaches ``read_pending`` in step 49,
so the read is never answered. The pin stays low for 36 cycles, and the next read, to
partition 7, is answered at ``since_read`` 4:

.. code-block:: text

   step rst_core_n bridge_reset table_read since_read pending cut read_valid  p.reset_q p.table_read_q p.read_pending p.table_read_valid
   46   1          0            20         f          0       1   0           0         0              0              0
   47   0          0            0          0          1       0   0           0         0              0              0
   48   0          1            0          1          1       1   0           0         1              0              0
   49   0          1            0          2          1       1   0           1         0              1              0
   50   0          1            0          3          1       1   0           1         0              0              0
   93   1          0            80         f          1       1   0           0         0              0              0
   94   1          0            0          0          1       0   0           0         0              0              0
   95   1          0            0          1          1       0   0           0         1              0              0
   96   1          0            0          2          1       0   0           0         0              1              0
   97   1          0            0          3          1       0   0           0         0              0              1
   98   0          0            0          4          1       0   8           0         0              0              0

The columns headed ``p.`` are partition 5's up to step 50 and partition 7's from step 93.

How it is proved
----------------

The tasks lean on each other in one direction only. ``quiet`` proves ``hold_quiet`` and
``lanes_quiet`` by k-induction with three helper invariants: a partition that reports idle holds
no index, block or result; a frozen partition has taken no index; and a quiet core holds nothing
from a partition's dispatch port to the collector. ``latency`` proves the timing properties and
the hold with PDR, assuming the two lemmas of ``quiet``. ``word`` proves the word by k-induction,
assuming the lemmas of ``quiet`` and the timing properties of ``latency``. Each assumed property
was proved in a task that assumes nothing from the later one, so no argument is circular. Before
the helpers and the split, PDR on the same properties was stopped undecided after 25 min (the
quiet lemma) and 28 min (the word).

Results
-------

.. list-table:: ``make table-latency-proof``
   :header-rows: 1
   :widths: 16 12 12 10 50

   * - task
     - expected
     - result
     - seconds
     - detail
   * - ``quiet``
     - pass
     - pass
     - 11
     - k-induction, 20 steps (``smtbmc yices``)
   * - ``latency``
     - pass
     - pass
     - 59
     - PDR (``abc pdr``)
   * - ``word``
     - pass
     - pass
     - 12
     - k-induction, 20 steps
   * - ``reach``
     - covered
     - covered
     - 89
     - a read answered at step 51; a read answered after a cut read at step 98
   * - ``short_bound``
     - fail
     - fail
     - 156
     - ``answer_not_late`` at step 53, bound set to 3
   * - ``free_hold``
     - fail
     - fail
     - 63
     - ``answer_in_time`` at step 55, ``result_hold`` a free input
   * - ``other_bank``
     - fail
     - fail
     - 35
     - ``answer_word_read`` at step 51, word compared with the next bank

.. code-block:: text

   quiet        PASS      PASS           11  PASS: proved by k-induction
   latency      PASS      PASS           59  PASS: proved by PDR
   word         PASS      PASS           12  PASS: proved by k-induction
   table latency proof: 7 of 7 tasks as expected, rule proved

``reach`` runs under every assumption of ``word``, so the assumptions leave the answered read
and the read after a cut reachable and the proofs are not vacuous.

Failing cases
-------------

With the bound set to 3 (``short_bound``), the same job fails. The read to partition 7 is sent
in step 48 and answered in step 53 at ``since_read`` 4, one cycle past the short bound:

.. code-block:: text

   step rst_core_n ... table_read since_read pending cut read_valid ... p7.table_read_q p7.read_pending p7.table_read_valid
   48   1              80         f          0       1   0              0               0               0
   49   1              0          0          1       0   0              0               0               0
   50   1              0          1          1       0   0              1               0               0
   51   1              0          2          1       0   0              0               1               0
   52   1              0          3          1       0   0              0               0               1
   53   0              0          4          1       0   8              0               0               0

With ``result_hold`` as a free input (``free_hold``) the rule fails, and this is the case that
the hold lemma excludes. The hold freezes partition 6 in the cycle in which its port register
should take the read from the station, so the read is never taken and the bridge waits until a
reset. A hold that came after the port register had taken the read would instead freeze
``read_pending`` and push the answer past the bound. Either way a hold during a table read breaks
the rule, which is why the rule rests on the core being quiet. In the top, the collector raises
the hold only with a pair at the head of a FIFO, which a quiet core never has.

.. code-block:: text

   step ... table_read since_read pending read_valid result_hold ... p6.hold_q p6.table_read_q
   46       40         f          0       0          1               0         0
   47       0          0          1       0          1               1         0
   48       0          1          1       0          1               1         0
   55       0          8          1       0          0               0         0

``other_bank`` compares the answer with the next bank's output and fails at the first answer, so
``answer_word_read`` does compare the word.

The change to make mutant-equiv
-------------------------------

The table path context in ``tests/cases/mutants/h3.toml`` now names the proof it rests on
(``rests_on``, with the bound 8 and the environment line that assumes it).
``scripts/mutant_equiv.py`` reads the record that the proof writes
(``build/formal/table_latency/record.json``) and fails that context's checks with ``rests on an
unproved rule`` when the record is missing, did not pass, has another bound, or was made from a
job or RTL file that has changed since. ``make mutant-equiv`` depends on the proof's stamp, which
only a passing run leaves. ``tests/test_table_latency.py`` covers the four refusals, a current
record, a time-out (reported, never a pass) and the failing bound.

On the record above, ``make mutant-equiv MUTANT_ONLY=table_path`` found the proof current and
ran both table path checks in 12 min 51 s:

.. code-block:: text

   bridge_read_back.table_path            equivalent  equivalent   771  PASS
   control_read_word_inverted.table_path  differs     differs       28  PASS
   mutant equivalence: 2 of 2 checks as listed

The bridge alone and the partition checks do not rest on the rule and were not run again.

What was not checked
--------------------

* The environment rules. The quiet core, the idle dispatcher and the dispatch gate are what the
  table-ready bit, the dispatcher and the interface specification give, but the dispatcher,
  the gearbox, the payload buffer and the AHB slave are not in the design, so these rules are
  argued, not proved.
* Core resets shorter than 36 cycles, and the fabric reset, which does not reach this design.
* The table's contents. Every read returns a free word, so writes, and a read after a write of
  the same word, are not checked here.
* Scan. ``scan_en`` is free but ``test_mode`` is 0, and the chains exist only in the layout.
* The four-state view. Unknown values are read as 0, as in the mutant run.
