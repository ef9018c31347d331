Partition placement
===================

This is the first layout of ``ess_partition``, made with the flow that commit eaa2a57
added. ``make partition`` (the same as ``partition-place``) ran the floorplan, grid,
pins, scan flop swap, global placement, chain stitching and placement stages, each from
the database of the one before, and ``make partition-congestion`` ran a global route of
the placed design for its overflow. At that commit ``CORE_WIDTH`` was empty, so the
floorplan sized the core from the netlist at 53% utilization, and ``THREADS`` defaulted
to 8. No surviving file says which thread count the run used.

Global placement was timing-driven against a virtual clock tree and routability-driven,
at a target density of 0.60. The place stage then buffered the ports, repaired slew,
capacitance and fanout, repaired setup at the slow corner with no margin and ran
detailed placement. Timing used the functional constraints of commit f7b0435 with ideal
clocks and with ``scan_en`` left free and given a whole cycle. Setup was taken at SS
with 5% OCV and 10% on the typical-only SRAM, and hold at SS and FF.

What is left of the run
-----------------------

The runs table gives this run +209.3 ps of setup slack, no negative slack, a hold slack
of -0.4 ps, no global-route overflow and 6,500 um2 of design area. We could not find
where these figures came from. The commit message gives none, the commit holds only
scripts, and no log or report of the run is left under ``build/``. The placement reports
in ``build/partition/reports`` and ``build/partition-prebudget/reports`` come from reruns
at 01:06 and 00:06 on 24 December, with a later flow. The oldest partition files there,
an early sign-off of a placed DEF (22:20 on 23 December, five early checks passed) and a
picture of the placed partition (22:21), were made after commits dfe1565 and 26088ac had
changed the chain stitching and the floorplan. So none of them can stand for this run.
Its figures below rest on the runs table alone, and no worst path of it is known.

Decision
--------

The run led to no change of the placement. The next commit, a38a917, left the placement
scripts as they were apart from a table of the worst path per pipeline stage. It added
the clock tree stage, global route with repair on the routed wires, and ``scan_en``
timed from the mean clock arrival once the tree is built. The global route of that flow
kept +170.4 ps of setup slack and +9.3 ps of hold slack at FF (runs/partition-route.rst).

Two faults of the floorplan that eaa2a57 added came to light only at later stages. Banks
placed at multiples of the row height stood off the M4 track pitch, so the first
detailed route found no access to 828 SRAM pins (commit 76dc5d2). The global route's
tightest gcell, at the bank 2 pins, was at 104% of what detailed routing can fill until
half-density strips beside the SRAM pin edges took it under 99% (commit 26088ac).

===========================  =======  ========  ========  ===========  ========  ==========
Stage                        commit   WNS (ps)  TNS (ps)  hold (ps)    overflow  area (um2)
===========================  =======  ========  ========  ===========  ========  ==========
placement (runs table)       eaa2a57  +209.3    0         -0.4         0         6,500
global route                 a38a917  +170.4    0         +26.0/+9.3   0         6,531
placement rerun, 00:06       none     +172.7    0         +6.4/-2.3    not run   6,451
===========================  =======  ========  ========  ===========  ========  ==========

Hold is given as SS/FF where both are known. The global route row comes from
runs/partition-route.rst, and the rerun row from
``build/partition-prebudget/reports/7_place.summary.txt`` (20,508 cells, 245 of them
SLVT). The rerun shows what the placement stage gave with the flow of 24 December. It is
not a figure of this commit.

Not checked: the figures of this run, its cell count and SLVT share, and whether the
early sign-off was run on its DEF.
