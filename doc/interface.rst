==========================
Bugaboo-ESS interface
==========================

Bugaboo-ESS turns a stream of 48-bit indices into blocks of 32 amplitudes over
{1, 3, 5, 7}. It takes 96 payload bits (two indices) and gives two blocks in
every ``clk_core`` cycle. The top, ``ess_top``, holds the payload input, the
gearbox, the dispatcher, the collector, the FEC output and the AHB-Lite slave.
Eight copies of ``ess_partition`` do the unranking. This page gives what is seen
at the pins of both levels and in the registers. How the blocks are computed is
in the plan (Bugaboo-ESS plan, sections "Count table" and "Partition pipeline").

Every signal is sampled at the rising edge of its clock. A handshake transfer
happens at an edge where both valid and ready are high. Cycle *t* is the time
between edge *t* and edge *t* + 1.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 900 MHz (1.2 GHz in the 1200 grade, see `Speed grade
       1200`_)
   * - ``clk_fabric``
     - in
     - 1
     -
     - AHB clock (HCLK), 450 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - none
     - core reset, active low, asserted asynchronously
   * - ``rst_fabric_n``
     - in
     - 1
     - none
     - fabric reset (HRESETn), active low, asserted asynchronously
   * - ``payload_valid``
     - in
     - 1
     - ``clk_core``
     - a payload word is offered
   * - ``payload_ready``
     - out
     - 1
     - ``clk_core``
     - the word is taken at this edge if valid is high
   * - ``payload_data``
     - in
     - 128
     - ``clk_core``
     - payload word, see `Payload input`_
   * - ``fec_valid``
     - out
     - 1
     - ``clk_core``
     - an output beat (two blocks) is offered
   * - ``fec_ready``
     - in
     - 1
     - ``clk_core``
     - the FEC encoder takes the beat
   * - ``fec_data``
     - out
     - 128
     - ``clk_core``
     - output beat, see `Block format and FEC output`_
   * - ``hsel``
     - in
     - 1
     - ``clk_fabric``
     - slave select
   * - ``haddr``
     - in
     - 12
     - ``clk_fabric``
     - byte address within the slave
   * - ``htrans``
     - in
     - 2
     - ``clk_fabric``
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``hwrite``
     - in
     - 1
     - ``clk_fabric``
     - write when high
   * - ``hsize``
     - in
     - 3
     - ``clk_fabric``
     - transfer size, only 2 (word) is accepted
   * - ``hburst``
     - in
     - 3
     - ``clk_fabric``
     - ignored
   * - ``hprot``
     - in
     - 4
     - ``clk_fabric``
     - ignored
   * - ``hwdata``
     - in
     - 32
     - ``clk_fabric``
     - write data
   * - ``hready``
     - in
     - 1
     - ``clk_fabric``
     - HREADY of the bus (end of the previous data phase)
   * - ``hreadyout``
     - out
     - 1
     - ``clk_fabric``
     - low stretches this slave's data phase
   * - ``hresp``
     - out
     - 1
     - ``clk_fabric``
     - 0 OKAY, 1 ERROR
   * - ``hrdata``
     - out
     - 32
     - ``clk_fabric``
     - read data, defined only in the last cycle of a read that ends OKAY
   * - ``scan_en``
     - in
     - 1
     - shift clock
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 36
     - shift clock
     - chain inputs, see `Scan and test`_
   * - ``scan_out``
     - out
     - 36
     - shift clock
     - chain outputs

In functional mode ``scan_en`` and ``test_mode`` are 0.

Payload input
=============

The framer offers 128-bit words on ``payload_data`` with ``payload_valid``. A
word is taken at an edge where ``payload_valid`` and ``payload_ready`` are both
high. ``payload_valid`` may fall without a transfer, and ``payload_data`` is
only sampled at a transfer.

The words form one bit stream, word 0 first and bit 0 of each word first. Index
*m* is stream bits 48\ *m* + 47 down to 48\ *m*, with stream bit 48\ *m* as its
least significant bit. Three words carry exactly eight indices, and two indices
make a pair. The shaper consumes one pair per cycle, so with ``fec_ready`` high
it takes three words in every four cycles when the framer offers more.

As an example, take the indices I0 = 0x1234_5678_9ABC, I1 = 0xFEDC_BA98_7654
and I2 = 0x0F1E_2D3C_4B5A:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - word
     - bits
     - contents
   * - word 0
     - 47:0
     - I0 = 0x1234_5678_9ABC
   * - word 0
     - 95:48
     - I1 = 0xFEDC_BA98_7654
   * - word 0
     - 127:96
     - I2[31:0] = 0x2D3C_4B5A
   * - word 1
     - 15:0
     - I2[47:32] = 0x0F1E
   * - word 1
     - 127:16
     - indices 3 and 4, and I5[15:0]

So word 0 is 0x2D3C4B5A_FEDCBA987654_123456789ABC. I0 and I1 form pair 0, and
I2 and index 3 form pair 1.

``payload_ready`` is low while ENABLE, as seen by the core, is 0, and while the
core is in reset (see `Resets`_). Otherwise it falls only for backpressure and
at the start of a stream, as given below (from release 1.3; releases 1.0 to 1.2
differ, see the release notes).

Stream start
------------

This behaviour is from release 1.3.

