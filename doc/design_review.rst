=========================
Bugaboo-ESS design review
=========================

The plan was reviewed before design work began by working concrete cases
through it. Every finding below has its fix in the plan and the interface
specification. R13 to R16 come from a second review of the specification's
reset and table-access rules. A run marked "planned" does not exist yet.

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
     - testbench run workload asserts at most 5 cycles for every block and no
       bubble in steady state (planned)
   * - R2
     - With a table for E = 279, index N'(0, 0) takes amplitude 7 first, lands
       in the rounding slack of state (1, 6) and ends like a good block. The
       table word has no room to mark the range.
     - serious
     - TOTAL register (49 bits) loaded with the table, every index compared,
       sticky BAD_INDEX. All 1,024 words are written, and the window
       truncation and *k* wrap are defined alike in the model and the RTL.
     - testbench run bad_index with the E = 279 table at N'(0, 0),
       N'(0, 0) + 1 and 2\ :sup:`48` − 1 (planned), model check of
       out-of-range indices (tests/test_model.py)
   * - R3
     - ENABLE cleared in the cycle a pair is dispatched: the core looked idle
       and acknowledged for 3 cycles before the partitions became busy, so a
       table write was accepted under a starting block. An ENABLE pulse left
       a stale acknowledge.
     - serious
     - One registered ``table_ready`` bit formed in the core from every
       stage, crossed as one bit and ignored for 8 fabric cycles after any
       CTRL write.
     - testbench run ahb, ENABLE cleared at a dispatch then a table write, and
       an ENABLE pulse then a table write, each ERROR or bit-exact output
       (planned)
   * - R4
     - A core reset during a table access cleared the core's half of the
       handshake, so ``hreadyout`` stayed low for the whole reset, or a toggle
       handshake replayed the old request afterwards. An access just after the
       reset asserted still saw the core running.
     - serious
     - Core reset synchronized into ``clk_fabric``, stretched accesses end
       with ERROR when it is seen, four-phase handshake whose core side waits
       for the request low after reset.
     - testbench run resets, core reset in each cycle of a table write and a
       table read, and an access in the first fabric cycle after the reset
       asserts and after it ends (planned)
   * - R5
     - A fabric reset 1 ns after a table request cleared the address and data
       registers before the core captured them, so word 0 was overwritten with
       zero in every partition and every block began with amplitude 7.
     - serious
     - The held operation, address and data registers have no reset, and the
       core captures them in the first cycle it sees the request.
     - testbench run resets, fabric reset in each cycle of a table write, then
       read-back gives the old or the new word only (planned)
   * - R6
     - ``rst_core_n`` falling just after an edge left the synchronously reset
       ``payload_ready`` and ``fec_valid`` high until the next edge, so a
       transfer completed into a buffer that was being reset.
     - serious
     - Both pins gated beside the pins by the asynchronously asserted reset.
       Being in reset starts at the pin.
     - testbench run resets, reset asserted at several points within a cycle
       in mid-traffic, no transfer at or after the assertion (planned)
   * - R7
     - A hold raised only while ``fec_ready`` was low released every partition
       on each high cycle, and with ``fec_ready`` high one cycle in seven a
       4-deep FIFO reached 5 entries. A hold on fill alone at 1 froze the row
       the collector waited for.
     - serious
     - Hold on FIFO fill with hysteresis (set at 2, cleared at 1, depth 4),
       held low while the head pair is missing. The cycle model bounds the
       occupancy at 3.
     - cycle model (model/hold_model.py), RTL assertion on the FIFO depth and
       testbench run backpressure with random, one-in-seven and
       every-other-cycle ``fec_ready`` (planned)
   * - R8
     - The partition's 220 ps clock insertion was in no budget. Balancing to
       the partition clock pins failed hold by about 160 ps on about 800
       bits, and balancing all top registers to the port registers left the
       FEC output path 540 ps against 523 ps.
     - serious
     - The top tree balances partition port registers against the spine
       registers, with the pin port registers on an early branch. The skew is
       charged to internal spine paths and the hold buffers count in the top.
     - flat timing at both levels with extracted parasitics, per-port slack in
       all eight contexts, setup and hold (planned)
   * - R9
     - Slot 3 addresses its bank in frame *f* and reads in frame *f* + 1, where
       a read select from the frame count picks the next bank. One context in
       four got the wrong word.
     - minor
     - The read crossbar select is the address crossbar select delayed by one
       cycle.
     - partition unit testbench run stream, all four slots across frame
       boundaries against the model
   * - R10
     - Own storage gives about 5,400 flops per partition and 4,400 at the top,
       so the planned chains were longer than assumed (about 1,350 and 1,470).
     - minor
     - Chains balanced, at most 1,500 flops each, counts set from the first
       synthesis.
     - scan shift simulation through every chain, floorplan and scan check in
       CI (planned)
   * - R11
     - Four rows of 118 um and two 15 um strips used 502 of 514 um, leaving
       channels of 4 um that a partition core margin used up.
     - minor
     - The top outline is sized from the partition's die outline, margins
       included.
     - floorplan check in CI, channels at most 12 um and aspect about 2:1
       (planned)
   * - R12
     - M5 is vertical in ASAP7, so port nets cannot cross the west SRAM
       column on it.
     - minor
     - Port pins on M4 and M6, crossings on M6 only (about 270 nets against
       about 1,350 tracks).
     - partition global route without overflow, congestion map in the run
       record (planned)
   * - R13
     - The core reset, asserted asynchronously, entered the AHB slave's state
       machine without a ``clk_fabric`` register in between. It could change in
       the middle of a cycle and leave the state machine in a state that never
       ends the data phase, which hangs the bus.
     - serious
     - Two more ``clk_fabric`` registers after the reset synchronizer before
       any slave logic, and their delay is part of the minimum core reset
       length.
     - testbench run resets, core reset at random points during AHB traffic
       with a bound on wait states (planned)
   * - R14
     - A core reset during a broadcast table write reached the rows in
       different cycles, so some partitions took the write and others did
       not.
     - serious
     - No reset on the table-write path from the captured request to the SRAM
       pins, so a captured write lands in all eight partitions.
     - testbench run resets, core reset in each cycle of a broadcast write,
       then all eight partitions read back equal (planned)
   * - R15
     - ``table_ready`` ignored the payload buffer, so a table write could be
       accepted while a pair was still in the gearbox. That pair's block could
       then read a mix of old and new words.
     - serious
     - ``table_ready`` also needs ``payload_ready`` low, the payload buffer
       empty and fewer than 96 bits in the gearbox.
     - testbench run ahb, table write with a pair held in the gearbox gets
       ERROR (planned)
   * - R16
     - An AHB access in the first cycle after the fabric reset ends was lost,
       because the slave's address capture was still in reset.
     - serious
     - ``hreadyout`` high in reset, address-phase capture without reset, and
       the data phase stretched until the slave is out of reset.
     - testbench run resets, an access in the first cycle after each reset
       ends (planned)
