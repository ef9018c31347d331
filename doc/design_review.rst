=========================
Bugaboo-ESS design review
=========================

The plan was reviewed before design work began by working concrete cases
through it. Every finding below has its fix in the plan and the interface
specification, and the last column names the run that now covers it. R13 to
R16 come from a second review of the specification's reset and table-access
rules, R17 from writing the testbench's cases on TOTAL, R18 to R23 from
adding the spare cells of release 1.1, and R24 to R35 from the metal fix of
release 1.2, R24 to R29 from a review of its work order and the rest from
building it and writing its testbench. R37 to R42 come from a review of
release 1.2 and its stream start (findings P1 to P6 of that review), R43 to
R46 from building release 1.3 and writing its testbench, R47 to R51 from a
review of the plan of the 1200 speed grade (findings G1 to G5 of that review),
R52 to R54 from building that grade, R55 to R58 from a review of the plan of
the square outline (findings Q1 to Q4 of that review), R59 to R62 from a
review of release 1.4 as landed (findings H1 to H4), R63 to R69 from
building the square outline, R70 to R75 from a review of release 1.5 as landed
(findings K1 to K6), R76 to R80 from a review of the plan of the
stand-alone hand-off (findings V1 to V5), R81 to R84 from a review of release
1.6 as landed (findings W1 to W4), R85 to R87 from building release 1.7 and
R88 to R91 from the misses of release 1.7's run and the rebuilt square top,
closed in release 1.7.1, and R92 to R96 from the fabric reset, TABLE_DATA_HI and
the specification's clock relation, closed in release 1.8.
A run marked "planned" does not exist yet, and the entry says what is
missing.

