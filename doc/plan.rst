=====================
Bugaboo-ESS plan
=====================

Bugaboo-ESS is the transmit enumerative sphere shaper of a coherent
transponder DSP. It takes 48-bit indices from the framer and turns each one
into a block of 32 amplitudes over {1, 3, 5, 7} whose energy stays within a
programmed bound, so that the receive deshaper can invert it. The DSP carries
eight shapers to feed one 115-GBd dual-polarization carrier. We build it in
ASAP7 at 900 MHz as eight copies of one hardened partition (``ess_partition``,
instances ``u_partition_0`` to ``u_partition_7``) around a spine
(``ess_top``). Each cycle it takes 96 payload bits (86.4 Gb/s) and gives two
blocks, 64 amplitudes (57.6 G amplitudes/s). From release 1.4 the same design
also comes as a 1200 grade with ``clk_core`` at 1.2 GHz (section "Speed grade
1200"), and from release 1.5 the 900 MHz design also comes in a square
outline (section "Square outline"). Figures in ns, ps and mW elsewhere in this
plan are those of the 900 MHz grade, and outlines, positions and lengths those
of the tall outline.

What is seen at the pins and registers is fixed in the Bugaboo-ESS interface
specification. This plan says how the design gets there, and why it is sized as
it is.

Function
========

Count table
-----------

Every odd amplitude has *a*\ :sup:`2` = 1 mod 8, so after *n* amplitudes the
energy is *e* = *n* + 8\ *k* for some *k*. We call (*n*, *k*) a trellis state.
Amplitudes 1, 3, 5 and 7 move *k* by 0, 1, 3 and 6. With the planned bound
E = 280 a complete block has *k* at most 31, so *k* fits 5 bits, and the
number of sequences is 2\ :sup:`48.41`. Every 48-bit index therefore has a
sequence. Bounds from 280 to 287 give the same set, and a smaller bound gives
fewer than 2\ :sup:`48` sequences.

The exact counts need up to 49 bits, which would make the table and the
compare-subtract wide. We store rounded counts instead. For state (*n*, *k*)
the children are the rounded counts c\ :sub:`d` = N'(*n* + 1, *k* + *d*) for
*d* = 0, 1, 3, 6. We pick the smallest exponent *x* for which the three lower
children, shifted right by *x*, sum to less than 2\ :sup:`16`, and store three
cumulative 16-bit mantissas:

* m1 = c\ :sub:`0` >> *x*
* m2 = m1 + (c\ :sub:`1` >> *x*)
* m3 = m2 + (c\ :sub:`3` >> *x*)

N'(*n*, *k*) is the sum of all four children, each shifted right by *x*,
shifted back left by *x*. Each child is rounded down before it is added, so
the map from index to sequence stays one-to-one. The rounding costs almost
nothing: N'(0, 0) = 0x1_542E_0000_0000, still 2\ :sup:`48.41`.

The table has 1,024 words, one per address {*n*, *k*}. At E = 280 only 908 of
them are reachable from (0, 0). The loader writes all 1,024, the unreachable
ones as zero. The largest exponent is 33. The reference model (model/ess_model.py)
builds the table, packs the words and checks these figures.

The words cannot show that an index is out of range. With a table for a smaller
bound, an index at or above N'(0, 0) walks through counts that rounding cut off
and ends like a good block. So the host also writes TOTAL, which is N'(0, 0)
clipped at 2\ :sup:`48`, and the dispatcher compares every index with it. An
index at or above TOTAL sets the sticky BAD_INDEX bit, and its block is still
shaped and sent.

Unranking step
--------------

A block starts in state (0, 0) with the remaining index *i* equal to the index,
and takes 32 steps. One step at (*n*, *k*) with the word {*x*, m3, m2, m1}:

1. *w* = (*i* >> *x*) mod 2\ :sup:`17`, the aligned window (0 when *x* is 48 or
   more),
2. sel = 0 if *w* < m1, 1 if *w* < m2, 2 if *w* < m3, else 3, with 17-bit
   compares,
3. *i'* = (*i* mod 2\ :sup:`x`) + (((*w* − m\ :sub:`sel`) mod 2\ :sup:`17`)
   << *x*), kept to 48 bits, with m\ :sub:`0` = 0,
4. *k'* = (*k* + {0, 1, 3, 6}[sel]) mod 32, *n'* = *n* + 1, and the code of
   position *n* is sel.

For indices below N'(0, 0) step 3 is just *i* − (m\ :sub:`sel` << *x*), and the
window stays below 2\ :sup:`17`. The truncation to 17 bits and the wrap of *k*
only matter for out-of-range indices, and the model and the RTL define them
alike so that they agree bit for bit on any index.

As an example, take *i* = 0xC0FF_EE12_3456 at the root. The root word at
E = 280 is 0x0021_A4E1_8E0F_55F5, so *x* = 33, m1 = 22,005, m2 = 36,367 and
m3 = 42,209.

* *w* = *i* >> 33 = 24,703, which is at least m1 and below m2, so sel = 1 and
  the amplitude is 3.
* *w* − m1 = 2,698 (0xA8A), so *i'* = 0x1515_EE12_3456, which is
  *i* − 22,005 × 2\ :sup:`33`.
* The next state is (1, 1), address 0x021, which is word 1 of bank 1.

The remaining 31 steps give the block word 0x8511_9144_00A4_0941 (energy 248).
Note that at the root *w* is below 2\ :sup:`15`, so a 48-bit index never takes
amplitude 5 or 7 first.

Partition pipeline
==================

A partition has eight unranking lanes (parameter ``LANES``, planned 8, allowed
4 to 8). Each lane holds four block contexts in a four-stage recursion, one
context per stage:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - A
     - next word address from the lane register, through the address crossbar,
       into the bank
   * - B
     - bank read (clock to output 218 ps, typical only), through the 64-bit
       8x8 read crossbar, into the lane word register
   * - C
     - window *w* = (*i* >> *x*) mod 2\ :sup:`17`
   * - D
     - three compare-subtracts, select, next *k* and address, code into the
       context's result register

The recombination of *i'* can sit in A or B of the next step. The recursion
from a table read to the next read address closes in 4 cycles, so a context
makes one step every 4 cycles and a lane gives one amplitude per cycle. A block
takes exactly 128 cycles.

Frames and banks
----------------

The slot is the cycle mod 4 and the frame is four cycles, both counted from
the partition's reset release. Context *s* of a lane is in stage A in slot *s*:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - cycle
     - A
     - B
     - C
     - D
   * - 4\ *f*
     - context 0
     - context 3
     - context 2
     - context 1
   * - 4\ *f* + 1
     - context 1
     - context 0
     - context 3
     - context 2
   * - 4\ *f* + 2
     - context 2
     - context 1
     - context 0
     - context 3
   * - 4\ *f* + 3
     - context 3
     - context 2
     - context 1
     - context 0

The table is banked by position mod 8: bank *n*\ [2:0], bank word
{*n*\ [4:3], *k*}, so each 128x64 bank holds positions *b*, *b* + 8, *b* + 16
and *b* + 24. Bank 7 uses all 128 words at E = 280 and bank 0 uses 97. In frame
*f*, lane *j* owns bank (*j* + *f*) mod 8. All four contexts of a lane are at
the same position mod 8, and each moves one position per frame, so the banks
rotate with them and no two lanes ever read the same bank. Context 3 sends its
address in cycle 4\ *f* + 3 and reads in cycle 4\ *f* + 4, which is already in
frame *f* + 1. The read crossbar select is therefore the address crossbar
select delayed by one cycle.

Start rule and result timing
----------------------------

A block starts at position 0, so it can start only in the frame in which its
lane owns bank 0, lane (−*f*) mod 8. In that frame the lane starts the block at
the head of the four-entry dispatch FIFO in the first slot *s* whose context is
free, at most one start per frame, and pulses ``credit_return``. Each lane
then starts one block per rotation of 8 frames, each context is reused after 32
frames, and a partition takes and gives one block per 4 cycles. Eight
partitions with 8 lanes each give 64 amplitudes per cycle, which is what the
interfaces need, so ``LANES`` below 8 cannot sustain them.

The start slot moves as contexts are reused (0 for eight frames, then 1, 2
and 3), so last steps would end 1, 4 or 5 cycles apart. To keep the output even,
the result port register is loaded in one fixed cycle: slot 3 of frame *S* +
32 for a block that started in frame *S*. Every slot allows this, because the
next block in the same context writes its first code no earlier than that edge.
For example, a block that starts in slot 1 of frame 100 (cycle 401) begins
its last step in frame 131, finishes it in cycle 528 and is loaded into the
result register in slot 3 of frame 132 (cycle 531). Blocks leave
a partition in start order.

Top
===

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - unit
     - place
     - work
   * - payload input buffer
     - north end of the spine
     - skid buffer, ``payload_ready`` registered beside the pins
   * - gearbox
     - spine, north of the centre
     - 128 to 96 bits, one pair of indices per cycle when it holds 96 bits
   * - dispatcher
     - spine centre
     - strict rotation of pairs over the rows, credits, TOTAL compare
   * - spine stations
     - one per row
     - result and table pipeline registers, the same depth for every row
   * - collector
     - spine centre
     - a 4-deep FIFO per partition, pops pairs in the dispatch rotation
   * - FEC output buffer
     - south end of the spine
     - output register and skid buffer beside the pins, ``fec_ready`` reaching
       only their load enables
   * - AHB-Lite slave
     - north end of the spine
     - registers, table load and read-back, crossings to ``clk_core``

The gearbox takes a payload word whenever it has room and emits a pair
whenever it holds 96 bits, so between words it keeps a leftover of 0, 32 or 64
bits. Pair *m* goes to row *m* mod 4, the first index to the west partition 2\ *r*
and the second to the east partition 2\ *r* + 1, in the same cycle and only
when both have a credit, the hold is low and, from release 1.3, the row is in
its dispatch slot (section "Stream start and frame slot"). Each partition has four credits,
and ``credit_return`` gives one back. ``dispatch_valid``, ``dispatch_index``
and ``credit_return`` run unregistered between the dispatcher's registers and
each partition's port registers, over up to about 200 um of spine, which the
722 ps spine budget covers.

Both partitions of a row get their blocks in the same cycle and are identical,
so their results arrive together. The collector pops row *m* mod 4 for pair
*m* once both FIFOs of that row hold a block, and puts the even partition's
block in bits 63:0. Order holds because dispatch and collection use the same
rotation and each partition keeps its own order.

The top releases row *r*'s reset *r* cycles after row 0's, so the rows' frames
are offset by one cycle each and every row loads its result register in its own
cycle of the four. The collector then finds the next pair in the cycle it needs
it. A result reaches the ``fec_*`` pins at most 5 cycles after its partition's
result register is loaded, through the same number of registers for every row.
The cycle model (model/hold_model.py) shows 3 cycles with ``fec_ready`` always
high, 138 cycles from dispatch to the transfer at the pins and, in release
1.3, 140 from a pair's completion to its offer at every start phase; the
sustained workload measures them for every block.

Hold
----

When the FEC encoder stalls, the blocks in flight must stop where they are.
From release 1.3 the collector's hold register is set for every cycle after one
in which the pair at the head of the rotation is present but the FEC output
cannot take it (its skid register is full). It is held low while the head pair
is missing, since a hold then would freeze the row that the collector waits
for. The hold goes to all eight partitions as ``result_hold`` and stops the
dispatcher. Because it follows the output's stall cycle for cycle, the
partitions stop exactly as long as the output does, and the blocks behind a
stall of any length keep their distance to the pins. Releases 1.0 to 1.2 set
the hold when a collector FIFO held 2 blocks and cleared it at 1, so a stall of
1 to 3 cycles raised no hold and stayed in the latency of every later pair of
the stream.

