Top placement
=============

This is the first placement of ``ess_top``, made with the flow that commit 72a0aa3
added. At that commit the top's rules stood in ``flow/top/top.mk``, which the main
Makefile took in only from commit c208194. The run made ``top-place`` and
``top-congestion`` with ``THREADS=4`` and the partition's views taken from
``build/top/partition_views``, the routed partition's abstract and SS and FF timing
models as they stood at 23:06 on 23 December. So every path into or out of a partition
rests on those models. The command lines and the figures below are in
``build/top/scratch/make_place.log`` (23:13), two minutes before the commit.

Global placement first placed the cells by wire length at a density of 0.60 and set the
pins next to them. Each unit's registers were then held in a box along the data flow,
found from the partitions' positions, while a timing-driven and routability-driven
placement at a density of 0.45 placed the rest. The place stage buffered the ports,
repaired slew, capacitance and fanout, repaired setup at the slow corner with no margin,
ran detailed placement and wrote a table of where each unit's registers ended up.

Results
-------

The place stage met setup by the 45 ps that the commit message gives::

   slow: setup WNS 45.5 ps, TNS 0.0 ps; hold WNS 23.7 ps
   fast: setup WNS 209.1 ps, TNS 0.0 ps; hold WNS 7.1 ps
   cells 16153, flops 4566, SLVT 573 (3.5%)
   Design area 103064 um^2 81% utilization.

The global route's layer table of this run was not kept. The log holds only its heading,
and the congestion log and reports were written over by later runs. The message of
commit 3f5cb10 gives the count for this run as "2 short gcell edges, from 657". The worst
paths of the run were not kept either. The nearest report left is that of a trial one
minute earlier (``build/top/scratch/run_b``, +45.1 ps and 16,223 cells), so it is not the
same database. Its two worst setup paths were the dispatcher's TOTAL compare and a scan
pin on the south edge that feeds partition 0 in the north row, 538 um away::

   u_dispatcher.index_east_q[1] -> u_dispatcher.over_east_q   45.1 ps, 27 gates
   scan_in[0] -> u_partition_0/scan_in[0]                      46.3 ps, 8 buffers

Its global route left 524 gcell edges short of tracks, with the tightest gcell at 163%
of what detailed routing can fill at (139.1, 208.6) um. That point lies at the spine's
east edge beside the port edge of partition 5, within the band where the collector's
registers stood (y = 198.6 to 259.9 um in the unit table).

Decision
--------

Commit 3f5cb10 changed the placement. The collector's box now reaches a quarter step
north of the centre, with the dispatcher just north of it and the stations of the two
middle rows in their rows' outer halves. The spine rows stop 2 um short of the partition
port edges, so that the pins' wiring can turn into the spine. The scan pins of the
chains in the north half moved to the north edge and are placed again after stitching,
and ``scan_en`` gets two cycles in the flow. The dispatcher's TOTAL compare was later
split over two cycles (commit 28a3dfc, runs/top-route.rst).

The figures after the change come from ``build/top/scratch/make_all.log`` (23:22), one
minute before commit 3f5cb10, and from the congestion log kept with the same reports in
``build/top/history/before``. Area is the design area less the eight partitions
(100,038 um2), as in runs/top-route.rst.

===========================  ==========================  ==========================
Placed top                   72a0aa3                     3f5cb10
===========================  ==========================  ==========================
setup at SS, FF              +45.5 ps, +209.1 ps         +127.7 ps, +275.8 ps
hold at SS, FF               +23.7 ps, +7.1 ps           +7.4 ps, -0.1 ps
cells, SLVT                  16,153, 573 (3.5%)          16,095, 88 (0.5%)
area                         3,026 um2                   3,021 um2
gcell edges short            657 (commit message only)   2
tightest gcell               not kept                    134%
global-route wire            not kept                    582,613 um
dispatcher registers, y      261.0 to 289.6 um           276.6 to 320.1 um
collector registers, y       198.6 to 259.9 um           199.1 to 275.0 um
===========================  ==========================  ==========================

The hold slack below zero at FF is that of ideal clocks before the tree, which the clock
tree stage repairs. Note that the runs table's row for commit 72a0aa3 gives +127.7 ps,
-0.1 ps and 2 short gcell edges, which are the figures after commit 3f5cb10, and an area
of 2,995 um2, which is that of the place stage in runs/top-route.rst.

An early sign-off of the placed DEF, with 16,153 cells and so most likely this
placement, ran at 23:14 with a trial configuration (``build/top/scratch/early2.log``).
It passed its lock, placement, exceptions, constrained and sdc checks on 20,757 timed
endpoints, and noted that ``rst_core_n`` and ``rst_fabric_n`` are bounded by their
maximum delay alone.

Not checked: the congestion figures and worst paths of the committed run itself, which
no surviving file holds.