The partitions work in frames of four ``clk_core`` cycles, counted from the core
reset's release, and every frame stops while the hold is high. The hold is the
core's stop of the partitions while the FEC encoder stalls: it is high in every
cycle after one in which the next pair was ready at the collector but the FEC
output could not take it, so the partitions stop for as many cycles as the
output does (plan, section "Hold"). From release 1.3 a stall of any length
raises it; releases 1.0 to 1.2 raised it only once a collector FIFO held two
blocks. A row of partitions can take a pair in only one cycle
of the four, its dispatch cycle, and the rows' dispatch cycles follow each
other in the order of the rotation, so pairs that are ready go out one per
cycle. A pair that is not ready in its row's dispatch cycle waits four cycles
for the next one. So that no pair of a stream waits, the core takes the first
word of a stream only in the cycle that lets the pair it completes leave at
once:

* A stream starts when ENABLE, as seen by the core, is 1, the hold is low, and
  at most three pairs are still to come from the bits left in the gearbox and
  the payload buffer. In one cycle of every four, the start cycle, a word taken
  at the end of the next cycle completes a pair that is dispatched in the
  cycle after it enters the gearbox, right behind those pairs.
  ``payload_ready`` rises at the edge that ends the start cycle.
* If a word is taken at the next edge, the stream is under way and
  ``payload_ready`` then falls only for backpressure. If not, it falls at that
  edge and rises again four cycles later, so while the framer offers nothing
  it is high in one cycle of every four.
* The stream ends when ENABLE, as seen by the core, is 0, and when the hold
  rises. After a hold the core starts the stream again by the same rule, so
  that words taken after the hold do not wait behind the words that waited
  through it. The bits left in the gearbox are kept, and the pair they start
  is completed by the first word of the next stream.
* Seen at the pins, take edge *s* as the first edge at which a beat waits
  (``fec_valid`` high, ``fec_ready`` low) while the pairs behind it keep
  coming, as in a running stream. The hold rises after edge *s* + 1, and
  ``payload_ready`` falls at edge *s* + 3 at the latest, so the last word of
  the stopped stream is taken at edge *s* + 3 or earlier. The stream has
  started again at the next rise of ``payload_ready``. A low ``fec_ready``
  while no beat is offered, or while fewer than two pairs follow the waiting
  beat, raises no hold and does not stop the stream. Where the stream has
  gaps, whether a stall raises the hold is free. No pair is lost, and the
  latency bounds of `Block format and FEC output`_ hold either way.

How long ``payload_ready`` stays low:

* After a CTRL write that sets ENABLE, ENABLE reaches the core through two
  ``clk_core`` registers. Take edge *W* as the ``clk_fabric`` edge that ends the
  write's data phase, and count the ``clk_core`` edges after it from 1. The
  core sees ENABLE from edge 2, and ``payload_ready`` rises at edge 3, 4, 5 or
  6, depending on where the start cycle falls. Where edge 1 falls too close to
  *W* for the synchronizer, everything comes one edge later. Release 1.2 raised
  it at edge 3 in every case.
* When the core still holds more than three pairs of an earlier stream
  (ENABLE set again soon after it was cleared, or a hold), the start waits
  until at most three are left, then for the start cycle.
* After a core reset, see `Resets`_.

The wait for the start cycle costs at most three cycles per start, and nothing
while the stream runs.

The phase of a start. Number the ``clk_core`` edges from the core reset's
release, edge 1 being the first at which ``rst_core_n`` is sampled high, and let
*m* be the number of pairs that have left for the partitions since that release,
mod 4 (so the next pair goes to row *m*). While the hold has not risen since the
release and nothing is left of an earlier stream but a leftover of less than 96
bits, the start cycles are the cycles 11 + *m* + 4\ *j*, so ``payload_ready``
rises only at edges 12 + *m* + 4\ *j*. If the core sees ENABLE from edge *N*,
the phase of the start is *k* = (*N* − 11 − *m*) mod 4, and ``payload_ready``
rises at edge *N* + 1 + (4 − *k*) mod 4, and never before edge 12. A stream of phase 0
starts without waiting, and one of phase 1, 2 or 3 waits 3, 2 or 1 cycles.
Release 1.2 raised ``payload_ready`` at edge *N* + 1 at every phase.

Block format and FEC output
===========================

A block is 32 amplitudes *a* in {1, 3, 5, 7}, sent as the 2-bit code
(*a* − 1)/2. The code of position *n* (*n* = 0 is the first amplitude chosen)
sits in bits 2\ *n* + 1 and 2\ *n* of a 64-bit block word.

Beat *m* on ``fec_data`` carries pair *m*. Bits 63:0 hold the block of index
2\ *m* and bits 127:64 the block of index 2\ *m* + 1. Beats leave in payload
order, with no gap, loss or repeat.

For example, with the count table for the bound E = 280 the index 0xC0FF_EE12_3456
gives the codes 1, 0, 0, 1, 1, 2, 0, ... from position 0, which is the block word
0x8511_9144_00A4_0941 (energy 248). Position 0 is code 01 (amplitude 3) in bits
1:0.

``fec_valid`` rises with a beat and, outside reset, stays high with
``fec_data`` unchanged until the edge at which ``fec_ready`` is high. A core
reset is the one exception: ``fec_valid`` then falls without a transfer and the
beat is lost. ``fec_ready`` may change in any cycle.

