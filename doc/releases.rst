=========================
Bugaboo-ESS release notes
=========================

Releases are named by the commit that was built from a clean checkout and
signed off. The README gives the commit and the run of the latest release.

Release 1.8
===========

Release 1.8 changes the AHB-Lite slave at the fabric reset, lays out the three
tops again from that RTL, and settles the specification's clock relation and
five open points. The release commit and its run are in the README
(``runs/release-1.8.rst``).

* The slave registers the fabric reset synchronizer's output once more before
  any of its logic reads it, so every slave register takes an assertion at the
  same ``clk_fabric`` edge. Before, the state machine's reset and the operand
  loads could take one fall at different edges, and a table read cut so could
  send the previous table write's word to a new address in all eight
  partitions. The slave is in reset from edge *A* + 1 (edge *A* the first after
  ``rst_fabric_n`` falls) and out of it from edge *L* + 4, one edge later than
  in release 1.7.1 on both sides: a transfer sampled at the first edge after
  the release waits 3 cycles, at most 4 in all, and an access whose data phase
  ends at edge *A* counts (interface specification, section "Fabric reset").
* TABLE_DATA_HI is loaded at the edge that ends a table read, unless the slave
  is in reset there, as register writes are committed.
* ``make reset-structure`` checks that only listed reset registers read an
  asynchronously asserted reset.
* The interface specification and the integration notes state that
  ``clk_core`` must run at no less than 0.8 times the frequency of
  ``clk_fabric`` and when a clock may stop, and say when TABLE_READY sees
  CORE_IN_RESET, how late pairs taken in a stall are offered, that the 140
  cycles hold when ENABLE is cleared after the pairs, that the hold is free
  where the stream has gaps, from which edge table accesses are decided after
  a fabric reset, and that a CTRL write answered with ERROR starts no guard.
* The three tops are new layouts with three more slave registers (the reset
  register, a fourth stage of the record of held transfers and the pending
  TABLE_DATA_HI load); the top's ``clk_fabric`` scan chain holds 252 flops. The square top's clock
  trims are revised for its new tree, with a trim of the parent buffer of the
  leaves of partitions 0 to 3. The partitions are the layouts of release
  1.7.1.

Release 1.7.1
=============

Release 1.7.1 closes the three misses of release 1.7's run and writes the
1.2 GHz build's folder. The release commit and its run are in the README
(``runs/release-1.7.1.rst``).

* Flat timing counts the top's own payload, FEC and AHB ports from the
  registers that the top alone picks at each mode and corner
  (``scripts/top_reference.tcl``), as their budgets mean. With the partitions'
  registers in the session, ``at_mean_arrival`` had picked one inside a
  partition, and the 1.2 GHz top's ports missed flat hold by 2.3 and 2.4 ps;
  they now keep +13 ps. The top's constraint files take the registers from
  ``ess_top_reference`` where a session names them; sign-off and the flow name
  none.
* The top model check reads an output's table at the constraints' load plus
  the output pin's own capacitance, as a timer that times the model does; the
  1.2 GHz top's ``payload_ready`` had been read 2.0 ps early. The models were
  right and are unchanged.
* The square top's two clock leaves that drive partitions 2-3 and 4-5 become
  BUFx12 after detailed routing (``flow/top/clock_trims.txt``): its flat port
  skew was 30.5 ps against the allowance of 30 ps. The square top is signed
  off again.
* The top's stand-alone constraint files count their port delays from the
  registers that sign-off's own session counted from
  (``scripts/signoff_reference.py``), so each folder's top matches sign-off;
  release 1.7's listed +1.21 ps at the tall top is gone.
* The partitions and the tall tops are the layouts of release 1.7, byte for
  byte.

Release 1.7
===========

Release 1.7 makes the hand-off's power and timing those of sign-off. The
release commit and its run are in the README (``runs/release-1.7.rst``).

* Each SRAM's power is counted once, from its Liberty (2.56 mW a bank at the
  900 MHz workload). Release 1.6 and every release before it counted each bank
  twice: the partition limits added 2.5 mW per SRAM instance (3.33 mW at
  1.2 GHz) on top of the bank's own Liberty power, so their power and IR
  figures stand about 80% (power) high in their records, which are kept as
  they were. Every power note now holds the report's macro group to its
  instances.
* The final parasitics are extracted from the routed DEF with the kit's via
  resistances, as sign-off extracts them (the flow's own extractor counted
  every via as a short), and each level's SPEF equals sign-off's apart from its
  date. The partition's timing views, the stand-alone constraints, the models
  and flat timing are made on it; ``make handoff`` holds each folder to
  sign-off's own worst paths within 1 ps per level, mode and corner.
* The partition's shift constraints hold the scan flops' own enables at 1 and
  leave its clock gates' test enables free. Holding ``scan_en`` at the port, as
  up to release 1.6, stopped every clock edge at the gates in an OpenSTA
  session with the kit's Liberty, so the folder's shift case of the partition
  timed almost nothing; sign-off, on its own copies of that Liberty, did.