The eight testbench runs (workload, backpressure, ahb, bad_index, reset_core,
reset_fabric, reset_table and start) pass on the RTL, and on the synthesized
and routed partition netlists from four start states each, in the partition's
sign-offs at commits 6c7b1bc and 59c6fc5 (runs/ess_partition-signoff.txt). The
partition unit testbench and the top smoke testbench were run at commit
c99b02a.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - Contexts are reused in start slots 0, 1, 2 and 3, so a partition's
       results came 1, 4 or 5 cycles apart, every row finished in the same
       cycle and the collector drained one row per cycle. Blocks waited up to
       6 cycles in its FIFOs, 9 to 11 cycles from result register to pins
       against a limit of 5.
     - serious
     - The result register is loaded in slot 3 of the frame after the last
       step, and row *r* leaves reset *r* cycles after row 0, so each row
       delivers in its own cycle of the four.
     - testbench run workload: 2,048 beats in 2,048 cycles with no bubble,
       and exactly 140 cycles from payload to FEC asserted for every pair
       (commit 15c6ce0). The top smoke testbench checks the 5-cycle bound from
       the result register to the pins directly and measures 3 cycles
       (commit c99b02a).
   * - R2
     - With a table for E = 279, index N'(0, 0) takes amplitude 7 first, lands
       in the rounding slack of state (1, 6) and ends like a good block. The
       table word has no room to mark the range.
     - serious
     - TOTAL register (49 bits) loaded with the table, every index compared,
       sticky BAD_INDEX. All 1,024 words are written, and the window
       truncation and *k* wrap are defined alike in the model and the RTL.
     - testbench run bad_index: E = 279 table, N'(0, 0), N'(0, 0) + 1 and
       2\ :sup:`48` − 1 in either half of a pair set BAD_INDEX and give the
       model's blocks, indices up to TOTAL − 1 leave it clear. Model check
       of out-of-range indices (tests/test_model.py).
   * - R3
     - ENABLE cleared in the cycle a pair is dispatched: the core looked idle
       and acknowledged for 3 cycles before the partitions became busy, so a
       table write was accepted under a starting block. An ENABLE pulse left
       a stale acknowledge.
     - serious
     - One registered ``table_ready`` bit formed in the core from every
       stage, crossed as one bit and ignored for 8 fabric cycles after any
       CTRL write.
     - testbench run ahb: ENABLE cleared while pairs are dispatched and then
       a table write at once, and ENABLE pulses of several widths and gaps
       then a table write, each ERROR or bit-exact output. The guard after a
       CTRL write is checked cycle by cycle.
   * - R4
     - A core reset during a table access cleared the core's half of the
       handshake, so ``hreadyout`` stayed low for the whole reset, or a toggle
       handshake replayed the old request afterwards. An access just after the
       reset asserted still saw the core running.
     - serious
     - Core reset synchronized into ``clk_fabric``, stretched accesses end
       with ERROR when it is seen, four-phase handshake whose core side waits
       for the request low after reset.
     - testbench run reset_table: core reset in each core cycle of a table
       write and of a table read, with a bound on wait states, and
       accesses in the first fabric cycle after ``rst_core_n`` falls and
       after it rises
   * - R5
     - A fabric reset 1 ns after a table request cleared the address and data
       registers before the core captured them, so word 0 was overwritten with
       zero in every partition and every block began with amplitude 7.
     - serious
     - The held operation, address and data registers have no reset, and the
       core captures them in the first cycle it sees the request.
     - testbench run reset_table: fabric reset in each core cycle of a table
       write, then every partition reads back the old or the new word
       only, and the root word is unchanged
   * - R6
     - ``rst_core_n`` falling just after an edge left the synchronously reset
       ``payload_ready`` and ``fec_valid`` high until the next edge, so a
       transfer completed into a buffer that was being reset.
     - serious
     - Both pins gated beside the pins by the asynchronously asserted reset.
       Being in reset starts at the pin.
     - testbench run reset_core: core reset at six points within a
       ``clk_core`` cycle in mid-traffic. Both pins must fall before the next
       edge, and no transfer may complete while ``rst_core_n`` is low.
   * - R7
     - A hold raised only while ``fec_ready`` was low released every partition
       on each high cycle, and with ``fec_ready`` high one cycle in seven a
       4-deep FIFO reached 5 entries. A hold on fill alone at 1 froze the row
       the collector waited for.
     - serious
     - Hold on FIFO fill with hysteresis (set at 2, cleared at 1, depth 4),
       held low while the head pair is missing. The first cycle model bounded
       the occupancy at 3; the register-exact model of release 1.3 gives 2 for
       this rule. Release 1.3 replaces the rule by a hold on every output
       stall (R40), with one block per FIFO at most.
     - cycle model (model/hold_model.py), RTL assertion on the FIFO depth in
       every testbench run, and testbench run backpressure: random,
       one-in-seven, every-other-cycle and stalled ``fec_ready`` with payload
       gaps, no block lost or repeated
   * - R8
     - The partition's 220 ps clock insertion was in no budget. Balancing to
       the partition clock pins failed hold by about 160 ps on about 800
       bits, and balancing all top registers to the port registers left the
       FEC output path 540 ps against 523 ps.
     - serious
     - The top tree balances partition port registers against the spine
       registers, with the pin port registers on an early branch. The skew is
       charged to internal spine paths and the hold buffers count in the top.
       As built, the pin port registers stay on the main tree at the mean
       arrival, which their budgets count from (plan, "Clocking").
     - ``make flat-timing`` on the routed top and partition with their
       extracted wires: setup and hold slack of every partition port in all
       eight places and at the top's pins, recorded in the partition port
       budgets (section "Flat timing", commit 52c766e). Under the first
       budget every port keeps positive slack in every place, at least
       176 ps of setup and 0.8 ps of hold.
   * - R9
     - Slot 3 addresses its bank in frame *f* and reads in frame *f* + 1, where
       a read select from the frame count picks the next bank. One context in
       four got the wrong word.
     - minor
     - The read crossbar select is the address crossbar select delayed by one
       cycle.
     - partition unit testbench run stream: 600 blocks started in all four
       slots (152, 152, 151 and 145 starts) across frame boundaries, each
       checked cycle by cycle against the model vectors (commit c99b02a)
   * - R10
     - Own storage gives about 5,400 flops per partition and 4,400 at the top,
       so the planned chains were longer than assumed (about 1,350 and 1,470).
     - minor
     - Chains balanced, at most 1,500 flops each, counts set from the first
       synthesis.
     - ``make scan-sim``: shift simulation through the four chains of the
       placed partition (1,416, 1,416, 1,416 and 1,417 flops, no mismatch,
       commit cbc0da5), in CI. The floorplan and scan check in CI holds the
       chain lengths and links of both levels (commit 66a204f). Planned: a
       shift simulation through the top's own four chains, which is missing.
   * - R11
     - Four rows of 118 um and two 15 um strips used 502 of 514 um, leaving
       channels of 4 um that a partition core margin used up.
     - minor
     - The top outline is sized from the partition's die outline, margins
       included.
     - ``make check-floorplan-top`` on the placed top, in CI from commit
       66a204f: channels of 2.65 um, 243.8 x 520.0 um, 2.13:1
   * - R12
     - M5 is vertical in ASAP7, so port nets cannot cross the west SRAM
       column on it.
     - minor
     - Port pins on M4 and M6, crossings on M6 only (about 270 nets against
       about 1,350 tracks).
     - partition global and detailed route (runs/partition-route.rst): no
       overflow at the end of global route, tightest cell at 97% of capacity,
       0 detailed-route violations, and the routed picture shows the port
       nets over the west column on M6. The record gives the tightest cell
       but no congestion map.
   * - R13
     - The core reset, asserted asynchronously, entered the AHB slave's state
       machine without a ``clk_fabric`` register in between. It could change in
       the middle of a cycle and leave the state machine in a state that never
       ends the data phase, which hangs the bus.
     - serious
     - Two more ``clk_fabric`` registers after the reset synchronizer before
       any slave logic, and their delay is part of the minimum core reset
       length.
     - Fixed in the design (two registers after the synchronizer in the
       AHB slave). Testbench run reset_core polls STATUS back to back through
       core resets at six points of a cycle and checks every response and the
       CORE_IN_RESET edges. Run reset_table bounds the wait states of table
       accesses cut by a core reset.
   * - R14
     - A core reset during a broadcast table write reached the rows in
       different cycles, so some partitions took the write and others did
       not.
     - serious
     - No reset on the table-write path from the captured request to the SRAM
       pins, so a captured write lands in all eight partitions.
     - Fixed in the design (unreset write path in the spine stations and the
       partition's table port). Testbench run reset_table: core reset in each
       core cycle of a broadcast write, then all eight partitions read back
       equal, with the old or the new word.
   * - R15
     - ``table_ready`` ignored the payload buffer, so a table write could be
       accepted while a pair was still in the gearbox. That pair's block could
       then read a mix of old and new words.
     - serious
     - ``table_ready`` also needs ``payload_ready`` low, the payload buffer
       empty and fewer than 96 bits in the gearbox.
     - Fixed in the design (the table-ready bit in the core status). Testbench
       run ahb: pairs held in the gearbox while ENABLE falls, then a table
       write, which is refused.
   * - R16
     - An AHB access in the first cycle after the fabric reset ends was lost,
       because the slave's address capture was still in reset.
     - serious
     - ``hreadyout`` high in reset, address-phase capture without reset, and
       the data phase stretched until the slave is out of reset.
     - Fixed in the design (AHB slave). Testbench run reset_fabric: a CTRL
       write or a STATUS read in the first cycle after ``rst_fabric_n`` rises
       ends OKAY within its wait-state bound and takes effect, and a table
       read there ends with ERROR (guard). Run reset_table covers the first
       cycle after ``rst_core_n`` rises.
   * - R17
     - TOTAL changed while indices were still compared. With ENABLE just
       cleared and pairs still in the gearbox and the dispatcher, a TOTAL_HI
       write that lowered TOTAL flagged indices that were in range when they
       were sent, and one that raised it let an index at the old TOTAL pass
       unflagged. A fabric reset in the drain that cleared or reloaded TOTAL
       would do the same.
     - serious
     - A TOTAL_HI write is a table access, accepted only with TABLE_READY,
       so it waits until the dispatcher and the rest of the core are empty.
       TOTAL is held in the core and kept through a fabric reset, and the
       holding registers reach it only through an accepted TOTAL_HI write.
     - testbench run drain (commit a57b6f4), which passes on the RTL and on
       the synthesized and routed netlists of both levels from four start
       states each (the sign-off command's gate-level check at commit
       66255e4): a TOTAL_HI write of 0 after ENABLE falls ends with ERROR,
       both with pairs held in the core by ``fec_ready`` and in a drain
       under way, and leaves TOTAL_HI and BAD_INDEX as they were. A fabric reset in
       mid-drain, just after a refused TOTAL_HI write and with TOTAL_LO
       holding another value, leaves BAD_INDEX clear for every index below
       the old TOTAL, and afterwards TOTAL − 1 passes and TOTAL sets
       BAD_INDEX.
   * - R18
     - A spare flop with its clock tied off has no clock. Sign-off's clock
       and constraint checks and the layout's own check of unconstrained
       endpoints read it as a fault, and a fix that used it would add a sink
       to the tree. A spare flop marked don't-touch stops the tree builder.
     - serious
     - Spare flops are placed before the tree with their clock on their
       domain's source (the partition's root clock gate, the top's
       ``clk_core`` or ``clk_fabric``), so the tree puts them on its leaves,
       and only the gates and ties are don't-touch.
     - ``make spare-check`` traces every spare flop's clock to its domain's
       source, and sign-off of both levels passes with no entry for the
       spares (release 1.1 run, runs/release-1.1.rst).
   * - R19
     - A fix that used a plain spare flop would leave the design short of
       full scan.
     - moderate
     - Spare flops are the design's ``SDFHx1`` with ``SE`` and ``SI`` tied,
       and the plan and the integration notes give how a fix threads one
       into the chain of its clock leaf in metal.
     - ``make spare-check`` holds every spare out of the chains with its scan
       pins on the island's ties. No run has threaded a spare flop yet.
   * - R20
     - Spares that are present but cannot be wired in metal alone, for want
       of pin access or because the route of a change moves cells, are of
       no use to a fix.
     - serious
     - Islands keep two empty sites between spares and block their free
       sites, and a scripted metal-only stage connects a spare and reroutes
       only the changed nets.
     - runs/eco-trial.rst: one spare buffer wired in at each level, with
       frozen (base layers, pins, outline), routing, lvs, drc and slack
       passing.
   * - R21
     - The partition's stitch removes every tie cell whose output has no
       other pin, before and after the tree, and would have taken the
       islands' ties with the chains' own.
     - serious
     - Both flows' stitching and their tie cleanup leave every ``spare_``
       instance out.
     - ``make spare-check`` on the partition after the tree and on both
       final layouts: every spare input on its island's tie.
   * - R22
     - The top's pins are placed from its first cell placement, and the top
       is synthesized against the partition's timing models. Rebuilt with
       spares, the partition gave new models, the top another netlist, and
       397 of its 431 signal pins moved.
     - serious
     - The top's synthesis, floorplan and global placement read the
       partition's planning views of release 1.0 (``flow/top/planning``);
       the later stages read the current views.
     - ``make pins-compare`` against a build of commit fd5db1c: both
       abstracts' pins unchanged (runs/release-1.1.rst).
   * - R23
     - Only the top's SS model was compared with the layout, though chip
       hold is read from the FF model and the top holds only a few ps of
       hold slack. An FF model left from an earlier top database missed the
       layout by up to 29.7 ps unseen.
     - serious
     - ``make top-model-compare`` also times the routed top flat at FF and
       holds the FF model's early figures to it at every interface pin,
       within 2 ps, and the FF model is rebuilt whenever it is compared.
     - ``make top-model-compare`` in the release 1.1 run.
   * - R24
     - A read-to-clear error bit is lost to polling: a table write refused in
       the guard sets it, the loader polls STATUS for TABLE_READY, and its
       final STATUS check reads 0 while the old table stays in use.
     - serious
     - Reads never clear ACCESS_ERROR. A CTRL write with CLEAR_ERROR at 1
       clears it, and the table-load procedure clears it first and reads it
       last.
     - Testbench run ``access_error``: runs of reads of every register with
       the bit at 1 and at 0, a loader refused in the guard that polls until
       TABLE_READY and still reads 1, CTRL writes with and without
       CLEAR_ERROR, the neighbouring-cycle cases.
   * - R25
     - A bound on rerouted nets fixed at the touched nets alone fails when the
       router moves an untouched net or reroutes one after a DRT-1231 stop.
     - moderate
     - The bound is the 22 touched nets plus 18 for the router, derived in the
       plan before the stage ran, and the stage holds the nets near the fix.
       The run record lists every rerouted net as touched or moved.
     - ``nets_rerouted`` goal of ``signoff/ess_top_fix.toml`` (40); 22
       rerouted, none moved (runs/fix-1.2.rst).
   * - R26
     - The chain list of the tree stage no longer matches the fixed top: the
       scan shift simulation would expect every later flop of the
       ``clk_fabric`` chain one shift early and without the spare's
       inversion.
     - moderate
     - The fix stage writes the fixed top's chain list with
       ``spare_t11_12`` after ``read_hi_q[8]``, and the scan simulation also
       traces every chain link in the netlist.
     - ``make scan-sim-top`` on the fixed top: 36 chains, chain 35 of 249
       flops, every link found.
   * - R27
     - A transfer sampled in the last edges of a fabric reset is held and
       served, and a STATUS write there sets the bit, while the register
       table said transfers in reset are ignored.
     - moderate
     - The specification gives edge *L* and says that transfers sampled at
       *L* to *L* + 2 are held and decided at *L* + 3, and that earlier ones
       are ignored.
     - Run ``access_error``: a STATUS write sampled at each of *L* − 3 to
       *L* + 2 in separate resets, with the wait states, the response and
       the bit checked.
   * - R28
     - The floorplan and scan check leaves ``spare_*`` flops out of the scan
       flops, so it fails on the fixed top's chain list, and renaming the
       spare would count a cell removed and one added.
     - moderate
     - The fix stage writes one list of used spares, which the spare check
       and the floorplan and scan check both read. A used flop counts as a
       scan flop of its chain, and every unused spare is held to the plan.
     - ``make spare-check`` and ``make check-floorplan-top`` on the fixed
       top: 13 of 13 each, 9 of 195 spares used.
   * - R29
     - ``runs/signoff.csv`` held rows for ``ess_partition`` and ``ess_top``
       alone, so a configuration of a new name fails ``record`` and no clean
       run can give SIGNOFF PASS.
     - moderate
     - The fixed top was run once with ``--record`` and its rows committed
       before the release commit.
     - ``signoff run signoff/ess_top_fix.toml --record``, then the release
       run of 1.2 (runs/release-1.2.rst).
   * - R30
     - Held to the bound, the first run of the fix stage failed it: with only
       the touched nets' wires taken out, the router moved 525 other nets to
       make way.
     - serious
     - Every net with wire within 15 um of a cell of the touched nets is held
       as special wires of exactly its shapes while the changed nets are
       routed, and only the routed nets are spliced into the edit's DEF. A
       net that moves outside the window is still caught and counted.
     - runs/fix-1.2.rst: 5,162 nets held, 22 rerouted, 0 moved, 0 router
       violations; ``frozen`` passes.
   * - R31
     - The spare flop has no reset pin and drives ``QN`` alone, so a bit that
       the RTL resets asynchronously, or holds inverted, could not be the
       same design as the layout.
     - serious
     - The RTL change resets the register synchronously from the slave's
       reset and feeds ``D`` the next value. Until the first ``clk_fabric``
       edge of a fabric reset the bit is undefined, as the specification
       says.
     - Sign-off's ``equiv`` and ``rtl`` against the patched RTL, ``make
       xcheck-top-netlist`` on the fixed netlist (no unknown after reset),
       run ``access_error``'s first reads after each reset.
   * - R32
     - The spare flop's reset tap taken at the reset synchronizer's output
       ignores the synchronizer's test-mode bypass, so the layout and the RTL
       would differ with ``test_mode`` at 1.
     - moderate
     - The tap is the slave's reset after the bypass (``_13565_/Y``).
     - Sign-off's ``equiv`` and ``rtl`` on the fixed top, with ``test_mode``
       free.
   * - R33
     - A metal fix must leave the base layers, the pins, the outline and the
       clock tree as made.
     - serious
     - The fix stage changes connections of spares and two design inputs
       only, and the stage fails on any changed cell. The sign-off
       configuration keeps ``base_layers``, ``ports``, ``pins``,
       ``pin_order``, ``outline`` and ``clock_tree`` frozen against the
       release 1.1 top, with goals of 0 cells added, removed, resized and
       moved.
     - ``frozen`` (6 of 6) and the goals in the fixed top's sign-off;
       ``make pins-compare`` against the release 1.1 abstract.
   * - R34
     - The layer comparison of a fix printed a moved cell but exited 0,
       since the layout viewer's batch mode ignores ``sys.exit`` with a
       message.
     - moderate
     - The script raises on a fault, which the viewer turns into exit 1.
     - ``tests/test_metal_fix.py`` of release 1.2: a moved cell fails. The
       test left the head with the metal-fix targets in release 1.3.
   * - R35
     - The top's islands hold tie-low cells alone, so a NAND3 cannot serve
       as a NAND2 on its tie.
     - minor
     - The fix uses its NAND3 with three design inputs and its NOR3 and MAJ
       with the third input on the tie.
     - Sign-off's ``equiv`` on the fixed top.

   * - R36
     - Writing the patched testbench from the specification found three
       statements that the design of release 1.1 does not follow exactly: a
       STATUS read sampled at the second edge after the core reset's
       assertion still shows CORE_IN_RESET 0, a transfer sampled while
       ``rst_fabric_n`` is low gets up to 3 wait states although the slave
       was said to hold ``hreadyout`` 1, and a refused CTRL write with
       ``hwdata[2]`` at 1 had no stated effect on ACCESS_ERROR.
     - minor
     - The specification now says that CORE_IN_RESET and BAD_INDEX read as
       they were before the sampling edge, that ``hreadyout`` stays 1 in
       reset while the master drives IDLE, and that a refused CTRL write
       sets ACCESS_ERROR and never clears it. The design is unchanged.
     - Runs ``access_error`` and ``reset_core``, which pass with the stated
       behaviour.

   * - R37
     - (P1) The stream's latency and gaps depend on the cycle in which it
       starts. A pair that reaches its partition after slot 0 of a frame
       starts a block in the first slot whose context is free, which moves on
       every eight frames, so the first rotation splits over two frames: one
       4-cycle gap, latency 140 − *k* before it and 144 − *k* after it, at
       three start phases of four. After a core reset with ENABLE at 1 the
       start always had phase 1.
     - serious
     - The dispatcher follows row 0's frame slot through holds and resets and
       dispatches each row only in its slot; the payload buffer starts a
       stream only in the cycle that lets its first pair leave at once (plan,
       section "Stream start and frame slot"; interface specification,
       section "Stream start"). The partition is unchanged.
     - Run ``restart +phase=all``: the workload at each of the four phases,
       driven on purpose, with phases 1 to 3 shown failing on the release 1.2
       RTL (runs/bench-phases.rst); ``make frame-check``: the frame slot
       against all eight partitions in every run; the cycle model at every
       phase (runs/hold-model-1.3.txt).
   * - R38
     - (P2) The release records claimed "140 cycles, no gap" from runs that
       all started at phase 0.
     - moderate
     - Erratum of releases 1.0 to 1.2 in the release notes; the README's
       throughput row gives the worst of the four phases.
     - Release run of 1.3 (runs/release-1.3.rst).
   * - R39
     - (P3) The specification lacked the rule for when a pair is complete,
       which the testbench used (no earlier than one edge after the pair
       before it), and did not say at which edge a beat counts as offered.
     - moderate
     - The interface specification states both (section "Block format and
       FEC output").
     - Every testbench run checks the latency by the stated rule.
   * - R40
     - (P4) A restart or a hold could shift the start phase again: ENABLE
       cleared and set mid-stream leaves the rotation part-way and the gearbox
       holding bits, and a hold froze the partitions but not the top. Found
       while fixing it: a stall of 1 to 3 cycles raised no hold and stayed in
       the latency of every later pair, and after a longer hold the words
       taken next waited one cycle more than their pairs needed.
     - moderate
     - The frame slot stops with the partitions' clocks; the start rule counts
       the pairs still held and the row of the next pair; the hold rises on
       every stall of the output and ends the stream, which starts again by
       the same rule at no cost in beats.
     - Run ``restart +phase=all`` (two restarts with 32 and 64 leftover bits
       at each phase); run ``backpressure`` (14 stalls of 1 to 20 cycles, the
       latency after each, the beat rate at 50 to 98% ``fec_ready``); every
       run times ENABLE, CLEAR_BAD and reset events at two phases or more and
       prints the phases reached; the cycle model's stalls.
   * - R41
     - (P5) The metal fix of release 1.2 changed 13 masks for nine gates, and
       no bound on layers or masks was set before its run.
     - minor
     - A later metal fix states the layers its route may use and the masks it
       may change before its first run (plan, section "Metal fix of release
       1.2").
     - Planned: the record of the next metal fix. Release 1.3 makes none.
   * - R42
     - (P6) A mutant of the project's own draw survived on releases 1.1 and
       1.2: ``write_pending_q`` forced to 1 in the table-access branch of the
       AHB slave. A TABLE_DATA_LO read then writes ``hwdata`` of its data
       phase into the TABLE_DATA_LO holding register.
     - minor
     - A test at the pins: write the low half, read TABLE_DATA_LO with ones on
       ``hwdata``, write the high half and read the word back. Applied by
       hand, the mutant reads back the low half as all ones.
     - Run ``ahb``; sign-off's mutant draw with seed 2 picks it and the run
       kills it.
   * - R43
     - The first top of release 1.3 placed its pins afresh, and 330 of 433
       moved by up to 3.4 um, though the chip is built around the abstract of
       release 1.2.
     - serious
     - The top flow places every signal pin exactly as in the reference
       abstract (``reference/release-1.2``) and stops on a port the reference
       lacks.
     - ``make pins-compare``: 433 pins and 611 shapes as in release 1.2.
   * - R44
     - The placer's timing repair put a buffer on ``payload_valid``, which
       the port buffering then took as the port's buffer, and a later repair
       removed it, leaving logic on the port (sign-off's ``electrical``
       failed).
     - moderate
     - The top flow keeps every buffer that an input port drives alone through
       the later repairs.
     - Sign-off's ``electrical`` (port buffers) on the top.
   * - R45
     - The start rule first given in the specification left out the row of
       the next pair, so a restart with the rotation part-way rose up to two
       edges later than the text said.
     - minor
     - The specification's start cycles are 11 + *m* + 4\ *j*, *m* the pairs
       dispatched since the core reset, mod 4.
     - Every run's timed starts, with 1 or 2 pairs of the rotation left.
   * - R46
     - Separate workload and restart runs for each of the four phases do not
       fit the sign-off's limit of 12 bench runs, and a restart never finds 3
       pairs of the rotation left, since whole words leave 0, 1 or 2.
     - minor
     - One run drives all four phases in turn; the restarts cover 1 and 2
       pairs left.
     - Run ``restart +phase=all``; ``+phase=K`` runs each phase alone by hand.
   * - R47
     - (G1) No bench run of the 1200 grade would use the 450 MHz fabric clock.
       The testbench sets the fabric to 1.9943 core periods, and its phase runs
       lock it to two, unless ``+fabric_ns`` is given. With
       ``+period_ns=0.833`` alone the runs apply 1.661 and 1.666 ns, sign-off's
       bench check fails on ``clk_fabric``'s 2.222 ns, and the chip's ratio of
       2.667, the guard after a CTRL write and the table access around a core
       reset are never simulated.
     - serious
     - Every one of the 12 bench runs of the grade's design files gives
       ``+period_ns=0.833 +fabric_ns=2.222``, and the testbench then steers the
       CTRL write to each start phase. The testbench is unchanged. The runs
       with the fabric locked at twice the core period stay with the 900 MHz
       grade, on the same RTL (plan, section "Speed grade 1200").
     - The grade's bench runs in sign-off and in CI (steps ``bench-1200`` and
       ``partition-bench-1200``): ``signoff run signoff/ess_top_1200.toml
       --only bench`` passed 16 of 16 items, at 76.831 amplitudes per ns and
       140 cycles minimum and maximum.
   * - R48
     - (G2) The spine cannot hold a 65% share of 0.833 ns on ``dispatch_*``
       to row 3. At 900 MHz it used about 579 ps of its 722 ps there, on a wire
       that does not shorten with the clock, so with 541 ps outside it would
       keep about -38 ps while the flat path still meets. A register on the way
       would change the credit round trip and the 140-cycle latency.
     - serious
     - The grade's first set is derived per port class from release 1.3's flat
       timing: 541 ps where the spine used less, its share plus 30 ps where it
       used more (575 ps at ``dispatch_*`` and ``result_hold``). The far-row
       dispatch and credit nets are a class of their own, whose gain was
       planned as the top flow's setup repair with repeaters and stronger
       drivers to 30 ps beyond the budget. The floors are 575 ps at dispatch
       and 541 ps at ``credit_return`` (partition port budgets, section "Speed
       grade 1200").
     - Flat timing at the grade in all eight places (``make flat-timing
       GRADE=1200``), the spine keeping 114 ps at dispatch to row 3 in the
       first build and 130 ps in the signed-off build, where the flat path
       meets by 159 ps; the first and revised sets recorded in the partition
       port budgets.
   * - R49
     - (G3) The scan ports in the functional mode are short under a 65% share.
       At 0.833 ns the spine would keep about -16 ps at ``scan_in`` and -43 ps
       at ``scan_out`` while the flat paths meet.
     - moderate
     - The same per-class derivation, with the top pin's outside delay taken
       out of the spine's share at 900 MHz and the grade's 417 ps put in: 600
       and 610 ps in the first set. Flat timing at the grade revised them once,
       to 605 and 625 ps (3,190 and 3,205 ps in shift).
     - Flat timing at the grade, first and revised sets recorded.
   * - R50
     - (G4) The limits' functional entry for every other port binds the
       ``clk_fabric`` scan ports ``scan_in[35]`` and ``scan_out[35]`` at
       417 ps, though the fabric clock keeps its 2.222 ns period.
     - minor
     - The grade's constraints keep 555 ps on the fabric scan ports, which the
       limit allows, and set 417 ps only on the ``clk_core`` scan ports.
     - Sign-off's ``sdc`` and ``constrained`` checks on ``ess_top_1200``,
       passed in the first build's sign-off and in the signed-off build
       (SIGNOFF PASS, run record "Speed grade 1200").
   * - R51
     - (G5) "Either grade fits the same chip" holds for the abstract only. The
       chip's own shares fall from 500 and 555 ps to 375 and 417 ps, and the
       timing models change.
     - minor
     - The integration notes give both grades' budgets, constraints and views
       side by side, and the hand-off has a folder per grade.
     - The integration notes (both grades' budgets and measured figures); the
       hand-off manifest of release 1.4 and its ``grade-1200`` folder.
   * - R52
     - The partition's pins move at the 1200 grade. The 900 MHz partition has its
       pins where the release 1.2 abstract has them only because the pin placer put
       them there for that netlist; the grade's netlist moved 261 of 270.
     - serious
     - The grade's partition takes every pin from the release 1.2 abstract
       (``PARTITION_PIN_REFERENCE``), as the top has since release 1.3.
     - ``make pins-compare GRADE=1200``: both abstracts equal release 1.2's
       (run record "Speed grade 1200", build 4).
   * - R53
     - Sign-off reads hold on paths out of the partitions about 6 ps worse than the
       flow at the grade (``result_data[2]`` of ``u_partition_4``: +0.5 ps against
       +6.8 ps).
     - moderate
     - At the 1200 grade the spine registers that capture partition outputs get the
       partitions' 6 ps hold margin in the top flow; the 900 MHz grade keeps
       release 1.3's flow.
     - Top sign-off at the grade, hold +7.6 ps in build 2 and +6.1 ps in build 4.
   * - R54
     - A clock-tree branch can come out of global routing slower than the tree
       builder's straight-wire estimate: 145 um of wire for 106 um of distance put
       ``clkbuf_4_0__f_clk_core/A`` of the 1200 top at 70.4 ps, and 62.6 ps after
       routing, over the 60 ps limit.
     - moderate
     - The top's global route buffers halfway along its wire any tree pin over the
       limit; at 900 MHz no pin is, and that layout is unchanged.
     - ``make clock-slew GRADE=1200`` (0 pins over 60 ps in 12 sessions) on build 4.
   * - R55
     - (Q1) Four columns of two banks in two facing pairs lengthen the read
       path. Every lane reads all eight banks in turn, so a lane in the west
       channel reads the east pair at least 73.5 um across before any vertical
       run, 95 to 131 um in all, against about 88 um from the middle of the
       tall channel, and about 512 read nets cross the middle columns, where
       only M5 and M6 are free.
     - serious
     - Two rows of four banks along the north and south core edges, the
       lanes, crossbars and block assembly in the band between them and east
       of them. The pairs of a row face each other across a pin gap, and the
       south row is flipped (R180, MX) rather than the north row mirrored
       (MX), so that the read data pins of both rows are at the band. The read
       path must not become the worst path class at placement at SS (plan,
       section "Square outline").
     - ``make path-classes`` at placement on the recorded square layouts
       (commit d94f0a4) and on release 1.4's: the worst class stays
       recursion stage D (+215.5 ps square, +153.2 ps tall), and the read
       class keeps +650.1 ps (+646.3 ps tall), +640.9 ps in the routed square
       partition. ``make partition-read-wires`` on both placed partitions:
       longest read net 84.5 um (112.9 um tall), longest read path wire from
       a bank pin to a lane word register 111.9 um (127.5 um tall)
       (``runs/square-baseline.txt``). The read nets counted against the
       tracks of the pin gaps and over the banks (``scripts/cut_nets.py``,
       plan, section "Square outline").
   * - R56
     - (Q2) The spare islands are boxes in the tall outline's die
       coordinates. In the square partition they would stand 20 um above the
       die and on banks, leaving a lane register about 49 um from an island,
       and every top island would sit on the tall spine's centre line, over
       the west partitions or above the square top's die.
     - serious
     - The island boxes move into each outline's settings file and are placed
       again for the square's core and spine at the same 40 um reach: ten in
       the partition (``w0``, ``w1``, ``a0``, ``a1``, ``b0``, ``b1``, ``c0``,
       ``c1``, ``d0``, ``d1``) and eleven at the top (``t00`` to ``t10``,
       with ``clk_fabric`` flops in ``t06`` and ``t07``; ``t09`` and ``t10``
       were added to bring the top's spares to about 1% of its cells).
     - ``make spare-check OUTLINE=square`` on the recorded layouts (commit
       d94f0a4): 12 of 12 checks on the partition after the tree, on the
       final partition and on the final top; 240 spares (1.11%) and 165
       (0.93%); the farthest register 34.5 um from an island in the partition
       and 36.2 um in the top. The tall outline's result is unchanged line
       for line.
   * - R57
     - (Q3) The square's revised budget set has no file of its own. The
       900 MHz budgets live in the grade's settings, which the tall 900 MHz
       layouts read, so writing the square's revision there would change the
       tall constraints and layouts, and leaving it out would never apply it.
     - serious
     - The square's set stands in the outline's settings file
       (``constraints/outline_square.sdc``), read after the grade's and only
       by builds of the square outline, starting from the frozen 900 MHz set
       (partition port budgets, section "Square outline").
     - Both tall grades rebuilt with the scripts of commits e8630ff, 6d12723
       and fa89206 equal release 1.4's layouts byte for byte at both levels,
       and the stitching fix of 2b9ddc2 leaves both tall tops as they were.
       ``make flat-timing OUTLINE=square FLAT_RUN=first`` on the recorded
       layouts: every port met in all eight places, the spine keeps at least
       44 ps and the partition at least 168 ps, so the rule kept every budget
       and the revised set equals the first (partition port budgets, section
       "Square outline").
   * - R58
     - (Q4) The square top departs from the requirement of a top about twice
       as tall as wide (0.99:1 in the plan, 1.004:1 as built).
     - minor
     - The square outline is a derivative with its own targets in its own
       limits files (``ess_partition_square``, ``ess_top_square``): the
       900 MHz limits with the outline's area goals, and a top aspect of 0.9
       to 1.1 in the floorplan check. The tall outline keeps the requirement
       and its sign-off.
     - ``ess_partition_square`` and ``ess_top_square`` SIGNOFF PASS with
       ``--record`` on the layouts of commit d94f0a4 (run record "Square
       outline"). ``make check-floorplan OUTLINE=square`` passes 17 of 17 on
       the square partition and 12 of 12 on the square top (height over width
       1.00), and its tests see a square top 1.2 times as tall as wide fail.
       Sign-off of all six configurations in the release run of 1.5:
       planned.
   * - R59
     - (H1) The SLVT share of the 1200 grade was given two ways, 1.8% and
       5.3% of the placed netlists in the README and 1.0% and 6.5% of the
       routed netlists in the run record, so a reader could not tell which
       netlist was signed off.
     - minor
     - One figure a level, counted on the routed netlist that sign-off reads,
       naming its script and stage (``make check-vt-signoff``, a step of
       every build's sign-off).
     - ``make check-vt-signoff`` on the routed layouts of every build: 139 of
       21,490 cells (0.6%) and 438 of 17,445 (2.5%) at 900 MHz, 222 of 22,240
       (1.0%) and 1,147 of 17,856 (6.4%) at 1.2 GHz, 74 of 21,878 (0.3%) and
       787 of 17,873 (4.4%) in the square outline, each partition and top. The
       count includes the spare cells, which the flow's stage report leaves
       out (22,024 and 17,661 at 1.2 GHz, hence its 6.5%). The same step in
       the release run of 1.5: planned.
   * - R60
     - (H2) The first flat run of the 1200 grade was not kept. Its folder was
       overwritten by later runs, so the per-port flat slack in each place
       under the first set survives only as a worst-place table by group.
     - minor
     - Each flat run named by ``FLAT_RUN`` writes a folder of its own
       (``build/square/flat/first`` for ``FLAT_RUN=first``), and
       ``scripts/flat_report.py`` writes ``ports.txt``, every port in each
       of the eight places and alone, whose first line names its generator.
       Each revision's record keeps that table as a committed excerpt.
     - The square outline's first flat run in ``build/square/flat/first``,
       its whole per-port table committed as ``runs/square-flat-ports.txt``
       with its generator named. The rule kept every budget, so no run on a
       revised set was needed.
   * - R61
     - (H3) The two mutant survivors of the top (``ess_table_bridge.sv``
       line 127 and ``ess_addr_crossbar.sv`` line 19) have stood since
       release 1.0 as equivalent by our reading of the RTL, not by a proof.
     - minor
     - A sequential equivalence run of each mutant against the RTL from
       reset. A proof that closes is recorded, and a counterexample gives the
       case that tells them apart, which stays listed as a weakness of the
       testbench.
     - ``make mutant-equiv`` (``runs/mutants-h3.rst``, 13 min 29 s): the
       crossbar's mutant is proved equivalent at every port and SRAM pin of
       the partition with free inputs; the bridge's mutant differs at the
       bridge's own ports (a testbench weakness that stays listed) and is
       proved equivalent at the table path's pins under three rules of the
       environment. The read-latency rule among them is proved since by
       ``make table-latency-proof`` (``runs/table-latency-proof.rst``) under
       four assumptions on the logic that its design leaves out, and ``make
       mutant-equiv`` runs the table path only on a passing record of that
       proof. Both survivors still stand in sign-off's report (survivors 94
       and 98).
   * - R62
     - (H4) The 900 MHz flow reads hold on partition outputs about 6 ps above
       sign-off. The 1200 grade's flow gives the spine registers that capture
       partition outputs a 6 ps margin and the 900 MHz flow does not, so its
       top keeps +3.3 ps, and a new 900 MHz top without the margin would
       repeat that.
     - minor
     - The square top's flow takes the same 6 ps margin from its first build
       (``top_output_hold_margin`` in the outline's settings). The tall flow
       at 900 MHz stays as released.
     - Sign-off hold of ``ess_top_square``: +10.5 ps, on a scan path of the
       FEC buffer at FF, against +3.3 ps on the tall 900 MHz top. Flat timing
       of the square gives at least +29 ps of hold at the partitions'
       outputs.
   * - R63
     - With the tall outline's spine unit boxes the collector of the first
       square top kept one step of depth, an eighth of a stack that is a
       third shorter, so its 2,099 registers were squeezed into 50 um of
       spine. Vertical routing there reached twice the tall top's peak (913
       against 452 M7 guide segments in a 5.7 um band), a clock branch was
       detoured 200 um over partitions 2 and 4 and reached 156 ps of slew,
       the register that the port budgets count from moved 80 ps late, hold
       repair put in 2,500 buffers, and detailed routing ended with 1,301
       faults.
     - serious
     - The collector's box reaches 1.5 steps (about 61 um) south of the
       centre and row 2's station box moves half a step south
       (``top_collector_steps`` and ``top_station_boxes`` in the outline's
       settings, commit e8630ff), which gives the collector about 71 um of
       spine. The tall boxes stay as released.
     - Build 2 of the run record "Square outline": the top routed with no
       router violation. In the recorded top the collector's registers stand
       at y = 117 to 187 um, global routing peaks at 117% of one cell's
       capacity, and ``ess_top_square`` gave SIGNOFF PASS.
   * - R64
     - The two half-density strips of a pin gap cut the gap's short rows of
       the square partition into pieces, and the piece between them, which
       has no tap of its own, was left unfilled. Sign-off's ``lvs`` found 70
       n-wells with no tap.
     - serious
     - The square partition's pin strips are removed before fill
       (``partition_fill_pin_strips``, commit e8630ff), so fill runs through
       each row of the gap. The tall partition's strips lie in rows that run
       on to the channel's taps and stay as released.
     - Build 3 of the run record "Square outline": the partition's ``lvs``
       passed; 7 of 7 in the recorded sign-off of ``ess_partition_square``.
   * - R65
     - The top's own chain outputs (``scan_out[35:32]``) are tied low in the
       RTL until the chains are stitched after placement, so the pin placer
       had no cell to place them by and put scan bits 32 to 35 of the first
       square top in the die's corners, about 175 um from their chains.
     - moderate
     - The pin stage keeps the top's own scan pins to the spine's span of
       their edge (commit e8630ff).
     - Build 4 and the recorded top: the pins at x = 159.5 to 191.5 um.
       ``make check-floorplan OUTLINE=square`` on the top (12 of 12) and the
       scan shift simulation of all 36 chains (``make scan-sim-top``).
   * - R66
     - Sign-off's static IR check draws each partition's current from the
       middle of every M6 strap. At the tall pitch of 5.4 um the square
       partition had 15 strap pairs of 156 um, against 22 pairs of 102 um in
       the tall one, and the first square top that routed read 1.56%
       against its 1.5% share, at the middles of partitions 0 and 1.
     - serious
     - The square partition's M6 straps at 2.7 um (``partition_m6_pitch``)
       and the top's M8 pairs over the partitions 0.48 um wide and 0.24 um
       apart, to fit the narrower gaps between the straps (``top_m8_width``
       and ``top_m8_spacing``, commit 6d12723). Pairs of 0.6 um at 0.4 um
       broke the 0.5 um spacing beside wide metal (120 router violations), and
       0.55 um at 0.5 um left the partitions' VSS straps without a via stack.
       The grid stage checks the free run between two straps before it builds
       an M8 pair. The tall grids stay as released.
     - Sign-off's ``ir`` on the recorded layouts: 0.38% on the top grid and
       0.43% in the partition, 0.81% of the 3% per rail (``make ir-share``).
       Both levels route with no router violation.
   * - R67
     - The placer put the square partition's dispatch FIFO and its 48
       ``dispatch_index`` port registers beside the lanes east of bank 4,
       about 100 um from their pins, where the plan has them in the port
       strip. The input path into ``dispatch_index_q`` was then the
       partition's worst path at sign-off (+157.5 ps), and 26 of the index
       nets crossed the whole south bank row on M6.
     - moderate
     - Global placement holds both units in the port strip
       (``partition_strip_units`` in the outline's settings, commit fa89206).
     - Build 7 and the recorded layout: their flops at x = 1.9 to 10.3 um,
       no port net over the south row (``scripts/cut_nets.py``), the
       partition's sign-off setup +168.4 ps at a ``table_write_data`` input,
       and 170 ps kept by the partition at the dispatch ports in the flat run.
   * - R68
     - When the top's chains are stitched again by clock leaf after the tree,
       the walk back from a scan output went through every buffer and moved
       the first one's input to the chain's new last flop. In the square top
       such a buffer (``_20275_`` on ``data_lo_q[19]``, and two more) also
       drove logic, and the layout lost equivalence from its tree stage:
       sign-off found 140 registers unlike the synthesized netlist and 264
       unlike the RTL.
     - serious
     - The walk keeps the pin in front of the first buffer that also feeds
       logic, and the chain moves there whenever it ends on another flop
       (commit 2b9ddc2). Both tall tops are unchanged. The partition's
       stitching has the same walk and no partition build has met the case,
       which stays an open point in the integration notes.
     - Sign-off's ``equiv`` and ``rtl`` of ``ess_top_square``, 6 of 6 each,
       in the recorded run; the scan shift simulation of all 36 chains on
       the recorded top.
   * - R69
     - The scan shift test of the routed top (``tests/test_scan_sim_top.py``)
       pinned release 1.1's chain 35 (248 flops, ``spare_t11_12`` after
       ``read_hi_q[8]``). From the release 1.3 top on it failed 1 test and
       errored 6, unseen, because CI builds no routed top.
     - moderate
     - The test takes the expected length of chain 35 and the place where a
       spare flop is threaded from the netlist and chain list of the top
       under test (commit c8023f3).
     - ``tests/test_scan_sim_top.py`` passes 12 of 12 on the tall and on the
       square top (commit c8023f3).
   * - R70
     - (K1) Every constraint file in the hand-off folders sourced the sign-off
       command's SDC procedures by an absolute path of the building machine
       for ``at_mean_arrival``, so a chip's timer stopped at that line.
     - serious
     - Stand-alone constraints of each level per timing case and corner,
       written by the timer from the checkout's files on the routed layout
       with every procedure and variable resolved
       (``scripts/handoff_constraints.tcl``); the checkout's files leave the
       folders.
     - ``make handoff-constraints``: 54 files a release, each held to the
       checkout per port within 1 ps by a session that reads only the folder
       and the kit. Every figure equal in all 54 on the layouts of release 1.5,
       in ``make handoff`` of the release run of 1.6 as before it
       (``runs/release-1.6.rst``).
       The generator fails on a port delay without its reference pin, an ideal
       clock, a command that the checkout never ran and an unresolved object
       (``tests/test_handoff_constraints.py``).
   * - R71
     - (K2) The timing models covered the functional mode alone, so
       ``scan_en`` and ``test_mode`` had no arcs, and the TT models shipped
       unchecked.
     - serious
     - Functional and shift models of both levels at SS, TT and FF, the top's
       functional models from the scan_enable case, each held per port to the
       routed level in its own case and corner (``make handoff-models``).
     - 18 comparisons a build, each port within 2 ps. On the layouts of
       release 1.5 the largest difference was 1.07 ps (``haddr[2]`` setup, top
       at 1.2 GHz, SS), the same in the release run of 1.6; a model arc moved
       by 3 ps fails
       (``tests/test_handoff_models.py``).
   * - R72
     - (K3) The hand-off held no scan description, so the chip's test team had
       to find the 36 chains, their order and inversion in the routed netlist.
     - moderate
     - A description per level traced from the routed netlist and held to the
       chain list (``scripts/scan_description.py``).
     - The scan shift test of both routed netlists, driven from the
       descriptions, checks every flop's state: 4 chains and 5,665 flops in the
       partition, 36 chains and 49,889 flops in the top, in all three builds.
       A swapped pair, a wrong parity, a wrong length and a wrong setting each
       fail (``tests/test_handoff_scan.py``).
   * - R73
     - (K4) The hand-off held no spare list or routed DEF, from which a
       metal-only fix by the chip team would start.
     - moderate
     - A spare list per level from the routed DEF and the DEF itself
       (``scripts/spare_list.py``).
     - The spare check on the folder's own DEF, 12 of 12 at both levels of
       all three builds, and the list equal to the spares that it counts
       (``tests/test_handoff_spares.py``).
   * - R74
     - (K5) The partition's scan stitching kept the walk back from the scan
       outputs that broke the square top (R68).
     - moderate
     - The top's fix in ``flow/partition/scan_chains.tcl``: the chain may move
       to another last flop only in front of the first port buffer that also
       feeds logic.
     - A constructed DEF (``tests/test_scan_stitch.py``) on which release
       1.5's walk moves a gate's driver to another flop and the fixed walk
       keeps it. The partitions of all three builds rebuilt with the fix equal
       release 1.5 byte for byte, since no scan-out buffer of theirs feeds
       logic.
   * - R75
     - (K6) The plan carried 840 nets at the square spine's busiest cut, where
       the placed square top carries about 1,530 against 1,733 free tracks.
     - minor
     - The integration notes give the measured counts and their headroom
       beside the tall spine's ("Open and weak points").
     - ``scripts/cut_nets.py`` on the placed tops of release 1.5
       (``runs/spine-cut.txt``): 1,532 nets at y = 125.2 um in the square top,
       1,356 at y = 211.6 um in the tall one.
   * - R76
     - (V1) The plan promised reset recovery and removal checks that neither
       level has: the partition's ``rst_core_n`` is registered at its port,
       and the top's resets clear the synchronizers asynchronously under a
       one-period bound with no hold check.
     - serious
     - The resets are handed off as the constraints hold them. The model
       writer had formed setup checks at the top's reset pins from the bound,
       so its script takes every clocked check at those pins out and keeps
       the delay arcs to ``payload_ready`` and ``fec_valid``.
     - The model comparison at ``rst_core_n`` of both levels, which also fails
       on a clocked check at a pin that the constraints bound by a path delay;
       the bound's slack in the layout goes to ``model_notes.txt``.
   * - R77
     - (V2) Resolved files would have timed ideal clocks, since no checkout
       file sets propagated clocks and ``at_mean_arrival`` gives no reference
       pin before the tree is marked built.
     - serious
     - Each file sets every clock propagated, and the generator runs on the
       routed layout with the tree marked built and fails where no reference
       pin comes back.
     - ``tests/test_handoff_constraints.py`` (tree not marked built, clock not
       propagated); the per-port comparison.
   * - R78
     - (V3) Comparing only a level's worst slack could not see the ports,
       since both levels' worst paths are internal.
     - serious
     - The comparison is per port bit, with the port delays and reference
       pins as the timer reports them and the internal worst beside them.
     - The stand-alone comparison in every case and corner. Read at SS once by hand,
       the top's FF file gave 1,180 misses (2.89 ps, other reference pins).
   * - R79
     - (V4) The top's views did not say which partition view they link.
     - serious
     - Every session of the top that makes or checks a view links the
       sibling folder's partition model of the same corner, the shift model in
       the shift case; the top's sign-off keeps binding the functional one.
       The guide names the model behind each view.
     - The top's comparisons of constraints and models in each build.
   * - R80
     - (V5) The change of ``scan_en`` between shift and capture would be timed
       nowhere in the hand-off, since both modes tie it and its timing came
       from an untie in the partition flow's setup script.
     - serious
     - The change is the scan_enable case of both levels, in a constraint
       file of the checkout (``ess_partition_scan_enable.sdc`` is new and the
       flow reads it in place of the untie); its stand-alone files and model
       arcs are generated from it, and the guide gives the two-cycle
       multicycle that the chip applies.
     - The partitions and tops of all three builds rebuilt with the new file
       equal release 1.5 byte for byte; the scan_enable case in the
       stand-alone and model comparisons.
   * - R81
     - (W1) The partition's power counted each SRAM twice: its limits added
       2.5 mW per SRAM instance (3.33 mW at 1.2 GHz) on top of the bank's own
       Liberty power, so the sign-off report's macro group held 40.47 mW
       against its instance table's 20.47 mW, and every power figure and note
       stood about 80% high.
     - serious
     - The limits add nothing per instance; the bank's power is its Liberty's
       own at the workload (2.56 mW, the specification's 2.5 mW). Sign-off of
       all six configurations is run again and every power and IR figure is
       restated from it. Each power note holds the macro group to its
       instances in the same report within 1%.
     - Sign-off of the six configurations (runs/signoff.csv); the power note
       fails on release 1.6's partition report and on a constructed double
       count (tests/test_handoff_spares.py).
   * - R82
     - (W2) The folder's timing did not reproduce sign-off's: +9.7 ps of hold
       at FF on the tall top where sign-off reports +3.3 ps, +5.5 against
       +6.8 ps on the square partition.
     - serious
     - Cause, from sign-off's worst paths timed stage by stage on the folder:
       the flow's extractor counted every via as a short, while sign-off
       extracts with the kit's via resistances; then the port delays'
       reference registers, chosen on the old parasitics. The final SPEF is
       now extracted from the routed DEF with the kit's via resistances and
       equals sign-off's apart from its date; views, constraints, models and
       flat timing are made on it.
     - make handoff-signoff-compare in make handoff: every level, mode and
       corner within 1 ps (the partition's shift mode after R85);
       runs/handoff-signoff-timing.rst.
   * - R83
     - (W3) The top's scan-enable case left its cross-clock pairs to the timer:
       Warning 1010 at 1.2 GHz, and at 900 MHz a relation the hardware never
       has. At 1.2 GHz the pair was in fact timed, on a common period of
       829 ns (+214.04 ps at SS).
     - minor
     - scan_en's delay against each clock reaches only that clock's registers
       and the other pairs are cut with their reason; both reference
       registers are found before scan_en has a delay, and the functional
       set reads the crossings ahead of its budgets' searches, whose earlier
       search had left the warning for the rest of the session.
     - Every stand-alone, checkout, sign-off comparison and new user's session
       fails on any timer warning; release 1.6's grade-1200 fails the new
       user's sessions on Warning 1010.
   * - R84
     - (W4) The models were compared at their tables' first index only (no
       input slew, 10 fF).
     - minor
     - Every comparison also runs with the constraints' driver on every input
       and with 30 fF on the outputs. The top's scan_in pins then missed by up
       to 7.2 ps: up to 107 um of wire before the first cell, which a Liberty
       pin's one capacitance cannot hold. Buffers at the pins made the models
       hold but cost flat hold at the payload pins (-4.2 ps) and the spine's
       scan_in share (-28 ps), so they were taken out again; those pins are
       listed misses in the driven conditions, each held to 16 ps.
     - make handoff-models in three conditions; tests with a table wrong beyond
       its first slew and one clipped above 23 fF.
   * - R85
     - The partition's shift case times almost nothing in an OpenSTA session
       with the kit's Liberty: scan_en held at 1 reaches the test enable of the
       nine clock gates, through which OpenSTA then passes no rising edge, so
       5,690 of 5,692 register data inputs are untimed. The stand-alone
       comparison of release 1.6 (0.00 ps) compared two such sessions.
     - serious
     - The partition's shift constraints hold the scan flops' own SE pins at 1
       (spares left out, whose enables are tied low) and leave the gates' test
       enables free, which an open gate does not need; ``scan_en`` then reaches
       only those test enables and gets the ports' 3 ns. Every register is
       timed in OpenSTA with the kit's Liberty, the reference registers are
       the ones sign-off takes, and sign-off's shift mode gains the nine
       gates' test-enable checks (worst shift setup +5,973 ps at SS, hold
       unchanged).
     - Sign-off of the three partitions; make handoff-signoff-compare, which
       can list a miss with its cause and fails once a listed miss matches;
       runs/handoff-signoff-timing.rst.
   * - R86
     - The top's stages after the spare stage did not hold the partition views
       or the constraint files in their stamps, and the partition's stages
       after the floorplan not their constraint files, so a new view or a
       change of constraints left them as they were.
     - serious
     - Every stage's stamp holds the views it times against and its level's
       constraint files.
     - Both levels of all three builds rebuilt through every stage came out
       equal to the builds before; the release run builds from an empty folder.
   * - R87
     - Three top sign-offs side by side ran out of memory (the first killed
       after 9 minutes). The first release run then stopped at every top:
       the sign-off command will not write its record in a release run, and
       the tops' layouts were new to the record. It also found that the
       flat, clock-slew and scan-enable checks had no rule that made the
       top's final SPEF, since the extraction is a stage of its own.
     - minor
     - At most two top sign-offs run at once (``SIGNOFF_TOP_SLOTS``). The
       tops' figures are recorded in a run of their own on the release
       layouts before the release commit. ``make partition-final`` and
       ``make top-final`` now make the final SPEF.
     - The release run of 1.7 (runs/release-1.7.rst).
   * - R88
     - Timed flat, the 1.2 GHz top's own payload and FEC ports missed hold by
       2.3 and 2.4 ps while its sign-off read +8.3 ps. ``at_mean_arrival``
       ranked the partitions' registers as well and took a reference register
       inside ``u_partition_3`` for the top's port delays; the top's own
       session, whose budgets these are, takes one in the spine (+15.5 ps of
       hold at ``fec_ready``). So release 1.7 wrote no ``grade-1200`` folder.
     - serious
     - ``scripts/top_reference.tcl`` finds the top's own reference registers
       per mode and corner with the partitions as their views, and the top's
       constraints take them from ``ess_top_reference`` where a session names
       them; sign-off, the flow and the hand-off name none, so no layout
       changes.
     - Flat timing of the three builds (1.2 GHz top ports +13 ps of hold);
       a table without ``clk_fabric`` and one with an unknown pin each stop the
       flat session (runs/release-1.7.1.rst).
   * - R89
     - The top model check read an output's table at the constraints' 10 fF,
       while a timer that times the model adds the output pin's own
       capacitance (1.23 fF at ``payload_ready``) to the load; the 1.2 GHz
       top's model was read 2.0 ps early there.
     - minor
     - The check reads an output's tables at the load plus the pin's own
       capacitance of the table's edge. The model itself was right: timed as
       one cell in a wrapper at 10 fF, it gives 547.8 ps against the layout's
       547.9 ps.
     - tests/test_compare_top_model.py (an output with 3 fF of its own fails
       the old reading by 3.3 ps); make top-model-compare of the three builds.
   * - R90
     - The square top clocked the port registers of partitions 2 and 3
       30.5 ps ahead of the spine registers at their ports at SS, flat,
       against the allowance of 30 ps (partitions 4 and 5: 28.7 and 29.1 ps).
     - minor
     - A scripted trim after detailed routing (``flow/top/clock_trims.txt``):
       the two BUFx16f leaves that drive partitions 2-3 and 4-5 become BUFx12
       where they stand and their nets are routed again, 5.6 ps later at SS.
     - make port-skew of the square build (-26.3 ps at worst) and its top's
       sign-off (runs/release-1.7.1.rst).
   * - R91
     - The top's stand-alone constraints counted their port delays from the
       register that the checkout's session picked, which was not sign-off's
       in two builds: the tall top's func setup at SS read +1.21 ps more in
       the folder than at sign-off (a listed miss of release 1.7), and the
       square top with its trims +1.44 ps, with every stage of the path the
       same and the launch clock on another branch.
     - minor
     - The top's stand-alone files and the checkout session that they are held
       to count from sign-off's own reference registers, read from the
       constraints as sign-off applied them at that mode and corner
       (``scripts/signoff_reference.py``); the scan_enable case takes the
       func mode's. The listing of release 1.7 is taken out.
     - tests/test_signoff_reference.py; make handoff of the three builds (every
       top figure within 0.05 ps of sign-off; runs/release-1.7.1.rst).
   * - R92
     - The fabric reset reached the slave's registers straight from its
       synchronizer, whose output falls with the pin at any point of a
       ``clk_fabric`` cycle. At an edge near that fall the state machine's
       reset and the operand loads could go different ways: a TABLE_DATA_LO
       read cut so raised the request for one cycle with the operands of the
       table write before it, and the core wrote that word at the new address
       in all eight partitions. RTL simulation gives every register the reset
       at one edge, so the testbench could not see it.
     - serious
     - The slave registers the synchronizer's output once (``reset_q``), and
       every other slave register reads that register, so all of them take an
       assertion at one edge. The slave is in reset one edge later on entry
       and on release; the interface specification states the edges, which
       accesses count, ``hreadyout`` and ``hresp`` in reset and the minimum
       length (section "Fabric reset").
     - make reset-structure (scripts/check_reset_structure.py): every register
       that reads an asynchronously asserted reset must be a listed reset
       register; on the RTL of release 1.7.1 it names 19 slave registers
       (tests/test_reset_structure.py). The reset_fabric testbench run.
   * - R93
     - A table read cut by a fabric reset in its last cycle still loaded
       TABLE_DATA_HI, since the register was loaded at the edge that starts
       that cycle and not at the one that ends the read, while register writes
       are committed at the ending edge.
     - minor
     - TABLE_DATA_HI is loaded at the edge that ends the read, unless the
       slave is in reset there, by the rule of register writes, and a
       TABLE_DATA_HI read right after the read returns the new half. An
       assertion in the slave holds the read word still up to that edge.
     - The reset_fabric testbench run: a fabric reset swept over a table
       read's data phase, then TABLE_DATA_HI against the rule.
   * - R94
     - The integration notes said the block needs no frequency relation
       between the clocks. The guard after a CTRL write counts 8
       ``clk_fabric`` cycles against a round trip of up to four ``clk_core``
       and three ``clk_fabric`` cycles, so with ``clk_core`` at 213 MHz and
       ``clk_fabric`` at 450 MHz a table write after ENABLE ended OKAY and
       changed the root word under a running stream.
     - serious
     - Both documents state the limit: ``clk_core`` at no less than 0.8 times
       the frequency of ``clk_fabric``. Either clock may stop outside a reset,
       and while ``clk_core`` is stopped the master makes no CTRL write and no
       table access.
     - Documents alone; the rated clocks keep 3 cycles of the guard to spare.
   * - R95
     - The specification said a table access with CORE_IN_RESET 1 in its first
       data cycle gets the two-cycle ERROR at once. The slave takes
       CORE_IN_RESET into TABLE_READY as it was before the address edge, so
       such an access waits one cycle before the ERROR.
     - minor
     - The specification states what the block does: TABLE_READY takes
       CORE_IN_RESET as a STATUS read does, and an access in whose first data
       cycle or wait states CORE_IN_RESET rises gets ERROR from the cycle after
       it is seen.
     - Documents alone; the outcome (nothing lands, ERROR) is unchanged.
   * - R96
     - Five points left to guessing: the latency of pairs taken in the three
       edges of a stall before ``payload_ready`` falls, the 140 cycles when
       ENABLE is cleared after the pairs, the hold where the stream has gaps,
       the edge from which table accesses are decided after a fabric reset,
       and whether a CTRL write answered with ERROR starts the guard.
     - minor
     - Each is stated in the interface specification (sections "Stream
       start", "Block format and FEC output", "Table access" and "Access
       error").
     - Documents alone.
