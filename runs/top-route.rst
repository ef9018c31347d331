Top clock tree, routing and first whole sign-off
================================================

These runs take ``ess_top`` from the netlist resynthesized after the dispatcher's TOTAL
compare was split over two cycles, through placement, the clock trees, global and
detailed route and fill to the final database and a GDS that holds the partitions' own
GDS as instances, and then through the whole sign-off. The eight partitions enter as the
routed partition's abstract and SS, TT and FF timing models, so every figure on a path
into or out of a partition rests on those models. All layout stages ran on 8 threads
pinned to 8 cores, and the whole flow from floorplan to GDS takes about two minutes.

Resynthesis and restarts
------------------------

The top's make rules now restart by content, as the partition's do: each stage depends
on a stamp with the checksums of its inputs and its settings. A touched script and a
touched RTL file reran nothing (0.5 s). The view paths are not settings, so a run that
names the partition's views by another path (``PARTITION_VIEWS=$PWD/build/partition/views``)
takes them as they stand, without remaking the partition first.

Synthesis gave 11,954 cells and 4,579 registers (12,146 and 4,572 before the dispatcher
change), met by an estimate of 19 ps. The latest path moved from the dispatcher's TOTAL
compare to the gearbox. Placed setup at SS was +120.9 ps against +127.7 ps before.

Collector congestion
--------------------

A global route of the placed top left 3 gcell edges short by one track and named the
tightest place at 134% beside partition 5's port edge. The overflowing edges were nets of
the collector that detoured over partition 4 on M7 and could not turn back. The routing
map of the spine showed the collector's band (y = 200 to 240 um) at 93 to 96% against
60 to 70% elsewhere, while its cells sat at 48 to 50% density in a spine that is 1 to
20% full elsewhere.

The cause was the order of the collector's FIFOs. Each unit's registers are anchored in
name order from the south, so the FIFOs of row 0 stood at the south end of the collector
and those of row 3 at the north end, and every partition's results crossed all other
FIFOs to reach their own. Each FIFO now stands at the height of its row, row 0 north, and
on the side of its partition:

==========================  ==============  ==============
Placed top                  before          after
==========================  ==============  ==============
global-route wire           589 mm          509 mm
tightest gcell              134%            119%
die above 100%              0.9%            0.3%
overflow                    3 edges         0
setup at SS                 +120.9 ps       +151.3 ps
==========================  ==============  ==============

Clock trees
-----------

The tree builder takes each partition's insertion delay from its timing model, so the
partitions' clock pins are driven about 210 ps ahead of the spine's registers and their
port registers are clocked with the spine's. Left free, the builder spent skew on timing
and spread the partitions from 185 to 219 ps ahead. A skew bound of 20 ps holds them
within 6 ps of each other. Three things had to change before the tree held through
routing:

* Global route added 8,766 buffers on nets into and over the partitions, against
  crosstalk that no sign-off limit asks for (cells 19,297 to 32,102, setup +70 to
  -50 ps). That buffering is now off.
* On M4 and M5 the trunks down the spine, through the collector, came out of global
  routing 87 ps later than built, with 104 ps of slew against 54. The trees now take M6
  and M7, and are built to 48 ps, four fifths of the 60 ps limit. They read 58 ps at
  global route on the first try and 47 ps now.
* The repairs padded 2,715 more hold buffers at global route against crosstalk and
  variation. The 5 ps hold margin now stands in the flow's hold uncertainty, and the
  repairs aim just under zero, which ends the padding. Paths into the partitions get
  6 ps more.

The top's own scan chains are stitched again after the tree, leaf by leaf.

==========================  ======================  ======================
Final database (SS)         clk_core                clk_fabric
==========================  ======================  ======================
mean arrival, spread        422.5 ps, 416 to 427    102.3 ps, 100 to 104
worst slew on the tree      45.3 ps                 41.0 ps
partition clock pins        207 to 213 ps ahead
port registers vs mean      payload -4.1 to +4.2,   AHB -2.5 to +1.8 ps
                            FEC -5.6 to +4.2 ps
==========================  ======================  ======================

Stages
------

Figures from the flow's own reports. Setup is at SS with OCV, hold at FF against the
flow's hold uncertainty of 13 ps, which is 5 ps above sign-off's. Overflow is that of
global route, DRC the router's own count. Area is the design area less the eight
partitions (100,038 um2), taps included.

====================  ========  ========  =========  ========  =====  ======  ==========
Stage                 WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC    cells   area (um2)
====================  ========  ========  =========  ========  =====  ======  ==========
place                 +168.2    0         -5.3       0         --     16,084  2,995
clock tree            +63.6     0         +6.3       --        --     19,281  3,280
global route          +121.5    0         +5.9       0         --     19,730  3,322
detailed route        +146.5    0         +6.2       0         0      19,730  3,322
final (with fill)     +146.5    0         +6.2       0         0      19,730  3,322
====================  ========  ========  =========  ========  =====  ======  ==========