With ``fec_ready`` high, the design gives one beat per cycle in steady state.
A block's result reaches the ``fec_*`` pins at most 5 cycles after the result
register of its partition is loaded.

Latency. A pair is complete at the edge at which the payload word that
completes it is taken, but no earlier than one edge after the pair before it
is complete, since the gearbox hands over one pair per cycle. So the second of
two pairs that one word completes is complete one edge after the word is
taken, and so is any pair whose word comes while the pair before it is still
counted as coming. The count runs over the pairs of the stream in payload
order.

Seen from the pins, with ENABLE set, ``payload_valid`` held high from the first
word of a stream and ``fec_ready`` held high, the beat of every pair is offered
exactly 140 ``clk_core`` cycles after the edge at which the pair is complete,
one beat per cycle with no gap. Offered at edge *c* + 140 means that the beat
is on ``fec_data`` with ``fec_valid`` high when that edge samples it, the
first edge to do so; it appears on the pins just after edge *c* + 139. From release 1.3 this holds for every stream
(see `Stream start`_):

* whatever the cycle of the frame in which ENABLE arrives,
* after ENABLE is cleared and set again, with the rotation part-way and the
  gearbox holding a leftover of 32 or 64 bits (the pair that the leftover
  starts is complete when the first word of the new stream is taken),
* after a hold, for the pairs completed by words taken once the stream has
  started again,
* after CLEAR_BAD, which does not touch the stream,
* for the pairs completed while the core sees ENABLE 1, when ENABLE is cleared
  after them, and
* after a core reset, a fabric reset or both.

The 140 cycles hold the path from the pins to the dispatcher, the 128 cycles of
unranking, the fixed load of the result register and the 3 cycles from it to
the pins. The start rule leaves no wait for the start slot in them.

Where the conditions do not hold, this is what holds instead:

* If ``payload_valid`` falls while a stream is under way, a pair that is not
  ready in its row's dispatch cycle waits for the next one. Every pair is then
  offered 140 to 143 cycles after it is complete (``fec_ready`` high), in
  order, with no loss, until the stream starts again (ENABLE cleared and set, or
  a hold). The framer's gaps show at the output. Releases 1.0 to 1.2 gave 137
  to 160 cycles in the same case.
* When ``fec_ready`` is low, the beats wait and the hold stops the partitions
  and the payload input. No block is lost. The pairs in flight are offered
  later by the time they waited. Once ``fec_ready`` is high again, the pairs
  completed by words taken after the stream has started again are offered
  exactly 140 cycles after they are complete, however short the stall was. With ``fec_ready`` high at random in
  a share of the cycles, the beats leave at the rate at which the FEC encoder
  takes them, within 2% over 2,000 beats for shares from 50% to 98%; the
  restart after each hold costs no beat. A pair whose word is taken at edge
  *s* + 1 to *s* + 3 (see `Stream start`_) waits through the hold and then for
  its row. It is offered 140 to 143 cycles after it is complete, plus the
  cycles in which a beat waited from three edges before its word.

Registers
=========

The AHB-Lite slave runs on ``clk_fabric``. All registers are 32-bit words at
the offsets below within the 4 KB slot of ``hsel``. Reserved bits read 0 and
writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] ENABLE, [1] CLEAR_BAD (while 1 the core holds BAD_INDEX clear),
       [2] CLEAR_ERROR (from release 1.2: a write of 1 clears ACCESS_ERROR,
       reads 0)
   * - 0x004
     - STATUS
     - RO
     -
     - [0] TABLE_READY, [1] CORE_IN_RESET, [2] BAD_INDEX, [3] ACCESS_ERROR
       (from release 1.2)
   * - 0x008
     - TOTAL_LO
     - RW
     - none
     - TOTAL[31:0], holding register
   * - 0x00C
     - TOTAL_HI
     - RW
     - none
     - [16:0] TOTAL[48:32]. A write commits all 49 bits of TOTAL to the
       core and is a table access.
   * - 0x010
     - TABLE_ADDR
     - RW
     - none
     - [9:0] word address {*n*, *k*}, [18:16] partition read back by
       TABLE_DATA_LO
   * - 0x014
     - TABLE_DATA_LO
     - RW
     - none
     - Write: data[31:0] holding register. Read: a table access that reads
       word TABLE_ADDR[9:0] from partition TABLE_ADDR[18:16], returns
       word[31:0] and keeps word[63:32] for TABLE_DATA_HI.
   * - 0x018
     - TABLE_DATA_HI
     - RW
     - none
     - Write: data[63:32], commits the 64-bit word to all eight partitions
       (a table access). Read: word[63:32] of the last table read that ended
       OKAY.

Registers marked "none" have no reset, so a fabric reset cannot change what a
core capture sees. They read an undefined value until they are first written.
Reads of CTRL, TOTAL_LO, TOTAL_HI and TABLE_ADDR return the register. The
write holding register of TABLE_DATA_LO cannot be read back.