* The top's scan-enable case times ``scan_en`` against each clock only at that
  clock's registers and cuts the pairs between the clocks; no timer warning is
  left in the checkout, the flow or the folders.
* The models are compared with the constraints' driver and at 30 fF too; the
  top's ``scan_in`` pins, whose long wire to the first cell a Liberty pin
  cannot hold, are listed there with a bound of 16 ps.
* The top's layouts of all three builds are new, from the new partition views
  and the scan-enable file, and are signed off again; their
  abstracts' pins are release 1.6's (the square top now places its pins from
  its release 1.6 abstract). The partitions' layouts are release 1.6's byte for
  byte.

Release 1.6
===========

Release 1.6 makes each hand-off folder stand alone, so that a chip team times,
integrates, tests and repairs the block with its own tools, the ASAP7 kit's
Liberty and the SRAM's, and nothing from this checkout. Every layout, netlist,
parasitic file and abstract of the three builds is release 1.5's byte for
byte, and so are the partition's functional models. The release commit is
ab9d531.

* Each level of each folder has stand-alone constraints per timing case (func,
  shift, scan_enable) and corner (SS, TT, FF), with every procedure and
  variable resolved, every clock propagated and each port delay counted from
  its corner's reference register. The checkout's constraint files leave the
  folders.
* Beside the functional models, each level has shift models; the top's
  functional models now hold ``scan_en`` arcs and no clocked check at
  ``rst_core_n`` and ``rst_fabric_n``, whose bound the chip applies.
* Each level has a scan description, a spare list, its routed DEF and a power
  note, and each folder a guide (``GUIDE.rst``) and the reports that every view
  was held to (``checks/``).
* The change of ``scan_en`` between shift and capture is a constraint file of
  the partition too (``ess_partition_scan_enable.sdc``), which the flow reads
  in place of the untie in its setup script.
* The partition's scan stitching keeps a repair buffer's input where the
  buffer also feeds logic, as the top's has since release 1.5.

Release 1.5
===========

Release 1.5 adds a square outline of the 900 MHz design, for a chip whose
shaper slot is about as wide as tall: a top of 353.376 x 354.78 um around eight
partitions of 158.544 x 79.11 um, built with ``OUTLINE=square``. The release
commit is 8989659, whose layouts are those of d94f0a4. The RTL, the testbench, the clocks, every cycle count and
the port names are those of release 1.4, and the tall outline's layouts at both
grades are release 1.4's byte for byte.

* The square outline's abstracts are new. Every pin is on the same edge and
  layer as in the tall abstracts but in a new place, so a chip's floorplan and
  its routing to the block are its own for this outline.
* The square outline has its own timing models of both levels and is signed
  off as ``ess_partition_square`` and ``ess_top_square``, with the 900 MHz
  limits and the outline's own area goals.
* Its partition port budget is the frozen set of the 900 MHz grade. Flat timing
  in all eight places of the square top kept every budget. Its constraint files
  read ``grade_900.sdc`` and then ``outline_square.sdc``.
* The hand-off holds a third folder, ``square-900``, beside ``grade-900`` and
  ``grade-1200``, whose files are those of release 1.4.
* In the flow that both outlines share, each flat timing run can keep a folder
  of its own, the SLVT share is counted on the routed layout that sign-off
  reads, the top's scan stitching keeps a repair buffer's input where the
  buffer also feeds logic, and the scan shift test of the routed top takes its
  figures from the top under test. None of these changes a tall layout.

Release 1.4
===========

Release 1.4 adds the speed grade 1200, with ``clk_core`` at 1.2 GHz, beside the
900 MHz grade. Both grades are built from the RTL of release 1.3 and one set of
scripts, in the same outlines and with the pins of the release 1.2 abstracts, so a
chip built around those abstracts takes either grade.

* At 1.2 GHz the block takes 115.2 Gb/s of payload and gives 76.8 G amplitudes/s.
  Every cycle count stays, so the 140 cycles from a completed pair to its beat are
  about 116.7 ns.
* The outside budgets at the chip's pins fall to 375 ps (``payload_*``) and 417 ps
  (``fec_*`` and the core scan pins). AHB, the fabric clock at 450 MHz, its scan
  pins, the shift mode and the resets are as in the 900 MHz grade.
* The constraint files of both grades begin with the grade's settings file
  (``grade_900.sdc`` or ``grade_1200.sdc``), which a chip's timer must read first.
  With ``grade_900.sdc`` the constraints of the 900 MHz grade are those of
  release 1.3.
* The 900 MHz layouts, netlists, parasitics and models are those of release 1.3
  byte for byte.
* The 1200 grade has its own partition port budget, its own timing models and a
  hand-off folder of its own.

Release 1.3
===========

