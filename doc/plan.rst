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
blocks, 64 amplitudes (57.6 G amplitudes/s).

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
     - output register and skid buffer, ``fec_ready`` registered beside the
       pins
   * - AHB-Lite slave
     - north end of the spine
     - registers, table load and read-back, crossings to ``clk_core``

The gearbox takes a payload word whenever it has room and emits a pair
whenever it holds 96 bits, so between words it keeps a leftover of 0, 32 or 64
bits. Pair *m* goes to row *m* mod 4, the first index to the west partition 2\ *r*
and the second to the east partition 2\ *r* + 1, in the same cycle and only
when both have a credit and the hold is low. Each partition has four credits,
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
high, and the sustained workload measures it for every block.

Hold
----

When the FEC encoder stalls, the blocks in flight must stop where they are. A
hold register in the collector is set when any collector FIFO holds 2 or more
blocks and cleared when all hold 1 or fewer, whatever ``fec_ready`` does. It is
also held low while the pair at the head of the rotation is missing, since a
hold then would freeze the row that the collector waits for. The hold goes to
all eight partitions as ``result_hold`` and stops the dispatcher.

Each partition registers ``result_hold`` on the ungated clock and uses it as
the enable of its root clock gate, so all its other registers and its SRAMs
freeze and the partitions stay in step. A pulse output of a frozen partition
keeps its value, so the top counts it only in cycles in which that partition's
clock ran, from its own delayed copy of the hold. Between the hold register and
the last result that can still arrive are two cycles of freeze and two spine
stations. The cycle model of this loop, with FIFO depth 4, set at 2 and cleared
at 1, never holds more than 3 blocks in a FIFO and never deadlocks under
random, one-in-seven and every-other-cycle ``fec_ready``. The RTL asserts the
depth bound, and the testbench checks that no block is lost or repeated under
the same patterns.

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
   * - ``rst_core_n``, ``rst_fabric_n``
     - pin to domain
     - reset synchronizer in their own domain

Every crossing path is constrained with a maximum delay of one core period
(1.111 ns) and no hold check.

Clocking
========

``clk_core`` runs at 900 MHz (1.111 ns) and ``clk_fabric`` at 450 MHz
(2.222 ns), asynchronous to each other. In the shift mode both run at 10 ns with
``scan_en`` high. Clock gates sit behind the ``ess_clock_gate`` wrapper (an
integrated clock gate of the library), with their test enable on ``scan_en``.

A partition's ``clk_core`` enters at its west edge and feeds the hold and
reset port registers directly and everything else through the root clock gate.
Each lane has its own gate below the root, enabled while it has a busy context
or is starting one. The root gate and the partition's tree give an insertion
delay of about 220 ps at the slow corner.

That delay sits between the top's registers and the partition's port registers.
If the top tree were balanced only to the partition clock pins, the short
spine-to-partition paths (about 800 bits) would fail hold by about 160 ps.
Balancing every top register to the port registers instead would move them
about 470 ps late, and the FEC output path would then need 540 ps of its
523 ps. So the top tree is built in two parts:

* the partitions' clock pins are driven early by their insertion delay, taken
  from the partition's timing model, so that their port registers are clocked
  with the spine registers,
* the payload, FEC and AHB port registers sit on an early branch, so that their
  pin budgets hold.

The skew between the two parts is charged to the internal spine paths from the
payload buffer to the gearbox and from the collector to the FEC output
register, which are short. Short paths into the partitions that still fail hold
get hold buffers, counted in the top's cells. Port budgets are stated from the
mean arrival at the port registers.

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

Every flip-flop is a scan flip-flop except the synchronizers. Our storage gives
about 5,400 flops per partition and about 4,400 at the top, of which the
collector FIFOs hold 2,048. The chains are balanced and none may exceed 1,500
flops:

.. list-table::
   :header-rows: 1
   :widths: 30 15 25 30

   * - level
     - chains
     - flops per chain
     - ports
   * - partition
     - 4
     - about 1,350
     - ``scan_in[4p+3:4p]``
   * - top, ``clk_core``
     - 3
     - about 1,400
     - ``scan_in[34:32]``
   * - top, ``clk_fabric``
     - 1
     - about 250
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

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - area
   * - about 26,000 cells
     - about 4,000 um\ :sup:`2`
   * - 8 SRAMs of 16.72 x 21.6 um
     - 2,889 um\ :sup:`2`
   * - taps
     - under 1%
   * - sum
     - about 6,900 um\ :sup:`2`
   * - core at 53% utilization
     - 13,000 um\ :sup:`2`, for example 110 x 118 um (12,980 um\ :sup:`2`)