The table word has m1 in bits 15:0, m2 in 31:16, m3 in 47:32 and the exponent
*x* in 53:48. Bits 63:54 are written as zero. Word address {*n*, *k*} has *n*
in bits 9:5 and *k* in bits 4:0. TOTAL is N'(0, 0) clipped at 2\ :sup:`48`, so
for the table of E = 280 it is 2\ :sup:`48` (TOTAL_HI = 0x0001_0000,
TOTAL_LO = 0). The exponent may take any value from 0 to 63. The plan's step
rule defines every one, so a word with an exponent of 48 or more, which no
table for a bound from 280 to 287 holds, still shapes a block exactly as the
reference model does.

STATUS fields:

* TABLE_READY is the core's table-ready bit, synchronized into ``clk_fabric``.
  Like CORE_IN_RESET in a STATUS read, it takes CORE_IN_RESET as it was
  before the edge that samples the address phase, so it reads 0 in every read
  that shows CORE_IN_RESET 1. It also reads 0 during the guard time after a
  CTRL write or a fabric reset (see `Table access`_). It is exactly the bit that
  decides whether a table access is accepted. At the end of a drain it reads 1
  no sooner than one ``clk_core`` and two ``clk_fabric`` cycles after the last
  pair has left ``fec_data``.
* CORE_IN_RESET is ``rst_core_n`` seen through its ``clk_fabric`` reset
  synchronizer and two more ``clk_fabric`` registers. It rises at the second
  ``clk_fabric`` edge after the assertion and falls at the fourth or fifth
  edge after ``rst_core_n`` rises. Unlike TABLE_READY and ACCESS_ERROR, a
  STATUS read returns CORE_IN_RESET and BAD_INDEX as they were before the edge
  that samples its address phase, so the first read to show CORE_IN_RESET 1
  is sampled at the third edge after the assertion.
* BAD_INDEX is the core's sticky bad-index bit, synchronized into
  ``clk_fabric``. It is set when a dispatched index is at or above TOTAL. The
  block is still shaped and sent. The bit is held clear while CLEAR_BAD, as
  seen by the core, is 1, which wins over a bad index in the same cycle. A core
  reset clears it, a fabric reset does not.

* ACCESS_ERROR (from release 1.2) is a sticky record of rejected transfers. The
  slave sets it for every transfer that it answers with a two-cycle ERROR,
  whatever the cause in the table of responses below. It stays set until
  software writes CTRL with CLEAR_ERROR at 1. Reads never clear it, because
  loaders and the BAD_INDEX procedure poll STATUS for its other bits. The edges
  are given in `Access error`_.

To clear BAD_INDEX, software sets CLEAR_BAD, reads STATUS until BAD_INDEX is 0,
then writes CLEAR_BAD back to 0.

A loader that needs to know that every table write landed clears ACCESS_ERROR
with its first CTRL write (ENABLE 0 and CLEAR_ERROR 1), performs the load and
reads STATUS at the end. ACCESS_ERROR 1 then means that at least one access of
the load was refused, since the bridge in front of the slave posts writes and
their ERROR never reaches software.

Access error
------------

This behaviour is from release 1.2. In release 1.1, STATUS bit 3 and CTRL bit 2
are reserved (see the release notes).

Take cycle *e* as the first cycle of a two-cycle ERROR (``hreadyout`` 0,
``hresp`` 1). ACCESS_ERROR is set at edge *e* + 1, the edge that ends that
cycle and starts the second ERROR cycle. Take cycle *c* as the data phase of a
CTRL write with ``hwdata[2]`` at 1. ACCESS_ERROR is cleared at edge *c* + 1,
the edge that ends the data phase, at which ENABLE and CLEAR_BAD change too. A
CTRL write with ``hwdata[2]`` at 0 leaves the bit alone, and every CTRL write
that ends OKAY starts the guard time. CLEAR_ERROR is not stored and reads 0. A
CTRL write that is itself answered with ERROR (``hsize`` not 2, or an offset
of 0x001 to 0x003) changes no register and starts no guard, so it sets the
bit and never clears it.

As with every register, a STATUS read returns the value that ACCESS_ERROR holds
in the read's data phase, which is its value after the edge that samples the
address phase. Set and clear never fall on one edge, because a set edge ends a
cycle with ``hreadyout`` 0, in which no CTRL write can end. The cases next to
each other:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - STATUS read whose address phase lies in the second ERROR cycle
       (sampled at edge *e* + 2)
     - reads ACCESS_ERROR 1
   * - ERROR, then at once a CTRL write with CLEAR_ERROR 1 (address sampled at
       edge *e* + 2)
     - 1 from edge *e* + 1, 0 from edge *e* + 3. A STATUS read right after the
       write reads 0.
   * - CTRL write with CLEAR_ERROR 1, then at once a transfer answered with
       ERROR (address sampled at edge *c* + 1)
     - 0 from edge *c* + 1, 1 again from edge *c* + 2
   * - CTRL write with CLEAR_ERROR 1, then at once a STATUS read
     - the read returns 0
   * - any number of STATUS or other reads
     - the bit is unchanged
   * - table access refused after wait states (CORE_IN_RESET rises while it
       waits)
     - set at the edge that ends its first ERROR cycle, as above

Resets and ACCESS_ERROR:

* A fabric reset clears the bit. The slave is in reset from edge *A* + 1
  (see `Fabric reset`_), and the bit reads 0 from that edge until a later
  ERROR. At power-up the bit is undefined until that edge.