Release 1.3 fixes the stream start of releases 1.0 to 1.2 (erratum below) in
the RTL of ``ess_top`` and builds a new top layout from it. The ``ess_partition``
RTL and layout are those of releases 1.1 and 1.2. ACCESS_ERROR and CLEAR_ERROR
of release 1.2 are now in the RTL, as release 1.2 specified them, so the next
release starts from one source.

* Every pair's beat leaves exactly 140 ``clk_core`` cycles after the pair is
  complete, with no gap, whatever the cycle in which ENABLE reaches the core,
  after ENABLE is cleared and set again, after a stall of the FEC encoder of any
  length, after CLEAR_BAD and after each reset, with ``payload_valid`` and
  ``fec_ready`` held high. The interface specification states when a pair is
  complete (section "Block format and FEC output") and the start rule (section
  "Stream start").
* ``payload_ready`` may rise up to three cycles later than in release 1.2 after
  ENABLE, at edge 12 instead of edge 9 after a core reset, and while the framer
  offers nothing it is high in one cycle of every four until a word is taken.
* With gaps in ``payload_valid`` a pair may wait for its row's slot: 140 to 143
  cycles, where releases 1.0 to 1.2 gave 137 to 160.
* The collector's hold now rises on every stall of the FEC output, not only once
  a FIFO holds two blocks.
* The outline and the pins of both abstracts are those of release 1.2. The top's
  cells, wires and scan chain order are new.

Erratum of releases 1.0, 1.1 and 1.2
------------------------------------

The interface specification of these releases promises that, with ENABLE set,
``payload_valid`` and ``fec_ready`` held high and the stream under way, every
pair is offered exactly 140 cycles after the payload word that completes it.
That holds for one start phase in four. The phase *k* of a start is defined in
the interface specification (section "Stream start", "The phase of a start"):
it is the cycle of the partitions' four-cycle frame in which ENABLE reaches the
core.

* Symptom: one 4-cycle gap on ``fec_valid`` per stream, before pair
  32 × (4 − *k*) of the stream, and a latency of 140 − *k* cycles for the pairs
  before the gap and 144 − *k* after it: 139 and 143, 138 and 142, 137 and 141
  for phases 1, 2 and 3 in the release 1.3 testbench's run on the release 1.2
  RTL (runs/bench-phases.rst). Phase 0 shows neither.
* Phases that show it: 1, 2 and 3. The phase follows the clocks' relation when
  ENABLE crosses into ``clk_core``, so in practice it is random from one start
  to the next. After a core reset with ENABLE held at 1 the core sees ENABLE
  from edge 8 after the release, so that start always has phase 1.
* Effect: one lost beat slot of four per stream start, and a latency that
  depends on the start. Order, bit-exactness and the sustained rate after the
  gap hold, and no block is lost.
* Cause: the partition starts a block in the first slot of the frame whose
  context is free, and the dispatcher sent the first pair in whatever slot it
  was ready; a pair that reached the partition after slot 0 eventually missed
  its frame (plan, section "Stream start and frame slot").
* Also: a stall of ``fec_ready`` of 1 to 3 cycles raised no hold and added its
  length to the latency of every later pair of the stream.

The release records of 1.0 to 1.2 measured the latency with the default run of
the testbench, which starts at phase 0, so their "140 cycles, no gap" held for
that phase alone. Release 1.3 fixes the erratum; its testbench drives all four
phases on purpose and shows phases 1 to 3 failing on the release 1.2 RTL.

Release 1.2
===========

Release 1.2 adds ACCESS_ERROR, a sticky bit in STATUS that records every
transfer that the AHB-Lite slave answers with a two-cycle ERROR, and
CLEAR_ERROR in CTRL, which clears it. The loader reaches the slave through a
bridge that posts writes, so a refused table write never reached software in
release 1.1, and the old table stayed in use unseen. The interface
specification (sections "Registers" and "Access error") gives the behaviour.

The change is made in the metal layers of ``ess_top`` alone, from the spare
cells of island ``t11``, on the layout of release 1.1. Every cell keeps its
place, the ports, pins, outline and clock tree are unchanged, and
``ess_partition`` is that of release 1.1. The spare flop that holds the bit is
threaded into the top's ``clk_fabric`` scan chain (scan bit 35), which grows
from 248 to 249 flops. The plan's section "Metal fix of release 1.2" gives the
gates, and the integration notes give the changed masks.

Register behaviour in release 1.1
---------------------------------

In release 1.1 STATUS bit 3 and CTRL bit 2 are reserved. STATUS bit 3 reads 0,
a CTRL write ignores ``hwdata[2]`` and CTRL bit 2 reads 0. A transfer answered
with ERROR leaves no trace in any register, so software learns of a refused
write only from the response itself, which a posting bridge drops. Everything
else in the register map, the responses and the resets is the same in both
releases.

Release 1.1
===========

Release 1.1 adds islands of spare cells to both levels, for fixes in the metal
layers alone (plan, section "Spare cells"). The RTL, the synthesized netlists,
the outline, the pins and the scan chains are those of release 1.0.

Release 1.0
===========

The first signed-off release of both levels.