Detailed route took 12 s and ended with 0 violations.

Sign-off
--------

The first whole run took 30.5 minutes and ended in SIGNOFF FAIL, with 24 checks passed
and setup +125.2 ps and hold +6.2 ps by sign-off's own extraction. Every item of setup,
hold, slew, capacitance, placement, routing, LVS, power and levels passed. The failing
lines by class, with the first diagnosis of each:

* Structure (``equiv``, ``rtl``): ``4 of 200 outputs differ ... scan_out[32] ...
  scan_out[35]`` and ``4561 of 4579 registers' next states differ``. The top's own scan
  chains are stitched in layout, so the RTL and the synthesized netlist have none. The
  configuration now lists them under ``[[inserted]]``, held at ``scan_en = 0``.
* Crossings: ``215 crossings with no [[crossing]] entry``. The configuration now names
  the six synchronized bits, both reset synchronizers, the held table request and read
  word (qualified by the request and acknowledge synchronizers) and the reset's
  asynchronous assertion into the spine reset and pin registers, each with its reason.
* IR: ``drop/VDD: 2.3773 % (at most 1.5), 16.6 mV at u_partition_0`` and ``drop/VSS:
  2.6439 %``. The supply already entered over the M9 stripes, each a pin along its full
  length, so ``[power]`` needs no sources. Sign-off draws each partition's 61 mA from the
  middle of each of its M6 straps, and the nearest stacks stood 2.3 to 3.7 um off it.
  The top's own cells dropped 3.9 mV (0.55%) at most.
* DRC: ``rule/M7.W.2: 5219 of 'Max. horizontal width of M7 : 640nm'`` and
  ``rule/V6.S.1-2-3: 118995 of 'Min. spacing between V6 : 45nm'``, both in the grid's
  stacks, whose M7 pads took the 1.6 um width of the M9 stripes and whose V6 cuts stood
  34 nm apart. The M9 stripes are now 0.416 um, a width that M7 allows, and the grid's
  vias are cut at a 0.098 um pitch.
* Record: ``runs/signoff.csv has no row for ess_top``. The second run writes it.

The second whole run, on the layout with the new grid, took 25.6 minutes and failed on
``levels`` alone (``ess_partition: no run of its own has judged this GDS``). The partition
had been routed again with its revised port budgets while the top was laid out on its new
views, and its own sign-off of that GDS ended during the top's run. The same run read the
partitions' power from their Liberty alone (9.0 mW in all), so its drop of the supply was
no measure. A third run, once the partition's run had passed, took 23 minutes and ended
in SIGNOFF PASS with all 29 checks passed.

Before and after each fix, from the first and the third run:

==========================  ==========================  ==========================
Item                        first run                   third run
==========================  ==========================  ==========================
equiv, rtl                  4 outputs, 4,561 registers  pass
crossings                   215 unlisted                pass (one by reason only)
IR drop, VDD and VSS        2.38%, 2.64%                0.99%, 0.99% (6.9 mV)
M7.W.2, V6.S.1-2-3          5,219, 118,995 markers      0, 0
setup, hold (worst)         +125.2 ps, +6.2 ps          +143.6 ps, +10.9 ps
power                       353.7 mW                    353.6 mW
wire                        462,510 um                  456,915 um
==========================  ==========================  ==========================

The worst drop lies at the partitions' pins and takes in their own M6 straps from the
stacks to the straps' middles. The top's own cells drop 0.85 mV (VDD) and 1.03 mV (VSS),
0.12% and 0.15%, against 3.9 mV (0.55%) on the first grid. So the top keeps its share
within 1.5% with the partitions' straps counted in it.

Other figures of the third run: setup +143.6 ps (func, SS), +240.4 ps (TT), +293.6 ps
(FF), shift +145.8 ps; hold +25.0 ps (SS), +17.1 ps (TT), +10.9 ps (FF); clock latency
448 ps, skew 34 ps, port skew 16.3 ps, clock slew at TT 30.2 ps; utilization 81.7% with
the partitions; wire on M3, M5 and M7 130, 130 and 101 mm.

Flat timing of the final top with the eight partitions (``make flat-timing``) met at
every port. The thinnest hold is 4 ps, on the scan inputs of partitions 0 and 1, which
sit right behind the north scan pins. Flat timing takes its mean clock arrival over the
partitions' registers too, so every path that starts at a top pin moves with it, and the
partition's model gives those paths over 40 ps.

Not run or not checked
----------------------

The DRC deck ran on 265 of the die's 1,325 windows. Flat timing and the IR figures of the
top rest on the partition's timing model and on its own sign-off's power (43.1 mW each).
The flow's own reports time the partitions by their models alone.