* A core reset leaves the bit alone. The ERRORs that a core reset causes for
  table accesses set it, as every ERROR does.
* A transfer ignored during a fabric reset does not set it, since the slave
  drives ``hresp`` 0 while in reset.
* Take edge *L* as the last ``clk_fabric`` edge at which ``rst_fabric_n`` is
  low, so that the pin rises in cycle *L*. The slave is still in reset at
  edges *L* + 1 to *L* + 3, while the synchronizer and the slave's reset
  register take the release, and is out of reset from edge *L* + 4. A
  transfer whose address phase is sampled at edge *L*, *L* + 1, *L* + 2 or
  *L* + 3 is held. Its data phase is stretched by 4, 3, 2 or 1 wait states,
  and at edge *L* + 4 it is decided as any transfer outside reset, so one
  that gets ERROR sets ACCESS_ERROR at edge *L* + 5, and a held read returns
  the register values after edge *L* + 4. A transfer sampled at edge *L* − 1
  or earlier while the pin is low is ignored. Its data phase ends with OKAY
  after at most 4 wait states, nothing changes and ACCESS_ERROR stays 0. The
  master must still drive IDLE while the pin is low, so such a transfer is a
  fault of the master.

Responses
---------

A transfer is taken in its address phase at an edge where ``hsel`` and
``hready`` are high and ``htrans`` is NONSEQ or SEQ. ``hburst`` and ``hprot`` are
ignored. A table access is a TOTAL_HI write, a TABLE_DATA_HI write or a
TABLE_DATA_LO read. Every other mapped access is a register access.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - transfer
     - response
   * - IDLE or BUSY, or ``hsel`` low
     - OKAY, zero wait states, no action
   * - register access
     - OKAY, zero wait states
   * - table access with TABLE_READY = 1
     - ``hreadyout`` low until the core acknowledges, then OKAY
   * - table access with TABLE_READY = 0 in the first cycle of its data
       phase
     - two-cycle ERROR, no other register changes
   * - table access in whose first data cycle or wait states CORE_IN_RESET
       rises
     - two-cycle ERROR from the cycle after it is seen (see `Where requests
       meet`_)
   * - write to STATUS
     - two-cycle ERROR, no other action
   * - offset not in the table above, including one with ``haddr[1:0]`` not 0
     - two-cycle ERROR, no other action
   * - ``hsize`` other than 2
     - two-cycle ERROR, no other action
   * - address phase sampled at the first ``clk_fabric`` edge after
       ``rst_fabric_n`` rises
     - 3 wait states until the slave is out of reset, then as above
   * - any transfer while ``rst_fabric_n`` is low
     - ignored (the master must drive IDLE). Its data phase ends with OKAY
       after at most 4 wait states, and nothing changes. Near the release,
       see `Access error`_.

A two-cycle ERROR has ``hreadyout`` 0 and ``hresp`` 1 in its first cycle and
``hreadyout`` 1 and ``hresp`` 1 in its second. From release 1.2, every
two-cycle ERROR sets ACCESS_ERROR in STATUS. With both clocks at their rated
frequency, a table access ends within 32 ``clk_fabric`` cycles of the start of
its data phase.

Table access
============

The count table lives in each partition and TOTAL lives in the core. Both are
changed or read only by table accesses, and only while the core is idle. The
core forms one registered ``table_ready`` bit, which is 1 when all of the
following hold:

* ENABLE, as seen by the core, is 0, and ``payload_ready`` is low,
* the payload buffer is empty and the gearbox holds fewer than 96 bits,
* the dispatcher and the dispatch path are empty and every credit is home,
* every partition reports ``status_idle``,
* the spine stations, the collector FIFOs, the output register and the skid
  buffer are empty, and the hold is low.

The bit crosses into ``clk_fabric`` through a two-register synchronizer. The
slave treats it as 0 for 8 ``clk_fabric`` cycles after the edge that ends the
data phase of every CTRL write that ends OKAY, and after a fabric reset for
table accesses whose address phase is sampled up to edge *L* + 10 (edge *L* as
in `Access error`_). The 8 cycles cover a round trip of up to four
``clk_core`` cycles (ENABLE through two registers, one more where the first
edge falls too close to the write, then the ``table_ready`` register) and three
``clk_fabric`` cycles. At the rated clocks 3 cycles are left to spare. Because
the guard is counted in ``clk_fabric`` cycles, it covers the round trip only
while four ``clk_core`` periods fit in five ``clk_fabric`` periods, and
``clk_core`` must run at no less than 0.8 times the frequency of ``clk_fabric``
(360 MHz with ``clk_fabric`` at 450 MHz). Either clock may stop outside a
reset. While ``clk_core`` is stopped, the AHB master makes no CTRL write and no
table access.

The crossing is a four-phase request and acknowledge. The slave holds the
operation, address and data in registers without reset, then raises the
request. The core captures them in the first cycle it sees the request high,
performs the access and raises the acknowledge. For a write, the acknowledge
comes only after the word has been written into the SRAMs of all eight
partitions (or into the TOTAL register), so an OKAY means the write has landed.
For a read, it comes when the word is back in the core's read register. The
slave then drops the request and ends the data phase with OKAY, and the core
drops the acknowledge when it sees the request low. The slave starts no new
request before it has seen the acknowledge low, and after its own reset the
core takes a request only once it has seen the request low.

