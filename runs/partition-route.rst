Partition routing and first whole sign-off
==========================================

These runs take ``ess_partition`` from global route through detailed route, fill and the
final database, write its hand-off views, and run the whole sign-off on the result. All
layout stages ran on 8 threads. Paths that touch the SRAM rest on its typical-only view
with a 10% derate, so their slack is an estimate.

Detailed route stopped at the SRAM pins
---------------------------------------

The first detailed route ended at once with DRT-0073: 828 SRAM pins had no access point.
The SRAM pins are 24 nm squares on M4, whole M4 pitches (48 nm) from the macro's origin,
and the floorplan had placed the banks at multiples of the row height and the bank gap.
Only the two banks at y = 65.52 um sat on the M4 tracks, so six of the eight had every pin
between tracks::

   [ERROR DRT-0073] No access point for g_bank\[0\].u_bank.u_memory/rd_out[0] (fakeram7_128x64).
   828 pins have none (... FN: 3, ... N: 3, ...)

The floorplan now moves each bank down onto the M4 pitch, or up where that would leave the
core (at most 47 nm either way). The whole flow was rerun from the floorplan. Global route
came out as before, and detailed route then went from 2,044 violations after its first
iteration to 0 after its sixth (492, 149, 39 and 22 between).

Figures
-------

Figures of the flow come from its own reports (``build/partition/reports``), at SS with
OCV for setup and at SS and FF for hold. Sign-off figures come from
``signoff run signoff/ess_partition.toml``, which extracts the layout afresh.

====================  ========  ========  ============  ========  ========  =====  ==========
Stage                 WNS (ps)  TNS (ps)  hold (ps)     overflow  DRC       cells  area (um2)
====================  ========  ========  ============  ========  ========  =====  ==========
global route (old)    +170.4    0         +26.0/+9.3    0         not run   21147  6531
global route          +172.0    0         +29.9/+10.0   0         not run   21267  6542
detailed route        +171.5    0         +27.7/+8.6    0         0         21267  6542
final (with fill)     +160.2    0         +26.1/+10.0   0         0         21267  6542
sign-off              +176.5    0         +28.3/+8.0    0         0         21267  6481
====================  ========  ========  ============  ========  ========  =====  ==========

The flow's area counts cells, taps and SRAMs. Sign-off leaves out the taps, and counts
3,591 um2 of cells and 2,889 um2 of SRAMs, at 54.4% utilization of the 101.682 x 118.26 um
core. The global route had 17,225 tracks of overflow on its first routes and none at the
end, and its tightest gcell is at 97% of what detailed routing can fill. Detailed route
laid 157,730 um of wire and 220,361 vias, in about 3 s. The router's own check after fill
found 0 violations and 0 wiring faults, and the picture (``runs/ess_partition_routed.png``)
shows the channel wired through and the port nets crossing the west SRAM column on M6.

Sign-off figures of the same database:

=========================  ===========================================
Figure                     Value
=========================  ===========================================
setup slack, func          +176.5 ps (SS), +232.4 ps (TT), +261.4 ps (FF)
hold slack, func           +28.3 ps (SS), +15.7 ps (TT), +8.0 ps (FF)
setup slack, shift (SS)    +6.52 ns
clock latency (SS)         210 ps, skew 25.4 ps, port skew 17.0 ps
clock slew (TT)            38.9 ps
IR drop                    0.60% (4.2 mV), limit 1.5%
power                      43.1 mW (SRAMs 40.5 mW)
DRC                        0 (14,964 markers in the 12 rules that stock blocks break)
=========================  ===========================================

Sign-off result
---------------

The run took 7 minutes and ended in SIGNOFF FAIL with 25 checks passed. By class, every
item of setup, hold, slew, capacitance, placement, routing, DRC, LVS, IR and power passed.
The failing lines and their first diagnosis:

* ``structure``: ``unread_input: 1 unread inputs not listed under [[allow]] what =
  "unread_input": test_mode``. The partition takes its reset from a spine register and has
  no reset synchronizer, so ``test_mode`` has no load inside it. The port stays for the
  common interface, and the sign-off configuration needs an ``[[allow]]`` entry for it.
* ``gatesim``: ``ess_dispatcher.sv:152: Assertion failed in
  ess_tb.dut.u_dispatcher.g_check[0].credit_in_range`` and ``ess_table_bridge.sv:135:
  Assertion failed in ess_tb.dut.u_table_bridge.one_read_answer``, both at 1 ns, from each
  random start on the synthesized and the final netlist. Both assertions are in the top's
  RTL and fire at the first clock edge, before the core reset has come through the spine
  reset registers, while those registers still hold their random start value. From the
  all-ones start the workload runs to its end with every block checked, and fails only
  on ``hreadyout 0 and hresp 0 while rst_fabric_n is low`` at 3.6 and 5.8 ns, in the
  top's AHB slave. So none of the misses is in the partition's netlist. The top's RTL and
  bench are still being finished.
* ``record``: ``runs/signoff.csv has no row for ess_partition``. A second whole run with
  ``--record`` wrote the row (6.5 minutes). Its figures equal the first run's, and it
  failed on ``gatesim`` and ``structure`` alone.

Restarts by content
-------------------

Each stage now runs when the checksums of its inputs and settings change, not their
dates. Touching a script and an RTL file reran nothing. A later change to the partition's
assertions reran synthesis alone (2 s), because the netlist came out equal and no layout
stage saw a change.

Not run: no ECO was needed, since no timing, electrical or routing item failed. Antenna
rules do not exist in ASAP7, and the DRC deck ran on 36 of the die's 143 windows.