Utilization counts cells, taps and macros over the core area. The ports are on
the west edge. The eight banks stand in two columns of four, the west column
mirrored (MY) and the east column unrotated, so all SRAM pins face a central
north-south channel of about 55 um that holds the lanes, the crossbars and
block assembly. A strip of about 10 um along the west edge holds the port
registers and the dispatch FIFO. From west to east: strip 10 um, west column
16.72 um, channel 55 um, east column 16.72 um, which leaves about 11.5 um for
halos and the east margin. The four banks of a column (86.4 um) are spread over
the 118 um height with gaps of about 6 um. The SRAMs are never rotated by 90
degrees, which would turn their M4 pins off the preferred direction.

The partition has 270 port nets: dispatch 49, credit 1, result 65, hold 1,
table in 76, table out 65, status 1, scan and test 10, clock and reset 2. On
the 118 um west edge that is a pin every 0.44 um, about 9 M4 tracks or 7 M6
tracks, and the pins alternate between M4 and M6. The port nets must cross the
west SRAM column, which blocks M1 to M4. M5 runs vertically in ASAP7, so the
crossings use M6 only: 270 nets against about 1,350 M6 tracks along the
column's 86.4 um (at a 0.064 um pitch), less the tracks of the M6 grid.

Top
---

The top is sized from the partition's die outline, margins included. With a
core margin of 0.54 um (two rows) the partition die is about 111.1 x 119.1 um.

* Width: two partitions and the spine, 2 x 111.1 + 36 = 258 um.
* Height: four rows, three channels and two pin strips,
  4 x 119.1 + 3 x 2.6 + 2 x 15 = 514 um.

So the top is about 258 x 514 um, twice as tall as wide. The four rows hold two
partitions each, the west one mirrored (MY) so that both face the spine.
The channels between rows are plain and about 2.6 um wide, well under the
12 um limit, because no top logic sits in them. The spine is 36 um wide. At its
busiest cut it carries about 840 nets against about 2,300 vertical tracks
(1,000 on M3, 750 on M5 and 560 on M7), which leaves room for the top's cells
and repeaters. The north strip (about 15 um) carries the ``payload_*``, AHB,
clock and reset pins (about 230) to the spine, and the south strip carries the
``fec_*`` and scan pins (about 200). Top pins are on the vertical layers M5 and
M7.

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
levels then gives each port's slack in each context, the set is revised once
from it, and the first set, the flat slacks and the revised set are recorded
in runs/.

Area
----

A partition has about 26,000 cells and 8 SRAMs (see the floorplan) and the top
about 14,000 cells in the spine, so the design has about 222,000 cells and 64
SRAMs as placed. Every cell count here is an estimate until the first
synthesis. If that synthesis is far from 26,000 cells per partition, the size
is corrected here, and the lanes are neither cut nor padded. At most 28% of
the cells may be SLVT, and LVT is the base library. The outline of each level
is fixed at RTL freeze from the utilization target and the synthesized area.

Power
-----

Each SRAM takes 2.5 mW at full load, so the SRAMs take 20 mW per partition and
160 mW in all (an estimate on the typical-only model). The logic's power comes
from the sustained workload's activity and is not yet known.

Figures from the implementation
===============================

These figures are filled in from the runs as they are made.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - plan
     - measured
   * - cells per partition
     - about 26,000
     - not yet measured
   * - flops per partition
     - about 5,400
     - not yet measured
   * - cells at the top
     - about 14,000
     - not yet measured
   * - partition utilization
     - 53%
     - not yet measured
   * - partition setup WNS at SS
     - 0 ps or more
     - not yet measured
   * - top setup WNS at SS, flat
     - 0 ps or more
     - not yet measured
   * - hold WNS at SS and FF
     - 0 ps or more
     - not yet measured
   * - longest scan chain
     - 1,500 flops at most
     - not yet measured
   * - power at the sustained workload
     - 160 mW of SRAM plus logic
     - not yet measured
   * - static IR drop, partition and top
     - 1.5% each
     - not yet measured