Every partition gets every write, so the eight copies are equal, and the
partition select of TABLE_ADDR lets the loader read each copy back.

The leftover of the gearbox (0, 32 or 64 bits) is kept while ENABLE is 0. An
index that straddles a table load is therefore shaped with the new table.

Resets
======

Both resets are active low, asserted asynchronously and released through a
two-register synchronizer in their own clock domain. Both clocks must run while
a reset is asserted, because the other registers are reset synchronously.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - reset
     - clears
     - keeps
   * - ``rst_core_n``
     - blocks in flight, the payload buffer and the gearbox leftover, the
       collector FIFOs, the output beat, the hold, BAD_INDEX, credits (back to
       4 per partition)
     - the count table, TOTAL, every fabric register including ENABLE and
       ACCESS_ERROR (from release 1.2)
   * - ``rst_fabric_n``
     - ENABLE and CLEAR_BAD, the slave's state and request, the guard
       counter, ACCESS_ERROR (from release 1.2)
     - the holding registers (TOTAL_LO, TOTAL_HI, TABLE_ADDR, TABLE_DATA_LO,
       TABLE_DATA_HI), the core and its state, BAD_INDEX

While the core is in reset, ``payload_ready`` and ``fec_valid`` are 0 and table
accesses get ERROR. Both pins are gated beside the pins by the asynchronously
asserted reset, so they fall as soon as ``rst_core_n`` falls (after the
reset-to-pin delay given in the integration notes). No payload or FEC transfer
completes at any edge after that. After the release, ``payload_ready`` stays
low until every partition is out of reset, at least for the first four
``clk_core`` edges, and with ENABLE at 1 it rises by the sixteenth edge.
Counting as edge 1 the first ``clk_core`` edge at which ``rst_core_n`` is
sampled high, release 1.3 raises it at edge 12 in every case, since the
partitions' frames count from the same release (the start cycle of `Stream
start`_). If no word is taken at edge 13, it falls and rises again every four
cycles. If ENABLE was 1 through a core reset, shaping resumes with the kept
table.

A fabric reset alone clears ENABLE. The core then stops taking payload,
finishes the blocks in flight and sends them.

Fabric reset
------------

``rst_fabric_n`` clears its synchronizer at once, and the slave registers the
synchronizer's output once more before any of its logic reads it. Take edge *A*
as the first ``clk_fabric`` edge after ``rst_fabric_n`` falls (where the pin
falls within a few picoseconds of an edge, that edge or the next). The slave
works as outside reset at edge *A* and is in reset from edge *A* + 1. At that
one edge every slave register that the reset decides takes it together:

* ENABLE, CLEAR_BAD and ACCESS_ERROR read 0, and the guard counter is loaded
  with 8 cycles.
* ``hresp`` is 0. ``hreadyout`` is 1 unless a transfer is held (see `Access
  error`_).
* The request to the core falls, and a table access in its wait states is
  abandoned. The holding registers keep their values, so the core's bridge has
  either taken the access whole or not at all.

An access counts if its data phase ends at edge *A* or earlier, and is dropped
if its data phase would end at edge *A* + 1 or later. A register write that
counts is committed, and a table read that counts loads TABLE_DATA_HI with
word[63:32]. So a register write whose data phase holds the fall lands, and one
whose address phase holds it is dropped. A table read whose last data cycle
holds the fall ends OKAY and loads TABLE_DATA_HI, and one cut in an earlier
cycle leaves TABLE_DATA_HI unchanged. A dropped access can still show
``hreadyout`` 1 and ``hresp`` 0 at edge *A* + 1 (a read with its low half on
``hrdata``). The master is reset by the same pin and does not take it as an
OKAY.

While ``rst_fabric_n`` is low the slave drives ``hreadyout`` 1 and ``hresp`` 0
from edge *A* + 4, the fifth ``clk_fabric`` edge after the assertion, as long
as the master drives IDLE, which it must. The four edges in reset flush the
slave's record of transfers taken in the last reset cycles, whose state is
unknown at power-up. From a running state with the master idle, ``hreadyout``
stays 1. The release is given in `Access error`_: the slave is out of reset
from edge *L* + 4.

Minimum length
--------------

Each reset must be held low for at least 40 ns, and for at least 36
``clk_core`` and 18 ``clk_fabric`` cycles of running clock where the clocks are
slower than rated. The resets can be asserted alone or together and released in
any order.

The core reset must last as long as the longest of these chains:

* core side: synchronizer (2 cycles), spine reset registers to row 3 (at most 6),
  partition port register (1) and the flush of the table-write path, which has
  no reset (at most 10), so about 20 ``clk_core`` cycles (22.2 ns),
* fabric side: the core reset through its ``clk_fabric`` synchronizer and two
  more registers (4 cycles), then a two-cycle ERROR for a stretched access, so
  6 ``clk_fabric`` cycles (13.3 ns).

The fabric reset must cover its synchronizer, the slave's reset register and
the slave state (4 ``clk_fabric`` cycles, 8.9 ns) plus the core seeing the
request fall and ENABLE go low (3 ``clk_core`` cycles each, 3.3 ns), about 12
ns in all. The 40 ns minimum is 1.8 times the longest chain (22.2 ns), which
leaves room for a deeper spine.

Where requests meet
===================

The AHB-Lite bus finishes one data phase before the next begins, so two
accesses from the bus never overlap. Table accesses never meet the lanes'
reads, because they need TABLE_READY. The remaining cases and their outcomes:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - table write, then a table read of the same word
     - the read returns the new word (the write's OKAY comes after it landed)
   * - table write, then a CTRL write setting ENABLE
     - the table write has landed before CTRL changes, and blocks use the new
       word
   * - CTRL write (ENABLE 1 or 0, or CLEAR_BAD), then at once a table access
     - ERROR for 8 ``clk_fabric`` cycles (guard), then ERROR until the core is
       drained and idle, then accepted
   * - ENABLE cleared in the cycle a pair is dispatched
     - the pair finishes and leaves, TABLE_READY rises only after it has left
   * - TOTAL_HI commit against a dispatch
     - cannot meet, the dispatcher is empty while TABLE_READY is 1
   * - ``rst_core_n`` asserted during a table write
     - if the core acknowledged first, OKAY and the word landed in all eight
       partitions. Otherwise ERROR, and the word landed in all eight or in
       none. Never in some. A TOTAL_HI write cut so reads back the new
       TOTAL_HI either way, so after such an ERROR software writes TOTAL
       again.
   * - ``rst_core_n`` asserted during a table read
     - OKAY with the word if the acknowledge came first, else ERROR with
       ``hrdata`` undefined and TABLE_DATA_HI unchanged
   * - table access in the first ``clk_fabric`` cycle after ``rst_core_n``
       falls
     - ERROR, either at once or after at most 4 wait states if TABLE_READY
       still read 1. A write may or may not have landed, as above.
   * - ``rst_fabric_n`` asserted during a table write
     - the transfer is abandoned unless its data phase ends at edge *A* (see
       `Fabric reset`_). The word lands whole in all eight partitions or not
       at all, never as a mix of old and new holding values.
   * - ``rst_fabric_n`` asserted during a table read
     - TABLE_DATA_HI takes the word if the read's data phase ends at edge *A*
       or earlier, and is unchanged otherwise
   * - ``rst_fabric_n`` asserted during a register write
     - the write lands if its data phase ends at edge *A*, which holds for a
       fall in its data phase, and is dropped if it would end later
   * - register access in the first ``clk_fabric`` cycle after ``rst_core_n``
       rises
     - OKAY, zero wait states
   * - table access in the first ``clk_fabric`` cycle after ``rst_core_n``
       rises
     - ERROR (CORE_IN_RESET stays 1 for at least 3 more edges)
   * - any access whose address phase is sampled at the first ``clk_fabric``
       edge after ``rst_fabric_n`` rises
     - captured, data phase stretched by 3 wait states, then served.
       A table access then gets ERROR (guard), which from release 1.2 sets
       ACCESS_ERROR. The edges that hold a transfer are given in `Access
       error`_.
   * - table access refused while a loader polls STATUS (from release 1.2)
     - ACCESS_ERROR is set and stays set through the polling reads, until a
       CTRL write with CLEAR_ERROR 1
   * - payload word offered in the cycle ``rst_core_n`` falls, or later while
       in reset
     - not taken, ``payload_ready`` is already 0
   * - beat on ``fec_data`` when ``rst_core_n`` falls
     - ``fec_valid`` falls, the beat is lost and does not return
   * - payload word offered in the first ``clk_core`` cycle after
       ``rst_core_n`` rises
     - not taken, ``payload_ready`` is 0
   * - ``rst_core_n`` and ``rst_fabric_n`` together, in either order
     - each has the effect in its own row above, the table and the holding
       registers are kept

Partition ports
===============

``ess_partition`` is hardened and placed eight times. All its ports are on its
west edge, and every port except the scan ports and ``test_mode`` is a register
at the edge.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``clk_core``
     - in
     - 1
     - core clock, the root of the partition's gated tree
   * - ``rst_core_n``
     - in
     - 1
     - synchronous reset, active low, from a spine register
   * - ``dispatch_valid``
     - in
     - 1
     - one index is offered
   * - ``dispatch_index``
     - in
     - 48
     - the index, bit 0 least significant
   * - ``credit_return``
     - out
     - 1
     - one pulse per block started
   * - ``result_valid``
     - out
     - 1
     - one pulse per finished block
   * - ``result_data``
     - out
     - 64
     - the block word, valid with ``result_valid``
   * - ``result_hold``
     - in
     - 1
     - stops the partition's clock, see below
   * - ``table_write``
     - in
     - 1
     - write ``table_write_data`` to ``table_address``
   * - ``table_read``
     - in
     - 1
     - read ``table_address``
   * - ``table_address``
     - in
     - 10
     - word address {*n*, *k*}
   * - ``table_write_data``
     - in
     - 64
     - table word
   * - ``table_read_valid``
     - out
     - 1
     - read data is valid
   * - ``table_read_data``
     - out
     - 64
     - table word read
   * - ``status_idle``
     - out
     - 1
     - no block in flight, dispatch FIFO empty, no result pending, out of
       reset
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - the partition's four chains

All ports are timed against ``clk_core``. ``scan_out`` is driven 0 in the RTL
and connected when the chains are stitched.

Dispatch and results
--------------------

An index presented with ``dispatch_valid`` enters a four-entry dispatch FIFO.
The partition starts at most one block per four cycles, and pulses
``credit_return`` once for each block it starts. The top holds four credits
per partition and never sends an index without one, so the FIFO never
overflows. A block that started in frame *S* is loaded into the result register
in slot 3 of frame *S* + 32, and ``result_valid`` is high for that one cycle.
Blocks therefore leave in the order their indices arrived, at least 128 cycles
after the start. Frames and slots count from the partition's reset release.

Hold and pulse counting
-----------------------

``result_hold`` is registered at the port on the ungated clock. When it is
sampled 1 at edge *t*, the partition's gated clock has no edge at *t* + 1 and
every register except the reset and hold port registers keeps its value,
SRAMs included. So:

* an input presented in cycle *t* is taken at edge *t* + 1 only if
  ``result_hold`` was 0 at edge *t*. The top never presents ``dispatch_valid``,
  ``table_write`` or ``table_read`` otherwise.
* an output pulse (``credit_return``, ``result_valid``,
  ``table_read_valid``) shown in cycle *t* counts once, in the cycle whose
  starting edge sampled ``result_hold`` as 0. A pulse held across frozen
  cycles is therefore counted exactly once.

The hold register is cleared by the reset, so the partition is clocked while it
is in reset.

Table port
----------

``table_write`` and ``table_read`` are never high together, and the top drives
them only while ``status_idle`` is 1 and ``result_hold`` is 0. A write in cycle
*t* is in the SRAM after edge *t* + 2. A read in cycle *t* gives
``table_read_valid`` and ``table_read_data`` in cycle *t* + 3. A read in any
cycle after a write of the same word returns the new word. One access can be
issued in every cycle. The bank is ``table_address[7:5]`` and the bank word is
{``table_address[9:8]``, ``table_address[4:0]``}. The write path from the port
registers to the SRAM pins has no reset, so a write that reached the port
before a reset still lands.

The top sends every table write to all eight partitions in the same cycle, and
a table read only to the partition selected by TABLE_ADDR[18:16].

Partition reset
---------------

``rst_core_n`` at the partition is synchronous and must be low for at least 8
cycles. In reset ``credit_return``, ``result_valid``, ``table_read_valid`` and
``status_idle`` are 0, and ``result_data`` and ``table_read_data`` are
undefined. Row *r* (partitions 2\ *r* and 2\ *r* + 1) leaves reset *r* cycles
after row 0.

Scan and test
=============

``scan_in`` and ``scan_out`` bits 4\ *p* + 3 to 4\ *p* belong to partition
*p*. Bits 34 to 32 are the top's three ``clk_core`` chains and bit 35 its
``clk_fabric`` chain. In the shift mode both clocks run at 10 ns with
``scan_en`` at 1. Every flip-flop is on a chain except the synchronizers. With
``test_mode`` at 1 the reset synchronizers pass the reset pins straight
through.

Speed grade 1200
================

From release 1.4 the block also comes as a 1200 grade, with ``clk_core`` at
1.2 GHz (0.833 ns). Everything on this page holds for both grades as written,
since it is counted in ``clk_core`` and ``clk_fabric`` cycles: the function and
the block format, the registers, at least 128 cycles from a block's start to
its result register, at most 5 cycles from there to the ``fec_*`` pins,
140 cycles from a completed pair to its beat, the start edges of `Stream
start`_ and the resets' minimum length of 40 ns. The pins are the same, and
so are ``clk_fabric`` at 450 MHz, the AHB-Lite timing and the scan shift at
10 ns. What changes is the time per ``clk_core`` cycle:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 900 MHz grade
     - 1200 grade
   * - ``clk_core``
     - 1.111 ns
     - 0.833 ns
   * - payload taken, 96 bits per cycle
     - 86.4 Gb/s
     - 115.2 Gb/s
   * - amplitudes given, 64 per cycle
     - 57.6 G amplitudes/s
     - 76.8 G amplitudes/s
   * - latency, 140 cycles
     - 155.6 ns
     - about 116.7 ns
   * - payload in and ``payload_ready`` out, outside the block
     - 500 ps
     - 375 ps
   * - ``fec_*`` and the ``clk_core`` scan pins in the functional mode,
       outside the block
     - 555 ps
     - 417 ps

The fabric chain's pins ``scan_in[35]`` and ``scan_out[35]`` keep 555 ps
outside in the functional mode, against ``clk_fabric``. At 1.2 GHz the fabric
clock runs at 2.667 core periods, and the wait after a CTRL write and the table
handshake count in each clock's own edges as above. The partition's ports keep
their meaning, and their timing split at the grade is given in the partition
port budgets.

Square outline
==============

From release 1.5 the 900 MHz block also comes in a square outline, for a chip
whose shaper slot is about as wide as tall. Everything on this page holds for
it as written: the function and the block format, the registers, every cycle
count and every port name of both levels. The partition's ports are all on its
west edge, as above. What differs is physical. Both levels have new abstracts
(a top of 353.376 x 354.78 um and a partition of 158.544 x 79.11 um, with the
pins in new places on the same edges) and their own timing models. Their timing
at the pins is given in the integration notes and the partition's budget split
in the partition port budgets.
