Clock-path limit and rebuilt levels
===================================

Both levels had passed sign-off at commit 34e9c86, but their constraints set no slew
limit on clock paths. We derived one in the plan (60 ps at every pin of the trees, at
every corner and in both modes), put it into the four SDC files of the functional and
shift modes, and wrote ``make clock-slew``, which reads the slew at every pin of both
routed trees at SS, TT and FF in both modes and fails on any pin over the limit.

Run on the layouts signed off at commit 34e9c86, the new check failed on the partition.
Its tree had been built to 60 ps, and once routed the leaf buffers behind the lane clock
gates read up to 73.9 ps at SS, 292 pins over the limit in the six partition sessions
(``build/clock_slew/clock_slew.txt`` of that run)::

   FAIL  ess_partition func slow clk_core: 6111 pins, worst 73.9 ps at clkbuf_leaf_1__06180_/A (BUFx6f_ASAP7_75t_L), limit 60 ps
   pass  ess_top func slow clk_core: 4817 pins, worst 45.3 ps at u_table_bridge.data_q\[27\]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L), limit 60 ps
   clock slew: FAIL, 292 pins over the limit in 12 sessions

Commit c585eac builds the partition's tree to 48 ps, as the top's already was, and the
partition's floorplan stage now also depends on its constraints, so a constraint change
remakes the layout. The rebuilt partition passed the check with 48.6 ps at SS.

While the top's own timing models were written, we found that the partition's models
had been written without their extracted wires: the model step extracted them, but the
extraction never reached the timer. Commit 0511821 reads the final SPEF into the model
sessions and into the route and final reports. The partition's layout did not change
(its DEF was byte for byte the same), but its models did. At SS ``credit_return``'s
clock to output went from 289 to 338 ps and the hold at ``dispatch_index[5]`` from 85 to
130 ps. The top was built again on the new models.

Both levels were then signed off with ``signoff run --record`` on the layout of commit
0511821, the partition first (runs/ess_partition-signoff.txt, runs/ess_top-signoff.txt,
runs/signoff.csv as of commit 599d698), and every own script passed on them, the new
clock-slew and scan-enable checks included.

==================================  =====================  =====================
Figure                              34e9c86                0511821
==================================  =====================  =====================
partition setup, hold (sign-off)    +175.6 ps, +6.6 ps     +180.8 ps, +8.3 ps
top setup, hold (sign-off)          +143.6 ps, +10.9 ps    +176.0 ps, +4.9 ps
worst clock slew at SS, partition   73.9 ps                48.6 ps
worst clock slew at SS, top         45.3 ps                44.9 ps
partition cells, routed             21,298                 21,323
top cells, routed                   19,730                 17,217
power, partition and whole design   43.1 mW, 353.6 mW      43.2 mW, 354.3 mW
IR drop, partition and top          0.60%, 0.99%           0.60%, 0.99%
flat, least spine margin            ``scan_out`` 18 ps     ``scan_in`` 23 ps
==================================  =====================  =====================

The top lost 6 ps of hold in sign-off, because it now repairs against the partitions'
real port timing, and its flow repairs to its own 5 ps margin and no further. Flat
timing on both levels' wires meets at every port in every place, with at least 11 ps of
hold at the partition ports and 4 ps at the payload pins.

Not checked here: the bench of these two runs was the one in the working tree while the
survivor tests were being written, so their mutant figures are superseded by the release
run. The routed cell counts at commit 34e9c86 come from the README of that commit, and
its flat margin from the later flat run that runs/flat-timing.rst records.