Each partition registers ``result_hold`` on the ungated clock and uses it as
the enable of its root clock gate, so all its other registers and its SRAMs
freeze and the partitions stay in step. A pulse output of a frozen partition
keeps its value, so the top counts it only in cycles in which that partition's
clock ran, from its own delayed copy of the hold. Between the stall and the
last result that can still arrive are the hold register, the partition's hold port
register and the row's spine station register, and the rows' results come one cycle
apart, so each collector FIFO gets at most one more block. The cycle model
(model/hold_model.py) follows both rules register by register: with release
1.3's, one block per FIFO at most under every pattern and stall, and the
latency after a stall of 1 to 20 cycles as before it; with release 1.2's, two
blocks, and stalls of 1 to 3 cycles left in the latency. The RTL asserts the FIFO
depth, the frame check (``make frame-check``) follows the FIFOs' peak in every
testbench run (one block in the release 1.3 record), and the testbench checks
that no block is lost or repeated under random, one-in-seven and
every-other-cycle ``fec_ready``.

Stream start and frame slot
---------------------------

This section is from release 1.3. Releases 1.0 to 1.2 dispatched a pair as soon
as it was ready, whatever the frame. A partition starts a block only in the
frame in which the lane that owns bank 0 has a free context (section "Start
rule and result timing"). With the pair at the FIFO head from slot 0, one of
the lane's four contexts is always free in that frame. With the pair there only
from slot *k* = 1, 2 or 3, the contexts used move on one slot every eight
frames, and after 4 − *k* rotations the free context's slot has passed: the
block starts one frame later, and so does every block behind it. The first
rotation of a stream splits over two frames, the collector waits for the late
rows, and ``fec_valid`` shows one 4-cycle gap with latency 140 − *k* before it
and 144 − *k* after it. Which *k* a stream got depended on the cycle in which
ENABLE crossed into ``clk_core``, so three start phases of four missed the
interface specification (release notes, erratum of releases 1.0 to 1.2).

Release 1.3 removes the cause in the top, where it arises, and leaves the
partition as it is:

* The dispatcher keeps ``frame_slot_q``, the slot that row 0's partitions will
  be in after the next edge. The partitions' frames count from their reset
  release, row *r* is released *r* cycles after row 0 by the spine reset, and
  the dispatcher leaves reset 4 cycles after row 0, in row 0's slot 3, so the
  register resets to 0. It moves on at every edge at which the hold is low, as
  the partitions' gated clocks do one edge later, so it stays in step through
  holds, core resets and the release order. Row *r*'s slot is row 0's less *r*.
* A pair goes to row *r* only in a cycle where ``frame_slot_q`` − *r* = 2 (mod
  4). It reaches the partition's port register in slot 3 and the FIFO head in
  slot 0, so the block starts in that frame and its result is loaded at a fixed
  cycle. The rows' dispatch slots follow each other, so ready pairs still go one
  per cycle.
* Dispatching only in the slot moves the wait from the partition to the
  dispatcher, and a pair that waited there would hold up the words behind it.
  The payload buffer therefore starts a stream only in the cycle that lets the
  first new pair leave at once. The dispatcher gives it ``slot_lead``, the
  frame slot less the next row, which stays constant while pairs leave back to
  back. The gearbox gives the lanes it holds, and the buffer adds four lanes for
  each word it holds. With *P* the pairs that these lanes make, at most 3, the
  start cycle is the one where ``slot_lead`` − *P* = 3 (mod 4): ``payload_ready``
  rises for one cycle, a word taken at its end enters the gearbox one cycle
  later, and its pair leaves in the cycle after, right behind the *P* pairs. If
  no word is taken, the stream has not started, ``payload_ready`` falls, and the
  next start cycle is four cycles on.
* The stream ends when ENABLE, as the core sees it, is 0 or when the hold
  rises, and starts again by the same rule. After a hold the buffer and the
  gearbox are full, and without the restart a word taken just after the hold
  would wait one cycle more than its pair needs, which the completion rule of
  the interface specification counts as 141 cycles. The restart costs no beat:
  the *P* pairs that are left cover the wait for the start cycle.

What does not hold: a pair that misses its row's slot because the framer
dropped ``payload_valid`` waits four cycles, so after framer gaps the latency is
140 to 143 cycles until the stream starts again. A restart on such a miss would
keep 140 but lower the rate with a framer that drops ``payload_valid`` often, so
the design does not make one.

Control and crossings
=====================

The AHB-Lite slave on ``clk_fabric`` holds the registers of the interface
specification (section "Registers"). It loads the table and TOTAL and reads the
table back through a four-phase request and acknowledge into ``clk_core``. The
core pipelines a table access down the spine stations and writes every
partition (broadcast) or reads the selected one. The held operation, address
and data have no reset, and the core captures them in the first cycle it sees
the request, so a write lands whole or not at all. A table access is accepted
only when the core reports ``table_ready``, one registered bit that is 1 when
ENABLE is low and the whole core is empty and idle.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - signal
     - direction
     - crossing
   * - ENABLE, CLEAR_BAD
     - fabric to core
     - two-register synchronizer, level
   * - table request
     - fabric to core
     - two-register synchronizer, four-phase handshake
   * - table operation, address, data
     - fabric to core
     - held unreset registers, captured when the request is seen
   * - table acknowledge
     - core to fabric
     - two-register synchronizer, four-phase handshake
   * - read data
     - core to fabric
     - held register, sampled after the acknowledge is seen
   * - ``table_ready``, BAD_INDEX
     - core to fabric
     - two-register synchronizer, level
   * - core reset
     - core to fabric
     - reset synchronizer in ``clk_fabric`` (asserted asynchronously), then
       two more registers before any slave logic
   * - fabric reset
     - into the slave
     - reset synchronizer in ``clk_fabric`` (asserted asynchronously), then
       one more register before any slave logic, so that every slave register
       takes the assertion at the same edge
   * - ``rst_core_n``, ``rst_fabric_n``
     - pin to domain
     - reset synchronizer in their own domain

Every crossing path is constrained with a maximum delay of one core period
(1.111 ns, and 0.833 ns in the 1200 grade) and no hold check.

Clocking
========

``clk_core`` runs at 900 MHz (1.111 ns), or 1.2 GHz (0.833 ns) in the 1200
grade, and ``clk_fabric`` at 450 MHz (2.222 ns) in both, asynchronous to each
other. In the shift mode both run at 10 ns with
``scan_en`` high. Clock gates sit behind the ``ess_clock_gate`` wrapper (an
integrated clock gate of the library), with their test enable on ``scan_en``.

A partition's ``clk_core`` enters at its west edge and feeds the hold and
reset port registers directly and everything else through the root clock gate.
Each lane has its own gate below the root, enabled while it has a busy context
or is starting one. We planned an insertion delay of about 220 ps at the slow
corner for the root gate and the partition's tree. The routed partition's
timing models give 219.8 ps at SS, 163.4 ps at TT and 132.5 ps at FF to the
latest register at a sharp edge (layout of commit 0511821, ``make
partition-views``).

That delay sits between the top's registers and the partition's port registers.
If the top tree were balanced only to the partition clock pins, the short
spine-to-partition paths (about 800 bits) would fail hold by about 160 ps. So
the top tree takes each partition's clock pin as a sink with the insertion
delay of the partition's timing model and drives it that much
ahead of the spine's registers. The port registers on both sides of every
partition port are then clocked together. Short paths into the partitions that
still fail hold get hold buffers, counted in the top's cells.

We planned to put the payload, FEC and AHB port registers on an early branch,
because balancing every top register to the partitions' port registers moves
them about 470 ps late, and the FEC output path would then need 540 ps of its
523 ps. As built, these registers stay on the main tree at the mean arrival
(commit cc58c36). Their budgets, like every port budget, are stated from the
mean arrival at the port registers, and the constraints count them so. The
tree's insertion delay therefore falls outside the block, where the
integration notes give it, and the port paths keep at least 151 ps of setup
slack at SS in the flat run (``fec_*`` 151 ps, ``payload_*`` 181 ps and AHB
493 ps, in the partition port budgets, commit 52c766e). Sign-off also holds the
registers on port paths within a few per cent of the period of the mean
arrival, so an early branch would have gained nothing and put that check at
risk. In the routed top these registers sit within 6.5 ps of their clock's mean
arrival, and the partitions' clock pins are driven 218.6 to 226.0 ps ahead of
the ``clk_core`` mean (``make top-final``, layout of commit 0511821).

Clock slew
----------

The constraints of both levels limit the slew on clock paths to 60 ps at every
corner and in both modes (``set_max_transition -clock_path``). The limit holds
at every pin of the trees, buffers, clock gates and the clock pins of
registers, SRAMs and partitions alike, so the slow corner binds. We derive it
as follows.

* The specification holds the clock pins of registers to 60 ps at the typical
  corner. Taking the same figure at SS, where a tree is about a third slower
  than at TT, leaves the typical corner with about 15 ps in hand.
* The scan flops (``SDFHx1`` to ``SDFHx4``), the clock gate (``ICGx1``) and the
  SRAM are characterized at input slews of 5, 10, 20, 40, 80, 160 and 320 ps.
  At 60 ps setup, hold and clock-to-output come from inside the 40 to 80 ps
  interval of the tables at every corner, never from an extrapolation.
* At 1,111 ps a 60 ps edge takes 5.4% of the period, and 7.2% at the 1200
  grade's 833 ps, so the high and low phases stay well above the minimum pulse
  widths of the flops and the gate.
* Routed clock nets come out slower than the estimate that the tree builder
  works from. Built to 48 ps, the top's tree read 58 ps at global route. Both
  trees are therefore built to 48 ps, four fifths of the limit. The partition
  tree was first built to 60 ps, and once routed the leaf buffers behind its
  lane clock gates read up to 74 ps at SS.

``make clock-slew`` reads the slew at every pin of both routed trees, at SS, TT
and FF in the functional and the shift mode, the partition alone under its own
constraints and the top with the partitions as their timing models, and fails
on any pin over the limit. ``make signoff`` runs it.

Resets
======

``rst_core_n`` and ``rst_fabric_n`` are asserted asynchronously and released
through the ``ess_reset_sync`` wrapper (two registers) in their own domain. All
other registers use synchronous reset, because the ASAP7 scan flip-flops have
no reset pin, and datapath and storage registers have none. Row *r*'s copy of
the core reset comes from a spine register chain that releases it 2 + *r*
cycles after the synchronizer, and the partition registers it once more at its
port. The top's own core logic (payload buffer, gearbox, dispatcher,
collector, output) leaves reset with row 3, so no index is dispatched to a
partition still in reset.

``payload_ready`` and ``fec_valid`` are gated beside the pins by the
asynchronously asserted core reset, so they fall in the cycle the reset asserts.
What each reset clears and keeps, the minimum lengths and their derivation are
in the interface specification (section "Resets").

Test
====

Every flip-flop is a scan flip-flop except the synchronizers. We planned about
5,400 flops per partition and about 4,400 at the top, of which the collector
FIFOs hold 2,048. Synthesis gives 5,665 per partition (the netlist signed off
at commit 6c7b1bc) and 4,579 at the top (commit 28a3dfc), so four chains per
partition stay well under the limit. The chains are balanced and none may
exceed 1,500 flops:

.. list-table::
   :header-rows: 1
   :widths: 30 15 25 30

   * - level
     - chains
     - flops per chain
     - ports
   * - partition
     - 4
     - 1,416, 1,416, 1,416 and 1,417
     - ``scan_in[4p+3:4p]``
   * - top, ``clk_core``
     - 3
     - 1,437, 1,438 and 1,438
     - ``scan_in[34:32]``
   * - top, ``clk_fabric``
     - 1
     - 248 (249 from release 1.2, with the metal fix's spare flop)
     - ``scan_in[35]``

If the first synthesis puts any chain above 1,500 flops, the chain count is
raised here and in the ports. At 100 MHz a 1,500-flop chain shifts in 15 us.
``test_mode`` bypasses the reset synchronizers so that the tester controls the
resets. The chains are stitched in the layout by location, and the RTL drives
the top's own ``scan_out`` bits with 0.

Floorplan
=========

Partition
---------

The outline comes from the synthesized area, as the requirements ask. We
planned about 26,000 cells (about 4,000 um\ :sup:`2`), and the first synthesis
gave 19,550 with ``LANES`` = 8, about 25% fewer. Nothing was padded or cut to
meet the old figure, and the outline below is derived from the new one. The
flops are counted at the size of the scan flops that replace them after the
floorplan.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - area
   * - 19,550 cells, 5,665 of them flops
     - 3,404 um\ :sup:`2`
   * - 8 SRAMs of 16.72 x 21.6 um
     - 2,889 um\ :sup:`2`
   * - taps, about six in each of 438 rows
     - 77 um\ :sup:`2`
   * - sum
     - 6,370 um\ :sup:`2`
   * - core at 53% utilization
     - 12,019 um\ :sup:`2`, built as 101.682 x 118.26 um
       (12,025 um\ :sup:`2`)

Utilization counts cells, taps and macros over the core area. The height is
set by the SRAM columns: four banks of 21.6 um and three gaps of 10.62 um give
118.26 um, which is 438 rows. The width follows from the area at 53%,
6,370 / 0.53 / 118.26 = 101.63 um, rounded up to the site grid, 101.682 um. A
margin of 1.08 um (four rows) on every side gives a die of 103.842 x 120.42 um.
These figures are printed by the floorplan stage (``floorplan: cells 3404.2
um2, taps 76.6 um2, SRAMs 2889.2 um2; core 101.68 x 118.26 um (53.0%)``). After
placement, the clock tree and repair the partition holds 21,267 cells at 54.4%
(runs/partition-route.rst).

The ports are on the west edge. The eight banks stand in two columns of four,
the west column mirrored (MY) and the east column unrotated, so all SRAM pins
face a central north-south channel that holds the lanes, the crossbars and
block assembly. From west to east the core holds a strip of 10 um for the port
registers and the dispatch FIFO, the SRAM halo of 1.08 um, the west column
(16.72 um), the channel (57.1 um between the columns, halos included) and the
east column, flush with the core's east edge. The SRAMs are never rotated by 90
degrees, which would turn their M4 pins off the preferred direction.

A context reads banks 0 to 7 in turn, so the banks go round the channel in
that order: bank 0 at the north end of the west column down to bank 3 at its
south end, then bank 4 at the south end of the east column up to bank 7, which
stands across from bank 0. The outer banks sit flush with the core's north and
south edges.

Two details were added while routing. The SRAM pins lie at whole M4 pitches
(0.048 um) from the macro's origin, and with the banks at multiples of the row
height six of the eight had every pin between tracks, so the first detailed
route found no access to 828 SRAM pins. Each bank now moves onto the M4 pitch,
by at most 47 nm, and detailed route then ended with no violations
(commit 76dc5d2, runs/partition-route.rst). A strip of 2.16 um beside each
SRAM's pin edge is also filled to half density only, which took the tightest
global-route cell at the bank 2 pins from 104% to under 99% of what detailed
routing can fill (commit 26088ac).

The partition has 270 port nets: dispatch 49, credit 1, result 65, hold 1,
table in 76, table out 65, status 1, scan and test 10, clock and reset 2. On
the 120.42 um west edge, with 2 um kept clear at each corner, that is a pin
about every 0.43 um, and the pins are on M4 and M6 with the clock on M6 at the
middle of the edge. The port nets must cross the west SRAM column, which blocks
M1 to M4 over its four banks (86.4 um). M5 runs vertically in ASAP7, so over
the banks the crossings use M6 only: 270 nets against about 1,350 M6 tracks
(at a 0.064 um pitch), less the tracks of the M6 grid. The three 10.62 um gaps
between the banks also let port nets cross below M6.

Top
---

The top is sized from the partition's die outline, margins included, which is
103.842 x 120.42 um.

* Width: two partitions and the spine, 2 x 103.842 + 36.126 = 243.81 um. The
  east column starts on the 0.432 um grid that the sites and the M5 tracks
  share, which takes the planned 36 um spine to 36.126 um.
* Height: the south strip, four rows, three channels and the north strip,
  15.168 + 4 x 120.42 + 3 x 2.652 + 15.216 = 520.02 um. Every row starts on the
  0.192 um grid that the M4 and M6 tracks share, so that the partition pins land
  on the top's tracks, which takes the 2.6 um channels to 2.652 um. The die
  height is rounded up to whole rows.

So the top is 243.81 x 520.02 um, 2.13 times as tall as wide. We had planned
about 258 x 514 um around a partition of about 111 x 119 um, before synthesis
shrank the partition. The floorplan stage prints the outline as built
(``floorplan: die 243.810 x 520.020 um, spine 36.126 um, channels 2.652 2.652
2.652 um``, commit d024364). The four rows hold two partitions each, the west
one mirrored (MY) so that both face the spine. The channels between rows are
plain, well under the 12 um limit, because no top logic sits in them. The
top's rows stop 2 um short of the partitions' port edges, which leaves the
pins' own wiring room to turn into the spine. At its busiest cut the spine
carries about 840 nets against about 2,300 vertical tracks (1,000 on M3, 750 on
M5 and 560 on M7), which leaves room for the top's cells and repeaters.

Top pins are on the vertical layers M5 and M7. The north strip carries the
``payload_*``, AHB, clock and reset pins and the scan bits of the two northern
rows (263 pins), and the south strip carries the ``fec_*`` pins, ``scan_en``,
``test_mode`` and the other scan bits (168 pins).

We planned every scan pin on the south strip. As built, ``scan_in`` and
``scan_out`` bits 15:0 (the partitions of rows 0 and 1), bit 32 (the top's
northern core chain) and bit 35 (the fabric chain) are on the north edge
(commit 3f5cb10). In the functional mode the scan pins have the FEC pins'
budget of 555 ps outside, counted from the mean arrival, and from the south
edge the paths to and from the northern chains crossed most of the die. After
the clock tree they missed that budget by up to 91 ps (the top's clock tree
stage before commit 3f5cb10), so these pins moved to the edge nearer their
chains.

Layers and power grid
---------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - level
     - layers
   * - partition
     - signals M1 to M6, grid on M5 and M6, supply pins on its M6 stripes
   * - top
     - signals M1 to M7 (M7 over the partitions), grid on M8 and M9, supply
       entering on the M9 stripes, each a pin along its full length
   * - both
     - M1 and M2 rails along the rows

Via stacks through M7 drop the top grid onto the partitions' M6 supply pins.
The static IR drop limit is 3% per rail, and the drops of the two levels add,
so each level gets 1.5%, which is 10.5 mV at the 0.7 V typical supply.

Spare cells
===========

A fix found once the base layers are made must be possible in the metal layers
alone, so both levels carry islands of unused cells that a later change can
wire in. The islands are added by a layout stage of their own after global
placement, from kit cells, so the RTL and the synthesized netlists stay as they
are. The cells and clocks of each level's islands are listed in
``flow/partition/spares.txt`` and ``flow/top/spares.txt``, and the island boxes
in the outline's settings file (``constraints/outline_tall.sdc``). The layout
and the spare check both read them.

Mix
---

A fix most likely touches control: in the partition the lane's context control
and the block assembly, at the top the dispatcher's credits, the collector, the
AHB register decode and the table bridge. These are counters, compares and
select terms, which synthesis built from AND-OR and OR-AND gates, XOR gates and
majority cells, with inverters and buffers for fan-out. An island holds one of
each basic function at single drive, inverters and buffers at the drives the
design uses most, scan flops and the tie cells for its inputs.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15

   * - cell (LVT)
     - partition
     - top
   * - ``INVx1``
     - 2
     - 1
   * - ``INVx2``, ``INVx8``
     - 1 each
     - none
   * - ``INVx4``
     - 1
     - 1
   * - ``BUFx2``, ``BUFx8``
     - 1 each
     - 1 each
   * - ``BUFx4``
     - 1
     - none
   * - ``NAND2x1``, ``NAND3x1``, ``NOR2x1``, ``NOR3x1``
     - 1 each
     - 1 each
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - 1 each
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - none
   * - ``XOR2x2``
     - 1
     - 1
   * - ``XNOR2x2``
     - 1
     - none
   * - ``MAJx2``
     - 1
     - 1
   * - ``SDFHx1``
     - 3
     - 2
   * - ``TIELOx1``
     - 2
     - 1
   * - cells, width, area
     - 24, 12.53 um, 3.38 um\ :sup:`2`
     - 15, 8.05 um, 2.17 um\ :sup:`2`

The partition's island is larger because its lanes hold more control per
register than the spine. Every cell is LVT, like the design, and no cell of
the layout's don't-use list is among them.

Spare flops
-----------

The spare flops are the design's own scan flop, ``SDFHx1``, so a fix that uses
one keeps the design full-scan. In an unused flop ``D``, ``SE`` and ``SI`` are
tied low. A fix that takes a spare flop also threads it into a chain, in metal
alone: the flop is on a leaf of its own domain's tree, so the fix picks the
chain flop on the same leaf nearest to it (the chain lists of the clock tree
stages give the order and the leaf), connects the spare's ``SI`` to that flop's
``QN`` net, moves the next flop's ``SI`` to the spare's ``QN`` and moves the
spare's ``SE`` from the tie to the nearest net of the ``scan_en`` tree. The
chain grows by one flop, which the 1,500-flop limit allows (the longest chain
holds 1,438), and gains one inversion, which the chain list records for the
tester. Shift hold within a leaf needs no buffer, as for the chains themselves.

The spare flops are clocked, not tied off. Each is placed on a leaf of its own
domain's tree before the tree is built: in the partition on the root clock
gate's output (``u_root_gate.u_gate/GCLK``), which clocks the block assembly,
the table port and the lane gates, and at the top on the ``clk_core`` or
``clk_fabric`` root. A register whose clock pin is tied has no clock, which
sign-off's clock and constraint checks and the layout's own check of
unconstrained endpoints read as a fault, and a fix would then have to add a
sink to the tree. On the tree, the flops need no entry in sign-off, and a fix
that uses one changes no tree sink. The cost is the clock pins of 27 flops in a
partition and 26 at the top, about 0.5% of each level's registers. Spare flops
are not marked don't-touch, because a don't-touch flop stops the tree builder.
At the top, the islands beside the AHB slave and the table bridge (``t10`` and
``t11``) hold ``clk_fabric`` flops and the others ``clk_core`` flops.

Quantity
--------

The islands hold about 1% of each level's cells, counted as placed and routed
without taps and fill (layout of commit 0511821):

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - figure
     - partition
     - top
   * - islands
     - 9
     - 13
   * - spare cells
     - 216, 1.01% of 21,323
     - 195, 1.13% of 17,217
   * - spare area
     - 30.4 um\ :sup:`2`, 0.85% of 3,567 um\ :sup:`2`
     - 28.2 um\ :sup:`2`, 0.97% of 2,903 um\ :sup:`2`
   * - utilization in the frozen outline
     - plus 0.25 points of the core
     - plus 0.02 points of the die

The area share is a little under the cell share because the islands hold
fewer flops than the design, whose registers are a quarter of its cells. The
outline does not change.

Spread
------

A fix routes a wire from the logic to an island and back. The islands are
spread so that this detour costs no more than the slack a fix can spend. Both
levels signed off with at least 176.0 ps of setup slack at SS (1.0 layout).
Of that, a spare gate takes about 35 ps (``NAND2x1`` at SS into a few loads,
from the kit's Liberty), and 60 ps is kept for OCV on the new cells, crosstalk
and the detours of the incremental route. That leaves 80 ps for the two legs of
the detour. Each leg is driven by a single-drive gate, about 5.1 kOhm at SS
(the slope of ``INVx1``'s delay table), over a wire of about 0.17 fF/um and
36 Ohm/um (the kit's RC figures for M2 to M4). A leg of length *d* then takes
0.87 *d* + 0.0031 *d*\ :sup:`2` ps, and two legs of 40 um take 79 ps. So every
register must lie within 40 um of the centre of an island, measured as
horizontal plus vertical distance. Clock gates count as registers here, since
a gate's enable is captured by its latch and a fix to it pays the same detour.

* Partition: three islands in the west strip (``w0`` to ``w2``) and two
  columns of three in the lane channel (``a0`` to ``a2`` at x = 43.7 um and
  ``b0`` to ``b2`` at x = 71.2 um), all at heights of 20, 60 and 100 um. The
  registers in the gaps between the SRAM banks are within reach of the west
  strip or the channel. On the 1.0 layout the farthest register lies 33.2 um
  from an island.
* Top: the spine is 36.1 um wide, so an island on its centre line reaches 22 um
  along it. Thirteen islands at a pitch of 42.1 um cover it, the first
  (``t00``) in the south strip among the FEC buffer, the last (``t12``) in the
  north strip among the payload buffer. Every top register sits in the spine
  or in the strips beside it, and on the 1.0 layout the farthest lies 36.3 um
  from an island.

At the top a ``clk_core`` register near the AHB slave has its nearest
``clk_core`` flops in ``t09`` or ``t12``, up to about 65 um away. A fix there
that needs a flop gives it the slack of the gearbox, which is far from its
worst path.

An island is four rows tall, 6.48 um wide in the partition and 4.32 um at the
top. Its cells stand in the order of the table, row by row from the lower
left, with two empty sites between neighbours and around any tap, so that
every spare pin keeps its own access on M1 and M2. The free sites inside the
box are covered by placement blockages, so that legalization and repair keep
design cells out of the island, though they may abut its edge. A blockage over
a fixed cell would fail the placement check, so each row is blocked only
between its spares and taps.

Connection and names
--------------------

Every spare input is tied to a ``TIELOx1`` of its island, taken in turn, and
every output is open. Spares are placed fixed. The gates and ties are marked
don't-touch, as are the tie nets, so that no repair uses, sizes or removes
them. A spare is named ``spare_<island>_<index>``, with a two-digit index in
the order of the mix table (``spare_a1_19`` is the first flop of island
``a1``), and a tie net ``spare_<island>_tie<n>``. The stage reports and the
spare check count spares apart from the design's cells, and the scan stitch,
its removal of unused tie cells, the scan shift simulation and the floorplan
check's chain count leave every name under ``spare_`` out.

Pins and netlists
-----------------

The spares change the partition's layout and so its timing models, and the top
is synthesized and first placed against those models, with its pins placed
from that placement. Built on the new models, the top came out of synthesis
with another netlist and 397 of its 431 signal pins elsewhere. So the top's
synthesis, floorplan and global placement read the partition's planning views,
the SS and FF models of release 1.0 (``flow/top/planning``, renewed only by
``make top-planning-views``), and the stages from the spare islands on read the
partition's views as handed over. The netlists, the stages through global
placement and the pins of both levels then equal those of release 1.0.

Metal fix of release 1.2
========================

This section records the fix of release 1.2. Its patches, fix list and stage
(``eco/``, ``make fix-top``) are at that release's commit ``81c8423`` and left
the head in release 1.3, whose RTL holds ACCESS_ERROR as the fix built it and
whose top is laid out from that RTL.

A later metal fix states, before its first run, the layers its route may use
and the masks it may change, beside its bound on rerouted nets, and its record
compares the result with both. Release 1.2 set the bound on nets before its run
but not the layers: routing its 22 nets over M1 to M7 changed the masks M1 to
M7 and V1 to V6, which its record gives but no limit had set.

Release 1.2 adds ACCESS_ERROR to the AHB-Lite slave (see the interface
specification, section "Access error") as a change of the top's metal layers
alone. The base layers of release 1.1 are taken as made and ``ess_partition``
is unchanged. The RTL change (``eco/access_error_rtl.patch``) is written as the
gates will build it: a register with a synchronous reset from the slave's
synchronized fabric reset and no enable, whose ``D`` takes the next value, so
that equivalence pairs it with the spare flop in the RTL's polarity.

Logic
-----

With ``set`` = ``hresp_q`` and not ``hreadyout_q`` (the first ERROR cycle, on
the registered response), ``clear`` = the CTRL commit and ``hwdata[2]``, and
``q`` the bit, the register takes

    next = not reset and (set or (q and not clear))

and a STATUS read loads ``next`` into ``hrdata_q[3]``. In release 1.1 that bit
of the STATUS read value is 0, so the new ``D`` of ``hrdata_q[3]`` is its old
``D`` or (STATUS load and ``next``). The release 1.1 netlist has no single net
for the STATUS load, so it is taken as the AND of four nets of the read mux. The
taps were found by simulating the release 1.1 netlist with random values and
comparing each net with the function it must have, and sign-off's ``equiv``
check proves the result against the patched RTL. The top's islands hold only
tie-low cells, so a three-input gate used for two inputs has its third input
left on the tie, which suits NOR3 and MAJ but not NAND3.

.. list-table::
   :header-rows: 1
   :widths: 17 15 34 34

   * - spare
     - cell
     - function
     - inputs
   * - ``spare_t11_11``
     - MAJx2
     - ``set`` (MAJ with one input low is AND)
     - ``hresp`` (``_13013_/Y``), ``hreadyout_q/QN``, tie
   * - ``spare_t11_08``
     - AOI21x1
     - ``q`` and not ``clear``
     - commit (``_13462_/Y``), ``hwdata[2]`` (``input5463/Y``), ``QN`` of the bit
   * - ``spare_t11_06``
     - NOR2x1
     - not (``set`` or the above)
     - the two above
   * - ``spare_t11_07``
     - NOR3x1
     - ``next``
     - the slave's reset (``_13565_/Y``), the above, tie
   * - ``spare_t11_12``
     - SDFHx1
     - the bit, ``D`` = ``next``
     - clocked on ``clknet_leaf_4_clk_fabric`` as placed
   * - ``spare_t11_05``
     - NAND3x1
     - not (three terms of the STATUS load)
     - ``rebuffer3219/Y``, ``_13536_/Y``, ``_13540_/Y``
   * - ``spare_t11_04``
     - NAND2x1
     - not (fourth term and ``next``)
     - ``_13543_/Y``, ``next``
   * - ``spare_t11_00``
     - INVx1
     - not (old ``D`` of ``hrdata_q[3]``)
     - ``_13606_/Y``
   * - ``spare_t11_09``
     - OAI21x1
     - new ``D`` of ``hrdata_q[3]``
     - the three above

The reset tap is the slave's reset after the test-mode bypass of the reset
synchronizer, not the synchronizer's own output, so that the fix and the RTL
also agree with ``test_mode`` at 1.

Island and spares
-----------------

Every tap lies within 21 um of island ``t11`` (Manhattan, cell origin to the
spare), most within 16 um, while ``t10`` lies 31 to 44 um from them, at the
edge of the plan's 40 um reach. ``hwdata[2]`` is the exception at 52 um from
its input buffer, but its net already runs past the island to the slave's
registers. So the whole fix takes ``t11``: eight of its twelve gates and one of
its two flops, leaving ``t10`` whole and ``t11``'s buffers, XOR, INVx4, NOR
and second flop for a later fix. The tightest path that the fix lengthens is
the D input of ``hrdata_q[3]``, with +509.7 ps of setup slack at SS in release
1.1 (flow timing). The fix puts an inverter and an OAI21 and about 40 um of
wire into it, some 60 ps at SS by the kit's tables, so wire length matters
little here and the island's distance is taken for the reach alone. The new
paths from ``hwdata[2]`` (+796.7 ps at its buffer) and from the registered
response (+840 ps) have more.

Of ``t11``'s two flops, ``spare_t11_12`` lies between ``read_hi_q[8]`` (1.9 um
away) and ``read_hi_q[7]`` (2.5 um), which follow each other in the
``clk_fabric`` chain and sit on its leaf.

Scan threading
--------------

The flop joins chain 35, the top's ``clk_fabric`` chain, right after
``u_ahb_slave.read_hi_q[8]``, its 77th flop: ``SI`` takes that flop's ``QN``
net, ``read_hi_q[7]``'s ``SI`` moves to the spare's ``QN``, and ``SE`` leaves
the tie for ``net5331``, the scan-enable net of ``read_hi_q[8]``. The chain
grows from 248 to 249 flops and gains one inversion, as every ``SDFHx1`` of it
adds one. The stage writes the fixed top's chain list with the spare in place,
and the list of used spares that the spare check and the floorplan and scan
check read.

Nets and the bound on rerouted nets
-----------------------------------

The fix touches 22 nets: the 9 new nets of the gates' outputs (``set``,
``keep``, ``next_n``, ``next``, the bit's ``QN``, the two NAND outputs, the
inverted old ``D`` and the new ``D``), the 10 tapped nets (``hresp``,
``hreadyout_q/QN``, the commit, ``hwdata[2]``, the reset, the four STATUS load
terms and the old ``D``), the scan-enable net, the ``QN`` net of
``read_hi_q[8]`` and the tie net ``spare_t11_tie0``. Each loses its wires and
is routed again.

The router may move other nets to make way for them, and it may stop with
DRT-1231 on a pin that has no access point, after which the stage takes out the
wires of the nets that the message names and routes again, at most twice. The
allowance is 18 nets: 6 for two such stops at up to three nets each, and 12 for
nets moved by the router. To keep the moved nets few, the stage holds every net
with wire within 15 um of a cell of the touched nets, as special wires of
exactly its shapes, which the router does not move. A net outside that window
is only moved if the router's repair reaches further than 15 um from the fix,
and the 12 cover that. The bound is 22 + 18 = 40 nets, the ``nets_rerouted``
goal of the fixed top's sign-off configuration. It was set before the first run
of the stage. That first run held no net, and the router moved 525 nets beside
the 22 touched, which the bound would have failed, so the stage holds them
since.

Hold of the new paths
---------------------

The ``clk_fabric`` leaves of the slave arrive within 1.4 ps of one another at
FF in release 1.1 (early arrivals 53.8 to 54.8 ps), and the worst pair, an
early launch against a late capture, differs by 9.3 ps. With the 8 ps hold
uncertainty of the specification, a path into the spare flop needs about
20 ps, the flop's own hold time at FF included. The shortest new path, from the
registered response, has the flop's clock-to-output (about 34 ps at FF), an
inverter, the MAJ, the NOR2 and the NOR3, about 80 ps, and the path from the
flop back to itself has the same gates with no skew. ``hwdata[2]`` arrives at
the tree's mean arrival at the earliest, by the port budget, and passes its
input buffer, the AOI21 and two NOR gates, over 60 ps. The ``SI`` link from
``read_hi_q[8]`` is a flop-to-flop path on one leaf, and ``SDFHx1`` needs -3 to
-6 ps of hold on ``SI`` at FF. Into ``hrdata_q[3]`` the fix only adds delay to
the old path. No new path needs a hold buffer, which the fix could not add.

Budgets
=======

Timing
------

Setup is checked at SS, 0.63 V, 100 C with 5% OCV, and 10% on the SRAM, whose
model is typical only, so every SRAM path figure is an estimate. Hold is
checked at SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - figure
   * - ``clk_core``
     - 1,111.1 ps, setup uncertainty 3% = 33.3 ps, so 1,077.8 ps per stage
   * - ``clk_fabric``
     - 2,222.2 ps, setup uncertainty 66.7 ps
   * - shift
     - 10 ns, setup uncertainty 300 ps
   * - hold uncertainty
     - 8 ps at SS and FF
   * - payload in and ``payload_ready`` out
     - 500 ps outside, so 577.8 ps inside
   * - FEC out and ``fec_ready`` in
     - 555 ps outside, so 522.8 ps inside
   * - AHB in and out
     - 1,100 ps outside, so 1,055.5 ps inside, against ``clk_fabric``
   * - partition ports, first budget
     - 65% outside (722.2 ps), 35% inside (388.9 ps), every port registered
       at the edge
   * - crossings and asynchronous reset paths
     - maximum delay 1.111 ns, no hold check
   * - stage B (SRAM)
     - about 525 ps (estimate, typical SRAM 218 ps plus 10%)
   * - stage C
     - about 410 ps
   * - stage D
     - about 760 ps of 1,077.8 ps

For the pins of the top the inside figure is the period less the outside
delay and the setup uncertainty. The partition split shares the whole period,
and the partition's paths carry the uncertainty inside their 388.9 ps. The
partition budget is one set for all eight contexts, with no
override per instance. Flat timing with extracted parasitics across both
levels then gives each port's slack in each context, and the set is revised
once from it. The first set, the flat slacks and the revised set are recorded
in the partition port budgets (commit 52c766e). Every spine port kept its
722 ps, and only the scan ports moved, to 725 ps in and 755 ps out. The
1200 grade's figures are in section "Speed grade 1200", and its port budget in
the partition port budgets (section "Speed grade 1200").

Area
----

We planned a partition at about 26,000 cells and 8 SRAMs and the top at about
14,000 cells in the spine, about 222,000 cells and 64 SRAMs in all. The first
synthesis corrected these sizes. A partition synthesizes to 19,550 cells, 5,665
of them flops, about 25% under the plan, with ``LANES`` = 8 kept and nothing
padded or cut. The top synthesizes to about 12,150 cells with the partitions
as black boxes (12,146 before the dispatcher change of commit 28a3dfc and
11,954 after it, both counting each partition as one cell). So the
design has about 168,000 cells and 64 SRAMs at synthesis. After placement, the
trees and repair a partition holds 21,323 cells, 170,584 in the eight, and the
routed top 17,217, so the design has 187,801 cells and 64 SRAMs as placed and
routed, against the 222,000 planned (layout of commit 0511821). With the spare
islands of release 1.1 a partition holds 21,490 cells and the top 17,678, so the
design has 189,598 cells as placed and routed, 1,923 of them spares (layout of
commit 5347e03). The difference
is the plan's estimate of the partition, since ``LANES`` already stands at the
top of its range. The floorplan is derived from these figures, and the outline
of each level is fixed at RTL freeze (see below).

At most 28% of the cells may be SLVT, and LVT is the base library. The routed
partition has 56 SLVT cells of 21,323 (0.3%) and the routed top 254 of 17,217
(1.5%), on the layout of commit 0511821.

Power
-----

We assumed 2.5 mW per SRAM at full load, 20 mW per partition and 160 mW for
the 64 SRAMs. Sign-off of the routed partition measures 23.2 mW on the
sustained workload at TT, of which the SRAMs take 20.5 mW, 2.56 mW each and
the assumption, and the logic about 2.8 mW (sign-off of the partition of
release 1.7, ``runs/signoff.csv``). Up to release 1.6 the partition's limits
added 2.5 mW per SRAM on top of the bank's own Liberty power, so its sign-off
gave 43.1 mW, of which 40.5 mW for the SRAMs, each bank counted twice; the
records of those releases keep their figures. The SRAM figure comes from its
typical-only view and is an estimate. The activity is that of ``u_partition_7`` in the
workload run, without cell delays, so glitch power is left out. The 1200
grade assumes 3.33 mW per SRAM (section "Speed grade 1200").

RTL freeze
==========

The RTL of both levels is frozen at commit 28a3dfc, the last commit that
changed ``rtl/``. Every sign-off run recorded in ``runs/`` is on that RTL.

The outline of each level is fixed at the freeze, from the utilization target
and the synthesized area, as derived in the floorplan above:

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - level
     - outline
     - derived from
   * - partition
     - die 103.842 x 120.42 um, core 101.682 x 118.26 um
     - 19,550 synthesized cells (3,404 um\ :sup:`2` with scan flops), taps
       and 8 SRAMs at 53%, over a core height set by the two SRAM columns,
       with a margin of 1.08 um
   * - top
     - die 243.81 x 520.02 um
     - two partition dies and a 36.126 um spine across, four partition dies,
       three 2.652 um channels and strips of 15.168 um (south) and 15.216 um
       (north) down

The partition floorplan sizes its core from the netlist unless ``CORE_WIDTH``
is set, and the Makefile sets it to 101.682 um (commit f40e2b9), so the
partition keeps this outline whatever the netlist does. The top takes its
outline from the partition's abstract.

After the freeze, an RTL change needs a reason from a report, a review or a
failing test, and its commit message must give that reason. A change that
alters the architecture is reviewed again as in the design review.

Figures from the implementation
===============================

Each figure names the run it comes from, by commit and by the run record or
report. Figures on paths or power that involve the SRAM rest on its
typical-only view and are estimates. The partition figures come from its
sign-off at commit 6c7b1bc under the first budget set, whose record is
runs/ess_partition-signoff.txt as of commit 43a10ee. After the budget
revision the partition was built and signed off again at commit 59c6fc5, with
+175.6 ps of setup and +6.6 ps of hold slack and 43.1 mW
(runs/ess_partition-signoff.txt as of commit e22736e). Both levels were built
again on the layout of commit 0511821, with the partition's clock tree built to
the clock-path limit and its timing models on extracted wires, and signed off
with ``--record`` (runs/signoff.csv as of commit 599d698). Rows that name that
layout give its figures. The spare layout of release 1.1 (commit 5347e03) and its
figures against these are in runs/spares-1.1.rst, and the metal fix of release 1.2
and its figures in runs/fix-1.2.rst. The figures of the 1200 grade are in
section "Speed grade 1200".

.. list-table::
   :header-rows: 1
   :widths: 28 18 24 30

   * - figure
     - plan
     - measured
     - source
   * - cells per partition, synthesis
     - about 26,000
     - 19,550
     - the synthesis that sign-off checked at commit 6c7b1bc (runs/signoff.csv, ``synth_cells``)
   * - flops per partition
     - about 5,400
     - 5,665
     - the same synthesis, its register report
   * - cells per partition, placed and routed
     - none
     - 21,323
     - ``make partition-final``, layout of commit 0511821
   * - cells at the top, synthesis
     - about 14,000
     - about 12,150 (11,954 at commit 28a3dfc)
     - synthesis reports of the top, partitions as black boxes
   * - cells at the top, placed and routed
     - none
     - 17,217
     - ``make top-final``, layout of commit 0511821
   * - partition utilization
     - 53%
     - 54.4% (53.0% at the floorplan)
     - runs/partition-route.rst
   * - partition setup WNS at SS
     - 0 ps or more
     - +180.8 ps
     - sign-off of the layout of commit 0511821
   * - partition hold WNS, worst of SS, TT and FF
     - 0 ps or more
     - +8.3 ps
     - the same sign-off
   * - top setup WNS at SS
     - 0 ps or more
     - +176.0 ps by sign-off's extraction (+187.8 ps in the flow). Flat: at least 202 ps at the partition ports and 171 ps at the top's pins
     - sign-off of the layout of commit 0511821 (SIGNOFF PASS), and ``make flat-timing`` on it
   * - top hold WNS at SS and FF
     - 0 ps or more
     - +4.9 ps. Flat: 11 ps at the partition ports, 4 ps at the payload pins
     - the same sign-off and flat run
   * - partition scan chains
     - 1,500 flops at most
     - 1,416, 1,416, 1,416 and 1,417
     - the clock tree stage's chain list, scan shift simulation at commit cbc0da5
   * - top scan chains
     - 1,500 flops at most
     - 1,437, 1,438 and 1,438 (``clk_core``), 248 (``clk_fabric``)
     - ``make check-floorplan-top`` on the top placed at commit 6c7b1bc
   * - power per partition, sustained workload at TT
     - 20 mW of SRAM plus logic
     - 43.2 mW (estimate, the SRAMs' view is typical only)
     - sign-off of the layout of commit 0511821
   * - power of the whole design, sustained workload
     - 160 mW of SRAM plus logic
     - 354.3 mW, the eight partitions at their own sign-off's power included (estimate, the SRAMs' view is typical only)
     - sign-off of the layout of commit 0511821
   * - static IR drop, partition
     - 1.5%
     - 0.60% (4.2 mV, VSS), 0.55% on VDD
     - sign-off of the layout of commit 0511821
   * - static IR drop, top
     - 1.5%
     - 0.99% (6.9 mV) at the partitions' supply entries, their own straps included. The first run read 2.38% and 2.64% before the grid change of commit 49e7122
     - sign-off of the layout of commit 0511821, and runs/top-route.rst

Speed grade 1200
================

Release 1.4 adds a grade of the same block with ``clk_core`` at 1.2 GHz
(0.833 ns), for a faster carrier or for fewer shapers per carrier. It is the
design of release 1.3 at a shorter period. The RTL, the function and every cycle
count are unchanged, and so are the outlines (``ess_partition`` 103.842 x
120.42 um, ``ess_top`` 243.81 x 520.02 um) and the pins of the release 1.2
abstracts, so a chip built around those abstracts takes either grade. The RTL
of release 1.3 meets the grade as it is, and the 900 MHz layouts stay those of
release 1.3.

Both grades come from one RTL and one set of scripts. The grade is a make
variable, ``GRADE=900`` (the default) or ``GRADE=1200``. Its settings file
(``constraints/grade_900.sdc`` or ``constraints/grade_1200.sdc``) is read before
the constraints of both levels and sets the core period, its setup
uncertainty, the outside budgets of the top's pins and the partition port
budget of each port class. The 1200 grade builds in ``build/1200``. Its sign-off
configurations are ``signoff/ess_partition_1200.toml`` and
``signoff/ess_top_1200.toml``, with the design files
``designs/ess_partition_1200.json`` and ``design_1200.json``. An RTL change made
for one grade is taken by both, and both are then built and signed off again.

Figures of the two grades
-------------------------

The figures are the specification's. Every other figure of this plan is that
of the 900 MHz grade unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - item
     - 900 MHz grade
     - 1200 grade
   * - ``clk_core``
     - 1.111 ns, setup uncertainty 33.3 ps
     - 0.833 ns, setup uncertainty 25 ps (3%)
   * - hold uncertainty
     - 8 ps at SS and FF
     - 8 ps at SS and FF
   * - ``clk_fabric`` and the AHB pins
     - 2.222 ns, 1,100 ps outside
     - the same
   * - payload in and ``payload_ready`` out
     - 500 ps outside
     - 375 ps outside (45%)
   * - FEC pins and the ``clk_core`` scan pins (``scan_in[34:0]``,
       ``scan_out[34:0]``), functional mode
     - 555 ps outside
     - 417 ps outside (50%)
   * - ``scan_in[35]`` and ``scan_out[35]`` on ``clk_fabric``, functional mode
     - 555 ps outside
     - 555 ps outside
   * - shift mode
     - 10 ns, 3 ns outside at the top's pins
     - the same
   * - partition ports, functional mode
     - 722 ps outside, 725 and 755 ps at the scan ports
     - 541 to 625 ps outside by port class (partition port budgets, section
       "Speed grade 1200")
   * - crossings and asynchronous resets
     - maximum delay 1.111 ns
     - maximum delay 0.833 ns
   * - SRAM power at full load
     - 2.5 mW each
     - 3.33 mW each
   * - static IR drop
     - 1.5% per level, 3% per rail
     - the same
   * - cells
     - at most 52,000 a partition and 28,000 the top
     - the same
   * - SLVT
     - at most 28% of cells
     - the same
   * - payload taken, 96 bits per cycle
     - 86.4 Gb/s
     - 115.2 Gb/s
   * - amplitudes given, 64 per cycle
     - 57.6 per ns
     - 76.8 per ns at least
   * - latency, 140 cycles
     - 155.6 ns
     - 116.7 ns

What stays, counted in ``clk_core`` cycles:

* the 4-cycle recursion and 128 cycles per block,
* the result register loaded in slot 3 of frame *S* + 32, and at most 5 cycles
  from it to the ``fec_*`` pins,
* 140 cycles from a completed pair to its beat, at every start phase, after a
  restart, a hold and each reset,
* the start edges of the interface specification (section "Stream start"),
  the credit round trip and the collector's hold.

The testbench of release 1.3 is used unchanged. Each of the 12 bench runs of
the grade's design files gives ``+period_ns=0.833 +fabric_ns=2.222``, so that
the fabric clock runs at 450 MHz, 2.667 core periods, as in the chip. Sign-off's
bench check holds every run to the configured clock periods, and without
``+fabric_ns`` the testbench would set the fabric clock to about twice the core
period. With ``+fabric_ns`` given, the testbench reaches each start phase by
steering the CTRL write. Its runs with the fabric locked at twice the core
period stay with the 900 MHz grade, on the same RTL (design review, R47).

Timing at placement
-------------------

We judged the grade at placement first. The baseline is the release 1.3 RTL and
flow at 0.833 ns through placement, with scan flops, clock gates, OCV and
uncertainty, under the grade's constraints with the first budget set. ``make
path-classes GRADE=1200 PATH_STAGE=7_place`` groups the 50 worst setup
endpoints of each level at SS by path class (``scripts/path_classes.py``).
From release 1.3's sign-off slack at 1.111 ns, less the shorter period and
uncertainty, we had expected about -95 ps in the partition and -120 ps in the
top.

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 44

   * - ``ess_partition`` class
     - paths
     - worst (ps)
     - worst path
   * - recursion stage D (compare, subtract, select)
     - 44
     - +90.7
     - ``g_lane[2]``, ``stage_d_thresholds[32]`` to
       ``stage_a_difference[15]``
   * - scan ports
     - 5
     - +93.7
     - ``u_block_assembly.result_data[36]`` to ``scan_out[0]``
   * - block assembly
     - 1
     - +117.0
     - ``u_block_assembly.result_data[0]`` to ``result_data[0]``

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 44

   * - ``ess_top`` class
     - paths
     - worst (ps)
     - worst path
   * - scan enable into the partitions
     - 8
     - -106.7
     - ``scan_en`` to ``u_partition_1/scan_en``
   * - core reset to the pin gates
     - 2
     - -24.4
     - ``rst_core_n`` to ``payload_ready``
   * - scan ports
     - 8
     - +4.9
     - ``scan_in[20]`` to ``u_partition_5/scan_in[0]``
   * - dispatcher
     - 2
     - +11.7
     - ``index_east_q`` to ``east_low_at_least_q``
   * - resets
     - 2
     - +21.1
     - core reset synchronizer to ``payload_ready``
   * - FEC buffer to the collector's hold
     - 1
     - +57.4
     - ``u_fec_buffer.skid_valid_q`` to ``u_collector.hold_q``
   * - collector to the FEC buffer
     - 26
     - +63.2
     - ``u_collector.row_q[0]`` to ``u_fec_buffer.out_data_q[119]``
   * - other
     - 1
     - +69.1
     - ``u_fec_buffer.skid_valid_q`` to ``u_dispatcher.allowed_q``

At 900 MHz the same stage gives +153.2 ps in the partition and +157.0 ps in
the top. So the partition came out 186 ps better than expected and the top
close to the estimate.

Causes and fixes by path class
------------------------------

Recursion stage D. At 1,111 ps synthesis met the clock by 1 ps by its own
estimate, and it built each of stage D's three 17-bit compare-subtracts as a
ripple chain of 16 majority cells, about 590 ps of the 900 ps path. At 833 ps it
builds them as fast adders, for 1% more cells (19,928 against 19,558 in the
synthesis reports) and 0.5% more area. Release 1.3's slack in stage D was what
synthesis left after trading speed for area, not a property of the logic, so no
logic moves between stage C and stage D. In the grade's layout stages the
other recursion classes keep at least +150 ps (stage C +165 to +220 ps, the
index update +150 to +196 ps) and the SRAM enables +81 to +126 ps.

Scan ports. The partition's scan ports meet with the partition alone, and at
the top the paths from the scan pins into the partitions start at +4.9 ps. Both
sides follow from the grade's port budget, which is derived per port class
from release 1.3's flat timing and revised once at the grade (partition port
budgets, section "Speed grade 1200"). The scan ports are the only class that
the revision moved.

Scan enable into the partitions. ``scan_en`` is timed from the south edge to
every partition pin as two core cycles from an edge at the registers, 1,666 ps
at the grade against 2,222 ps at 900 MHz (integration notes, section "Scan
enable between shift and capture"). At placement this long net is not yet
buffered for that, and the top flow's repair after the clock tree takes these
paths positive.

Core reset to the pin gates. The crossing bound from ``rst_core_n`` to
``payload_ready`` and ``fec_valid`` is one core period, 833 ps, and holds the
output delays of 375 and 417 ps inside it, so the gates beside the pins and the
reset net have 458 and 416 ps where they had 611 and 556 ps at 900 MHz. The
repair sizes the reset net and the gates to fit. This class stays the top's
tightest, and the signed-off top keeps +15.6 ps from ``rst_core_n`` to
``payload_ready``.

Dispatcher, resets and the FEC buffer. The dispatcher's compare of the index
with TOTAL, the core reset synchronizer to the pin gates, the collector's row
select into the 128-bit output register and the FEC buffer's stall into the
hold all keep +11.7 ps or more at placement, and only the flow's own repair
works on them.

The top flow's repair after the clock tree and at global route takes every
class positive. The first build reads -16.6 ps after the clock tree, +25.5 ps
at global route and +32.0 ps routed in the flow, and +46.8 ps in sign-off
(run record "Speed grade 1200"). So the first attempt, the release 1.3 flow
unchanged under the grade's constraints, met at both levels. No logic was
moved between stages, no spine or gearbox logic was split across registers and
the SRAM read path was not changed.

Vt plan
-------

LVT is the base library at the grade as at 900 MHz, and SLVT goes only where
the flow's repair picks it, within the cap of 28%. No cell is forced to SLVT by
hand. In the first build SLVT is 1.0% of the partition's cells and 7.5% of the
top's. The signed-off partition holds 222 SLVT cells of 22,240 (1.0%) and the
top 1,147 of 17,856 (6.4%), counted with the spares on the routed DEF that
sign-off reads (``make check-vt-signoff``). The flow's stage report counts the
cells without the spares (22,024 and 17,661).

Hold at the top
---------------

Paths out of the partitions read hold about 6 ps worse in sign-off than in the
top flow at the grade. In the first build ``result_data[2]`` of partition 4
into ``g_station[2]`` read +0.5 ps in sign-off and +6.8 ps in the flow with
sign-off's uncertainty. At the 1200 grade the spine registers that capture
partition outputs therefore get the same 6 ps hold margin that paths into the
partitions already have (``partition_output_hold_margin`` in
``flow/top/setup.tcl``), which took the top's hold in sign-off to +7.6 ps in the
second build and +6.1 ps in the signed-off one. The 900 MHz grade keeps the
flow of release 1.3. The margin was found on one path and the flow and sign-off
were not compared path by path.

Builds and sign-off
-------------------

The grade took four builds, all from the RTL of release 1.3 (run record "Speed
grade 1200"). Setup is sign-off's at SS and hold the worst of the three
corners, in ps.

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - build
     - change
     - partition setup / hold
     - top setup / hold
   * - 1
     - release 1.3 flow, first budget set
     - +40.5 / +9.6
     - +46.8 / +0.5
   * - 2
     - scan port budgets revised, hold margin on partition outputs
     - +43.9 / +8.6
     - +64.9 / +7.6
   * - 3
     - partition pins placed from the release 1.2 abstract
     - +31.5 / +8.7
     - not signed off
   * - 4
     - clock-tree pin over the slew limit buffered at global route
     - +31.5 / +8.7, as build 3
     - +15.6 / +6.1

Two changes came after the first build besides the budget revision and the hold
margin. ``make pins-compare`` found 261 of the partition's 270 pins away from
the release 1.2 abstract, because the pin placer follows the netlist and the
grade's netlist differs. The grade's partition pins are therefore placed from
that abstract, as the top's have been since release 1.3, and both abstracts of
the grade now equal release 1.2's. In build 3 one clock net of the top came out
of global routing with 145 um of wire for 106 um of distance, and
``clkbuf_4_0__f_clk_core/A`` read 62.6 ps after routing, over the 60 ps
limit. The top's global route stage now buffers any tree pin over the limit
halfway along its routed wire, and in build 4 that pin was the only one.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 900 MHz grade (release 1.3)
     - 1200 grade (build 4)
   * - partition setup / hold
     - +174.6 / +8.6 ps
     - +31.5 / +8.7 ps
   * - partition power at the workload, TT
     - 43.2 mW
     - 57.0 mW
   * - partition static IR drop (share 1.5%)
     - 0.60%
     - 0.79%
   * - partition cells as placed and routed
     - 21,490, spares included
     - 22,240, spares included, 222 SLVT (1.0%)
   * - top setup / hold
     - +148.2 / +3.3 ps (FF)
     - +15.6 / +6.1 ps
   * - top power at the workload, TT
     - 355.1 mW
     - 467.9 mW, the eight partitions included
   * - top static IR drop (share 1.5%)
     - 0.99%
     - 1.31%, 2.10% with the partition's (3% per rail)
   * - top cells as placed and routed
     - 17,445, spares included
     - 17,856, spares included, 1,147 SLVT (6.4%)
   * - throughput, workload
     - 57.6 amplitudes per ns
     - 76.831 amplitudes per ns
   * - latency
     - 140 cycles, 155.6 ns
     - 140 cycles, 116.7 ns
   * - least flat setup / hold at the partition ports
     - +198 / +7 ps
     - +76 / +16 ps

The 900 MHz figures are release 1.3's sign-off (run record "Release 1.3") and
flat run. The 1200 figures are the sign-off of build 4 with ``--record`` and
``make flat-timing GRADE=1200`` on it. Power and IR drop rest on the SRAM's
typical-only view and are estimates. Both levels of the 900 MHz grade, rebuilt
with the scripts of build 4, equal release 1.3's layouts byte for byte, so
release 1.3's sign-off stands for them.

Square outline
==============

Release 1.5 adds the 900 MHz design in an outline that is about as wide as
tall, for a chip whose shaper slot is square. The RTL, the testbench, the
clocks and modes, the port names, every cycle count and every limit of the
900 MHz grade stay as they are, except the area targets of the outlines, which
are the derivative's own (``signoff/ess_partition_square.limits.toml`` and
``signoff/ess_top_square.limits.toml``). The tall outline stays the product's
first, and the requirement of a top about twice as tall as wide holds for it
alone. Both levels are floorplanned again, so both have new abstracts with new
pins. The tall layouts at both grades are those of release 1.4.

The outline is a make variable, ``OUTLINE=tall`` (the default) or
``OUTLINE=square``. The square outline builds at ``GRADE=900`` only, in
``build/square``, and make stops with a message when it is asked for at the
1200 grade. One settings file per outline (``constraints/outline_tall.sdc`` and
``constraints/outline_square.sdc``) gives both levels' floorplan figures, spare
islands and spine unit boxes. The floorplan, spare and check scripts derive
every position from it and find the banks, pins and partitions by query, so
no flow or constraint file is copied for the outline. The square's file also
holds the outline's own partition budget set and the top's hold margin on
partition outputs. Its sign-off configurations are ``ess_partition_square`` and
``ess_top_square``.

Outlines
--------

The partition holds the same cells and SRAMs as in the tall outline, at the
same 53% utilization. Cells with their scan twins (3,404.2 um\ :sup:`2`), taps
(83.1 um\ :sup:`2`, ten to a row in 285 rows) and SRAMs (2,889.2
um\ :sup:`2`) come to 6,376.5 um\ :sup:`2`, so the core needs 12,031
um\ :sup:`2`. The taps grow a little because the longer rows need more of them.

The core's height comes from the top. The top is two partition dies and the
spine across, and four partition dies, three channels and the two strips
down. With a core of height *h* and the rim of 1.08 um, and the spine, channels
and strips as built (36.288, 2.682, 15.126 and 15.168 um), the top is
2 × 12,031 / *h* + 40.6 um wide and 4\ *h* + 47.0 um tall. The two are equal at
*h* = 76.8 um, which we round up to 285 rows (76.95 um). The width follows from
the area, 12,031 / 76.95 = 156.35 um, rounded up to the site grid, 156.384 um.
The settings file freezes both figures, so the outline no longer follows the
netlist. The floorplan stage prints them (``floorplan: cells 3404.2 um2, taps
83.1 um2, SRAMs 2889.2 um2; core 156.38 x 76.95 um (53.0%)``).

The top is built from the partition's die as the tall top is. The east column
starts on the 0.432 um grid, which takes the 36 um spine to 36.288 um, every row
starts on the 0.192 um grid, which takes the 2.6 um channels to 2.682 um, and
the die height is rounded up to whole rows. The floorplan stage prints
``floorplan: die 353.376 x 354.780 um, spine 36.288 um, channels 2.682 2.682
2.682 um, strips 15.126 (north) and 15.168 (south) um``.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - tall outline
     - square outline
     - square limit
   * - partition core
     - 101.682 x 118.26 um, 12,025 um\ :sup:`2`
     - 156.384 x 76.95 um, 12,034 um\ :sup:`2`
     - 12,150 um\ :sup:`2`
   * - partition die, ports on
     - 103.842 x 120.42 um, 12,505 um\ :sup:`2`, the 120 um edge
     - 158.544 x 79.11 um, 12,542 um\ :sup:`2`, the 79 um edge
     - 12,600 um\ :sup:`2`
   * - rows, taps to a row
     - 438, 6
     - 285, 10
     -
   * - utilization at the floorplan
     - 53.0%
     - 53.0%
     -
   * - top die
     - 243.81 x 520.02 um, 126,786 um\ :sup:`2`
     - 353.376 x 354.78 um, 125,371 um\ :sup:`2`
     - 126,787 um\ :sup:`2`
   * - height over width
     - 2.13
     - 1.004
     - 0.9 to 1.1
   * - spine, width and length of the partition stack
     - 36.126 um, 489.6 um
     - 36.288 um, 324.5 um
     -
   * - channels
     - 2.652 um
     - 2.682 um
     - 12 um
   * - strips, north and south
     - 15.216 and 15.168 um
     - 15.126 and 15.168 um
     -

Bank rows
---------

A core 77 um tall holds at most three banks of 21.6 um one above the other,
so the two columns of four cannot stay. Every lane reads all eight banks in
turn, so the lanes and the crossbar must sit where every bank's pins are near.
Four columns of two banks, facing in pairs across two channels, would give
each channel half the lanes, and a lane in the west channel would reach the
east pair's pins only across 95 to 131 um, against about 88 um from the middle
of the tall channel (design review, R55). The banks therefore stand in two rows
of four along the north and south core edges, and the lanes, the crossbars and
block assembly take the band between the rows and the core east of them.

The north row holds banks 0 to 3 from west to east and the south row banks 7
to 4, so a context's reads go round the band and bank 7 stands below bank 0.
In each row the banks face each other in pairs across a pin gap of 8.64 um and
stand back to back between the pairs. The SRAM's pins are on its left edge, on
M4, so the west bank of a pair is mirrored (MY) to turn them east. The read data
pins (``rd_out``) are the lowest 9 um of the 21.6 um pin edge. The first plan
mirrored the north row about the x axis (MX), which would have put its read
pins at the core's north edge, away from the lanes. We flip the south row upside
down instead, so that the read pins of both rows are at the band: the north row
is MY, R0, MY, R0 and the south row R180, MX, R180, MX. A flipped bank has its
pins half an M4 pitch off its origin's grid, so its origin stands 0.024 um off
the 0.048 um pitch, which puts the pins on M4 tracks.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - bank
     - x (um)
     - y (um)
     - orientation
   * - 0 and 7
     - 12.204
     - 56.400 and 1.080
     - MY and R180
   * - 1 and 6
     - 37.584
     - 56.400 and 1.080
     - R0 and MX
   * - 2 and 5
     - 56.430
     - 56.400 and 1.080
     - MY and R180
   * - 3 and 4
     - 81.810
     - 56.400 and 1.080
     - R0 and MX

West of the rows lie the port strip (10 um) and the SRAM halo. The pin gaps are
8.66 um between the macros once the banks are on the site grid, banks 1 and 2
(and 6 and 5) stand back to back 2.126 um apart with no rows between their
halos, and the band is 33.72 um tall. East of the rows, from x = 98.53 um, the
core is free for 58.9 um at its full height.

The strips of 2.16 um beside each pin edge are kept at half density through
placement and routing, as in the tall partition. In the square partition the
final stage removes them before fill (``partition_fill_pin_strips`` in the
outline's settings). The two strips of a pin gap cut its short rows into
pieces, and the piece between them, which has no tap of its own, was left
unfilled, so that sign-off's LVS check found 70 n-wells with no tap. The tall
partition's strips lie in rows that run on to the channel's taps, and they stay
as released.

We judged the rows at placement at SS, with ``make path-classes`` and ``make
partition-read-wires`` on the placed partitions of the recorded square layouts
(commit d94f0a4) and of release 1.4 (``runs/square-baseline.txt``). The read
path stays far from the worst class, and its wires are shorter than in the tall
partition:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - at placement, SS
     - tall outline
     - square outline
   * - worst setup slack and its class
     - +153.2 ps, recursion stage D
     - +215.5 ps, recursion stage D
   * - read path class (stage B, SRAM to lane word register)
     - +646.3 ps
     - +650.1 ps
   * - longest read net, bank pin to its farthest load
     - 112.9 um
     - 84.5 um
   * - farthest load of a read pin, mean of 512
     - 60.9 um
     - 43.5 um
   * - longest read path wire, bank pin to lane word register
     - 127.5 um (bank 7)
     - 111.9 um (bank 0)

In the square partition the west banks (0, 1, 6 and 7) reach 94 to 112 um to
their farthest lane word register and the east banks 66 to 85 um, because the
placer puts most of each lane's registers east of the middle of the rows
(median x = 73 to 117 um). In the routed partition the read class still keeps
+640.9 ps. Global routing of the placed partition
(``flow/partition/congestion.tcl`` on the recorded placement) ends with no
overflow, at 22.2% of M4 and 21.1% of M6.

Pins
----

The partition's 270 signal pins are on its 79.11 um west edge, 137 on M4 and 133
on M6, placed by the pin placer by wire length with each bus in one piece and
2 um kept clear at the corners. They spread from 2.0 to 74.6 um, a pin about
every 0.27 um, where the tall edge has one every 0.43 um. ``clk_core`` is on M6
at the middle of the edge (39.57 um). No chip is built around an earlier square
abstract, so these pins are the placer's and ``make pins-compare`` has no
reference for them.

The result, table and scan port registers stand in the port strip, as in the
tall partition, and so do the dispatch FIFO and its 48 ``dispatch_index`` port
registers. Left to itself, the placer put the FIFO and the registers beside the
lanes east of bank 4 (x = 100 to 122 um), about 100 um from their pins at the
south end of the edge, and the input path into ``dispatch_index_q`` became the
partition's worst path at sign-off (+157.5 ps). Global placement therefore
holds both units in the strip (``partition_strip_units`` in the outline's
settings). On the recorded layout their flops stand at x = 1.9 to 10.3 um, the
partition alone keeps 170 ps at the dispatch ports under the first budget, and
sign-off's worst setup path is the input into ``table_write_data_q[40]``
(+168.4 ps).

The top's pins are placed by the pin placer near their cells, since no earlier
abstract exists for this outline (the tall top takes release 1.2's). As in the
tall top, the north edge carries the ``payload_*``, AHB, clock and reset pins
and scan bits 15:0, 32 and 35 (263 pins), and the south edge the ``fec_*``
pins, ``scan_en``, ``test_mode`` and the other scan bits (168 pins), on M5 and
M7. ``clk_core`` and ``clk_fabric`` enter on the spine's centre line. All pins
lie over the spine, from x = 157.3 to 195.9 um, but ``hburst`` and ``hprot``,
which the design never reads and which the placer puts at the north-east
corner. The outputs of the top's own chains (``scan_out[35:32]``) are tied low
in the RTL until the chains are stitched after placement, so the placer has no
cell to place them by. In the first square top it put them in the die's
corners, about 175 um from their chains, so the pin stage now keeps them to
the spine's span of their edge. On the recorded top they stand at x = 159.5 to
191.5 um.

Grid, channels and spine
------------------------

Both grids are built as in the tall outline, but the partition's straps are
twice as dense. In the partition the M6 pairs, which are its supply pins, run
along the rows every 2.7 um (``partition_m6_pitch``), 29 pairs over the 79 um
height, where the tall partition has 22 pairs every 5.4 um. Over a bank they
leave 242 of its 338 M6 tracks. At the tall pitch the square partition had 15
pairs, each 156 um long against 102 um in the tall partition. Sign-off's static
IR check draws each partition's current from the middle of every M6 strap, and
on the first square top that routed it read 1.56% against the top's share of
1.5%, at the middles of partitions 0 and 1. At half the pitch the recorded
sign-off reads 0.38% on the top grid and 0.43% inside the partition.

The top's M9 pairs run every 2.70 um. Its M8 pairs over the partitions sit in
every other gap between the partitions' M6 pairs, so that no M8 stripe hides an
M6 strap of the other net from the M9 stacks. At the square's pitch that gap is
2.80 um (5.50 um in the tall outline), so the pairs are 0.48 um wide and 0.24 um
apart (``top_m8_width`` and ``top_m8_spacing``, 1.6 and 1.0 um in the tall
top). Pairs of 0.6 um at 0.4 um broke the 0.5 um spacing that the kit asks
beside wide metal (120 router violations), and 0.55 um at 0.5 um left the
partitions' VSS straps without a via stack. The grid stage now checks that the
free run between two straps holds an M8 pair before it builds one. The via
stacks through M7 reach the partitions' supply pins as before.

The channels are plain, since no top logic sits in them, and 2.682 um wide. The
spine keeps the tall outline's width of about 36 um. Its busiest cut has the
same tracks as the tall spine's and carries 13% more nets, and the top routes
(see "Nets against tracks" below).

Clock trees
-----------

The partition's ``clk_core`` enters at the middle of the short west edge, and
the tree reaches registers up to about 155 um east of it. At the clock tree
stage the tree builder gives 263.3 to 275.6 ps at SS (230.0 to 237.6 ps in the
tall partition) over 8,581 um of tree wire (7,636 um). The timing models of the
routed partitions (square of commit d94f0a4, tall of release 1.1 and later)
give these insertion delays at a sharp edge (ps):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - latest and earliest register
     - SS
     - TT
     - FF
   * - square partition
     - 252.9 and 217.8
     - 189.6 and 161.7
     - 154.4 and 129.6
   * - tall partition
     - 222.0 and 194.2
     - 164.6 and 142.2
     - 133.1 and 112.2

So the wider partition adds about 31 ps at SS, which the top's tree takes from
the model, as it takes the tall partition's. The routed partition's worst tree
slew at SS is 49.6 ps. The top's ``clk_core`` enters at the north edge on the
spine's centre line. At the clock tree stage its mean arrival at the top's
registers is 420.0 ps at SS (463.2 ps in the tall top), and the partitions'
clock pins are driven 249.0 to 254.5 ps ahead of that mean (220.3 to 225.7 ps
in the tall top), which is the partitions' insertion delay at the 27 to 28 ps
slew that the top gives their clock pins. The payload and FEC port registers
sit within 3 ps of the mean. The farthest partition clock pin is about 300 um
below the clock pin instead of 445 um, and the tree has 8,153 um of wire
against 10,117 um. In the routed top the mean is 417.6 ps and the partitions'
clock pins stand 249.8 to 256.0 ps ahead of it (218.6 to 224.4 ps in the tall
top). The worst slew on its tree at SS is 44.4 ps, under the 60 ps limit
(``make clock-slew``, 0 pins over the limit in 12 sessions).

Spare islands
-------------

The islands keep the tall outline's mix and the 40 um reach of section
"Spread": two legs of 40 um from single-drive gates take 79 ps at SS, the
budget a fix has for its detour. The boxes are placed again for the new core
and spine and stand in the outline's settings file (design review, R56).

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - level
     - islands, box centres (um)
     - flops clocked from
   * - partition
     - ``w0`` and ``w1`` in the port strip at x = 6.1, y = 20.0 and 59.9;
       ``a0`` and ``a1`` in the band at the mouths of the west pin gaps,
       x = 33.3, y = 31.3 and 47.8; ``b0`` and ``b1`` at the east pin gaps,
       x = 77.5, y = 31.3 and 47.8; ``c0`` and ``c1`` at x = 115.0 and
       ``d0`` and ``d1`` at x = 145.0 east of the rows, y = 20.0 and 59.9
     - ``u_root_gate.u_gate/GCLK``
   * - top
     - ``t00`` to ``t08`` on the spine's centre line (x = 176.7), 42.12 um
       apart from y = 7.6 (``t00``, south strip) to 344.5 (``t08``, north
       strip), and ``t09`` and ``t10`` at y = 112.9 and 155.0, at the south
       end and the middle of the collector's box
     - ``clk_core``, but ``clk_fabric`` in ``t06`` and ``t07`` beside the
       table bridge and the AHB slave

Nine islands at the tall top's pitch cover the shorter spine, but in the first
square top they held 135 spares, 0.83% of its cells, short of the 1% of section
"Quantity". The square top has about as many cells as the tall top on a third
less spine, so two more islands stand between the collector's. A partition then
holds 240 spares in ten islands (30 flops) and the top 165 in eleven (22 flops,
4 of them on ``clk_fabric``), 1.11% and 0.93% of the cells as routed. On the
recorded layouts ``make spare-check OUTLINE=square`` passes 12 of 12 checks on
the partition after the tree, on the final partition and on the final top, and
finds the farthest register 34.5 um from an island in the partition
(``g_lane[2].u_lane.stage_b_result[52]``, from ``c1``) and 36.2 um in the top
(a register of station 0, from ``t06``). As in the tall top, a fix that needs a
``clk_core`` flop near station 0, the gearbox or the table bridge takes it from
``t05`` or ``t08``, up to about 80 um away, and a ``clk_fabric`` flop for the
north end of the AHB slave comes from ``t07``, about 50 um away. None of these
units has a register among the top's 50 worst endpoints at placement, so such a
fix has slack to spend on the detour.

Budget set
----------

The partition's first budget set in the square outline is the frozen set of the
900 MHz grade: 722 ps outside at every port in the functional mode, 725 ps at
``scan_in`` and 755 ps at ``scan_out``, and 3,000 ps in shift with 3,170 and
3,200 ps at the scan ports. It stands as its own variables in the outline's
settings file, which is read after the grade's settings and before the level's
constraint files, so the square's values take over from the grade's. The tall
outline's constraints never read that file, so the revision of the square's set
cannot reach the tall layouts (design review, R57). Flat timing in all eight
places of the square top revises the set once by the rule of the partition port
budgets, and the first set, the flat slacks and the revised set are recorded
there beside the tall outline's (section "Square outline").

The spine is a third shorter than in the tall top, so the dispatch and credit
wires to the outer rows are shorter too. The revision rule's floor of 722 ps
at the dispatch and credit ports stays. Flat timing of the recorded layouts
under the first set meets at every port in all eight places, with +466 ps at
the dispatch ports in the worst place (+361 ps in the tall top of release 1.3).
The spine keeps at least 44 ps (at ``scan_in``) and the partition at least
168 ps, so the rule keeps every budget and the revised set equals the first.

The top's flow gives the spine registers that capture partition outputs a hold
margin of 6 ps from the first build (``top_output_hold_margin`` in the
outline's settings), as the 1200 grade's top does, because sign-off reads those
paths about 6 ps worse than the flow (design review, R62). The tall outline at
900 MHz keeps the flow of release 1.3. The recorded square top keeps +10.5 ps of
hold at sign-off, on a scan path of the FEC buffer, and the flat run gives at
least +29 ps at the partitions' outputs.

Spine unit boxes
----------------

The top's global placement holds each spine unit's registers in a box on the
line of the data flow while the timing-driven placer puts the logic round
them. The boxes are given in steps of an eighth of the partition stack, which
is 61.2 um in the tall top and 40.56 um in the square one, about the middle of
the stack (the centre) or of a row:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - unit
     - tall outline
     - square outline
   * - collector, each partition's FIFO at its row's height and on its side
     - centre − 1 to + 0.25 steps (76.5 um)
     - centre − 1.5 to + 0.25 steps (71.0 um)
   * - station of row 2
     - row middle − 1 to 0 steps
     - row middle − 1.5 to − 0.5 steps
   * - stations of rows 0, 1 and 3
     - − 0.5 to + 0.5, 0 to + 1, − 0.5 to + 0.5 steps
     - the same
   * - dispatcher, core reset synchronizer
     - centre + 0.25 to + 1, centre to + 0.25 steps
     - the same
   * - gearbox, AHB slave
     - centre + 2 and + 3 steps to the north row's top
     - the same
   * - payload buffer, FEC buffer
     - north strip, south strip
     - the same

The collector's 2,099 registers need about the same length of spine in both
tops, since the spine has the same width. In the first build of the square top
the collector kept the tall outline's depth of one step, and its FIFOs were
squeezed into 50 um of spine. The vertical routing there reached twice the tall
top's peak (913 against 452 guide segments on M7 per 5.7 um band, 1,525 against
770 on M5). A clock branch (``clknet_9_1_0``, 34 fF) was detoured 200 um over
the partitions and gave 156 ps of slew at ``clkbuf_10_2_0/A``, and the
reference register from which the port budgets count moved 80 ps late. Hold
repair put in 2,500 buffers, and detailed routing failed with 1,301 faults. The
collector's box now reaches 1.5 steps (about 61 um) south of the centre, and
row 2's station box moves half a step south so that it stays clear of it. With
these boxes the top's registers are placed as planned (collector from y = 117
to 188 um, station 2 from 77 to 115 um) and the top routes with no router
violation.

Nets against tracks
-------------------

We counted the nets at the busiest cuts of both placed levels with
``scripts/cut_nets.py`` on the DEF of the placement stage (``7_place.def``) of
the recorded square layouts (commit d94f0a4) and of the tall layouts of release
1.4. A net crosses a cut line when its pins lie on both sides of it, a cell's
pins being taken at the cell's centre and a block's (SRAM or partition) at
their own shapes. Along the line, a net may cross anywhere within its box, so
it is bound to a piece of the line (a bank, the band, the spine) when its box
lies within that piece, and it can use every piece that its box overlaps. A
track of the layer that crosses the line counts as free when no supply stripe,
via or block obstruction comes nearer to it than the layer's spacing, within 1
um of the line on either side, or across the whole bank for the lines through
the banks. M1 and M2 are left to the cells.

Across the west banks. The line x = 20.56 um runs through the middle of banks
0 and 7. Over a bank only M6 crosses it, since the SRAM blocks M1 to M4 and M5
runs north and south. In the tall partition the same line runs through the
west column.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - piece of the line x = 20.56 um
     - nets bound to it
     - nets that reach it
     - free tracks
   * - bank 7 (south row)
     - 0
     - 28
     - M6 242 of 338
   * - band
     - 396
     - 462
     - M4 474 of 702, M6 371 of 527
   * - bank 0 (north row)
     - 21
     - 75
     - M6 242 of 338
   * - all, square partition
     - 483 nets
     -
     - 1,329 free
   * - all, tall partition (four banks and three gaps)
     - 440 nets, 58 bound to the banks
     -
     - 2,066 free, 1,160 of them M6 over the banks

Of the square's 483 nets, 11 carry port signals on from the buffers beside the
pins, and none of them reaches bank 7's height. In the first square layouts 74
did, 45 of them to the ``dispatch_index`` registers east of the rows, and 26 of
those crossed the whole south row on M6. With the dispatch FIFO and its
registers in the port strip, the 21 nets bound to the banks' heights all lie at
bank 0 and take under a tenth of the 242 free M6 tracks over it.

Out of the pin gaps. Each pin gap holds the pins of two banks, and their nets
leave it into the band on the vertical layers (M3 and M5) across the gap's
mouth, or over the banks on M5 and M6. The lines run along the band's edges
(y = 56.4 um for the north row and 22.68 um for the south row). The write data
(``wd_in``) goes to all eight banks on the same 64 nets.

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - pin gap
     - nets into the band (read, write data, address, control and clock)
     - free tracks across the gap
     - free M5 over each bank beside it
   * - banks 0 and 1
     - 199 (128, 64, 7)
     - M3 233, M5 172
     - 318 and 327
   * - banks 2 and 3
     - 185 (112, 64, 9)
     - M3 234, M5 173
     - 327 and 326
   * - banks 7 and 6
     - 203 (120, 64, 19)
     - M3 233, M5 172
     - 318 and 327
   * - banks 5 and 4
     - 195 (112, 64, 19)
     - M3 234, M5 173
     - 327 and 326

The read nets then run east over the band or over the banks. At the line
through banks 1 and 6 (x = 45.9 um) 226 read nets cross, 8 of them bound to
bank 6's height, against 242 free M6 tracks over each bank and 474 M4 and 371
M6 tracks in the band. Every read net ends west of x = 88 um, so none crosses
the line through banks 3 and 4 (x = 90.2 um). The tightest global-route cell
of the placed partition lies over the west end of bank 6, at 106% of its
capacity for detailed routing, with 0.2% of the die over capacity.

The spine. The busiest horizontal line of the square top's spine is
y = 125.2 um, in the collector's box, about 52 um south of the centre. The tall
top's busiest line also lies in its collector (y = 211.6 um).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - busiest line of the spine
     - nets that cross
     - of them within the spine
     - free tracks in the spine
   * - square top, y = 125.2 um
     - 1,532
     - 1,276
     - M3 792, M5 533, M7 408 (1,733 of 2,332)
   * - tall top, y = 211.6 um
     - 1,356
     - 1,176
     - M3 787, M5 530, M7 405 (1,722 of 2,319)

The nets that are not bound to the spine end at partition pins on its edges and
may also cross on M7 over the partitions, where 1,711 tracks are free on each
side. Only 256 of the square's crossing nets connect to a partition, and the
rest are the collector's own wiring, so the plan's estimate of about 840 nets
at the busiest cut, which counted the spine's buses alone, was low for both
tops. The square's spine is the busier by 13% on the same tracks. At the global
route stage, after the clock tree, the tightest cell of the square top lies at
the spine's east edge on that line, at 117% of its capacity for detailed
routing, with 0.1% of the die over capacity (107% and none in the tall top, in
its collector too). The top still routes with no router violation.

Builds and sign-off
-------------------

The square outline is signed off as ``ess_partition_square`` and
``ess_top_square``. Both gave SIGNOFF PASS with ``--record`` on the layouts of
commit d94f0a4, the eighth build of the outline, and the run record "Square
outline" gives each build with its cause and fix (design review, R63 to R69).
The figures stand beside the tall outline's at 900 MHz in the README and the
integration notes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - tall outline (release 1.3 layouts)
     - square outline
   * - partition setup / hold, sign-off
     - +174.6 / +8.6 ps
     - +168.4 / +6.8 ps
   * - top setup / hold, sign-off
     - +148.2 / +3.3 ps
     - +158.8 / +10.5 ps
   * - least flat setup / hold at the partition ports
     - +198 / +7 ps
     - +216 / +20 ps, both at ``scan_in``
   * - partition power at the workload, TT
     - 43.2 mW
     - 43.3 mW
   * - top power at the workload, TT
     - 355.1 mW
     - 355.0 mW
   * - static IR drop, partition and top (shares 1.5%)
     - 0.60% and 0.99%
     - 0.43% and 0.38%
   * - SLVT share of the routed layouts that sign-off reads, partition and top
       (``make check-vt-signoff`` on ``final.def``)
     - 139 of 21,490 (0.6%) and 438 of 17,445 (2.5%)
     - 74 of 21,878 (0.3%) and 787 of 17,873 (4.4%)
   * - throughput and latency, workload
     - 57.6 amplitudes per ns, 140 cycles
     - 57.606 amplitudes per ns, 140 cycles; the twelve bench runs also pass
       on the square's synthesized and routed netlists

Power and IR drop rest on the SRAM's typical-only view and are estimates.
