Sequential equivalence of the top's two mutant survivors
========================================================

Since release 1.0 the sign-off's mutant check on the top has left two survivors, which we
called equivalent by our reading of the RTL. We now compare each mutant with the RTL from
reset, in the smallest design that holds the mutation and what reads it. The bridge's
mutant is equivalent at the top's AHB pins and spine ports under the rules of the AHB-Lite
bus and the spine's fixed read latency, and differs at the bridge's own ports. The
crossbar's mutant is proved equivalent at every port and SRAM pin of the partition, with
free inputs. ``make mutant-equiv`` runs all five checks below in 13 min 29 s on four jobs,
most of it the equivalence checker's attempt on the table path. Its cases are in ``tests/cases/mutants/h3.toml``, the runs in ``build/mutants``.

The two mutants
---------------

The sign-off mutates the flattened Yosys netlist of the top, so each survivor was read back
from its ``mutated.v`` and written as a change of one RTL line. The patched line goes into
a copy of the file in the run's own folder, and the run fails if the RTL line no longer
reads as listed.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - survivor
     - sign-off's words
     - RTL line compared
   * - ``ess_table_bridge.sv:127`` (94 or 95)
     - ``read_back`` stuck at 1 in ``busy_q && reading_q && read_back``
     - ``if (busy_q && reading_q && 1'b1)``
   * - ``ess_addr_crossbar.sv:19`` (98 or 99)
     - the value after ``if (frame[...]) begin`` stuck at 0 in
       ``bank_enable[bank] | lane_enable[lane]``, in ``u_partition_4``
     - ``bank_enable[bank] = ((bank == 3 && lane == 3) ? 1'b0 : bank_enable[bank]) | lane_enable[lane];``

The bridge's mutant loads the read word register in every cycle of a read access, not
only in the cycle that the answer arrives, so the register holds whatever the stations
drive until the answer comes. The crossbar's mutant sits in the multiplexer chain of bank
3's enable in partition 4: in the term of lane 3, which owns bank 3 in frame 0, the enable
carried in from lanes 0 to 2 is taken as 0. With a one-hot frame those lanes never select
bank 3 in frame 0, so the carried value is 0 anyway. The RTL copy changes every partition,
and the partition run covers any one of them.

How the designs are compared
----------------------------

Each check first runs the equivalence checker in its mode that compares two designs from a
reset, with the RTL as the synthesis tool's reference and the mutant as a netlist of Yosys
gates (``tools/README.rst`` gives the job). An equivalence found there would close the
check. It found none, so every check went on to the open tools:

#. Both designs are flattened with ``read_slang``. Clock gates (the kit's ICG model) become
   enables on the one clock (``formalff -declockgate``), and asynchronous resets are
   modelled at the step (``async2sync``). The run stops if any register is left on another
   clock or any latch is left.
#. Registers of one name in both designs power up alike, to any value. Every reset is held
   from power-up for at least its minimum, 36 ``clk_core`` and 18 ``clk_fabric`` cycles,
   and again for the minimum whenever it is asserted later. All other inputs are free,
   shared by both designs, and every output is compared from the end of the first reset.
#. Yosys's equivalence passes prove which registers stay equal (one-step induction from any
   state in which all listed registers are equal, with combinational points proved by
   ``equiv_simple``), dropping the unproved ones in rounds until none is dropped. Those
   registers are merged, and the rest stay apart with a shared power-up value.
#. SBY proves the miter with ABC's PDR (``abc pdr``, ``aigsmt z3``, time-out 1,800 s), or
   gives a trace of the inputs that tell the designs apart (``trace.txt`` in the run).

.. list-table:: Designs compared
   :header-rows: 1
   :widths: 16 50 34

   * - context
     - contents
     - inputs
   * - bridge
     - ``ess_table_bridge`` alone, ``read_word`` an output
     - all free, ``reset`` held 36 cycles
   * - table path
     - ``ess_ahb_slave``, ``ess_table_bridge``, the three reset synchronizers and the spine
       reset, wired as in ``ess_top`` (``tests/cases/mutants/ess_table_path.sv``). Both
       clocks are gated copies of one clock with a free tick each, so any order of edges,
       coincident ones included, is covered. ``test_mode`` is held at 0.
     - AHB, ``table_ready``, ``bad_index``, the stations' ``read_valid`` and ``read_data``,
       both reset pins; the three rules below
   * - partition
     - ``ess_partition`` with its eight SRAMs as black boxes, whose pins are compared
       (but the clock pin) and whose read data is a free input shared by both designs
     - all free, ``scan_en`` and ``test_mode`` included, ``rst_core_n`` held 36 cycles

Since the bridge's read word is read only by the slave, the table path is the smallest
design that shows the bridge mutation to the top's pins. Its environment keeps three rules:
HREADY equals the slave's own HREADYOUT while its transfer is in the data phase, the
master drives IDLE while ``rst_fabric_n`` is low, and a station answers a read no later
than 8 ``clk_core`` cycles after the bridge sends it. The answer takes 5 cycles (station,
the partition's table port register, its read and valid registers, station), and no hold
can stretch it, because a table access is taken only while the core is idle and the
collector raises its hold only with a block at a FIFO head. That rule was first our reading
of the RTL. It is now proved by ``make table-latency-proof`` on the bridge, the stations,
the eight partitions and the collector, across a core reset in the middle of a read, under
four assumptions on the logic left out of that design (``runs/table-latency-proof.rst``).
``make mutant-equiv`` runs the table path only on a passing record of that proof with the
same bound, made from the files as they stand; on the files of commit e00ceee the bridge
mutant was again equivalent at the table path's pins (771 s) and its control mutant
differed (28 s).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 27 13 14 46

   * - check
     - expected
     - result
     - detail
   * - bridge's mutant, bridge
     - differs
     - differs, 7 s
     - equivalence checker: a difference; 21 registers merged, ``read_word_q`` kept
       apart; PDR FAIL at ``read_word`` in 2 s
   * - bridge's mutant, table path
     - equivalent
     - equivalent, 809 s
     - equivalence checker: no answer; 104 registers merged, 128 bits kept apart
       (``read_word_q``, ``read_hi_q``, ``hrdata_q``); PDR PASS in 50 s
   * - control: read word inverted, table path
     - differs
     - differs, 43 s
     - equivalence checker: a difference; PDR FAIL at ``hrdata`` in 19 s
   * - crossbar's mutant, partition
     - equivalent
     - equivalent, 109 s
     - equivalence checker: a difference in the first reset cycle; 297 registers (5,667
       bits) merged in 76 s; PDR PASS in 3 s
   * - control: bank 3's term inverted, partition
     - differs
     - differs, 90 s
     - equivalence checker: a difference; PDR FAIL at bank 3's ``ce_in`` in 4 s

.. code-block:: text

   crossbar_bank3_lane3.partition: Found 15934 $equiv cells in both:
     Of those cells 15934 are proven and 0 are unproven.
   [miter] summary: engine_0 (abc pdr) returned PASS
   [miter] DONE (PASS, rc=0)
   bridge_read_back.table_path:
   [miter] summary: engine_0 (abc pdr) returned PASS
   [miter] DONE (PASS, rc=0)
   mutant equivalence: 5 of 5 checks as listed

The partition's correspondence dropped only the crossbar's bank 3 enable and the wires that
carry it to the SRAM pin, and PDR then proved that the pin agrees from the end of the reset
on, which rests on the frame register staying one-hot. No test can kill this mutant at the
partition's ports, and so none at the top's.

At the bridge alone the mutant differs in two ways. PDR's trace takes the first: if
``busy_q`` and ``reading_q`` power up at 1, the first reset cycle loads the station data
into the mutant's read word and not into the RTL's, and the read word differs when the
reset ends. The second needs no power-up state: after a read is captured, a cycle with
``read_valid`` low and nonzero ``read_data`` loads the mutant alone. Neither reaches the
pins, because the slave samples the read word only when it sees the acknowledge of a read,
which comes from the very edge that loads both registers with the answer.

Without the read-latency rule the table path differs (PDR FAIL at ``hrdata`` in 18 s). In
that trace a fabric reset abandons a read that the bridge has already captured, the answer
comes back tens of cycles later, and its acknowledge, seen late, ends the slave's next
read. The bridge has captured that read meanwhile, so the mutant's read word already holds
the stations' data and the slave returns it on ``hrdata``. In the top the answer comes 5
cycles after the bridge sends the read, long before the fabric reset's minimum of 18
``clk_fabric`` cycles ends, so we do not count
this as reachable. The rule that excludes it is proved under the assumptions of
``runs/table-latency-proof.rst``.

The equivalence checker
-----------------------

The checker compares from power-up, with the reset cycles judged and no rule on the
inputs, and takes only a gate-level candidate. On the partition it reports the difference
that the other runs leave out: in the first reset cycle the frame register still holds its
power-up value, so bank 3's enable can differ, and the mutant may read bank 3 where the RTL
does not. On the bridge its difference comes with an incomplete witness, and on the table
path it found no relation between the registers within its budget. Its verdict lines stand
in ``tools/README.rst``.

Check of the check
------------------

Each context with a survivor expected equivalent carries a control mutant that is known to
differ (the read word inverted, bank 3's term inverted), and both give a trace rather than
a proof. ``tests/test_mutant_equiv.py`` runs the bridge alone on an unchanged line
(equivalent), on the survivor (differs), on an inverted enable listed as equivalent (the
run fails, exit 1) and on a mutant whose line no longer matches the RTL (the run fails). A
time-out, an unknown or a run that stops is never a pass.

What was not checked
--------------------

* The whole top. The partition proof has free inputs and stands for all eight places; the
  table path proof stands for the top only under its three rules. The read-latency rule
  is proved, but under four assumptions on the dispatcher, the gearbox, the payload and
  FEC buffers and the AHB slave, which its design leaves out and which are argued from
  the RTL and the specification.
* The reset cycles themselves. A read of bank 3 during the first reset cycle can differ, as
  the equivalence checker shows; its word would wait in the macro's output register. The
  runs give both designs one free read word at every cycle, so a word left over from such a
  read is not covered. By the RTL, the lanes and the table port use a bank's output only in
  the cycle after they read that bank.
* The four-state view. Unknown values are read as 0 in both designs, and registers without
  reset power up alike in both, not independently.
* Scan: ``test_mode`` is held at 0 in the table path, and the scan chains, which exist only
  in the layout, are not in the RTL.

The testbench stays frozen, so both survivors stay in the sign-off's report. The bridge's
difference at its own ports stays listed as a weakness of the testbench, which has no test
of the bridge alone; from the top's pins no sequence reaches it under the rules above.

Release 1.8
-----------

Release 1.8 changes the AHB slave (its fabric reset register and the TABLE_DATA_HI load), so
the table path's check compares a new design. ``make mutant-equiv`` on that RTL, run beside
the release run with four jobs: the read-latency proof held (seven of seven tasks as
expected), and four of the five checks held as listed (``bridge_read_back.bridge`` and both
control mutants differ, ``crossbar_bank3_lane3.partition`` is equivalent). The bridge
mutant's check on the table path ended undecided: after 1,811 s the equivalence checker had
used up its time budget without finding a relation between the two designs' registers, and
the check failed, as an undecided proof must. A run of that check alone with 5,400 s also ended without an answer from the equivalence
checker after 5,058 s, and the open tools' proof then found the designs different at
``hrdata`` (``build/mutants-bridge/bridge_read_back.table_path/trace.txt``). The trace
starts from power-up with the bridge busy and reading. The mutant loads the read word in
every such cycle, so its read word differs from the first core edge on. In the first
``clk_fabric`` edge the slave's reset register has not yet taken the reset (it powers up
at 0), the slave acts as outside reset, and ``read_pending_q``, powered up at 1, loads
TABLE_DATA_HI from the read word in both designs. From the next edge the slave is in
reset, as the harness holds ``rst_fabric_n`` low, and TABLE_DATA_HI keeps the two values,
since it has no reset. A TABLE_DATA_HI read after the release, before any table read,
returns them. In release 1.7.1 the slave took the pin's reset at its first edge, and no
such load was possible.

TABLE_DATA_HI reads an undefined value until a table read has ended (interface
specification, section "Registers"), so both designs meet the specification in this trace,
but the check compares every value of ``hrdata``. The check's rules were not revised for
the slave's reset register, so the mutant's equivalence at the table path is not shown for
release 1.8's RTL, and the check stays a failing, listed check.
