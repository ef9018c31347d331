Runs
====

One row for each run that decided something, newest last. Setup is the worst slack at
SS with 5% OCV; hold is the worst of SS and FF. Figures from the flow's own reports
unless the stage says sign-off. Overflow is that of global route, DRC the router's count
(the deck's count where the stage says so). Area is the design area: cells, taps and
SRAMs for the partition, the spine's cells and taps for the top. Paths through the SRAMs
rest on their typical-only view, so those figures are estimates. The records behind the
rows are the ``.rst`` and ``.txt`` files beside this one.

.. list-table::
   :header-rows: 1
   :widths: 14 24 10 9 7 12 9 10 10

   * - commit
     - level and stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - eaa2a57
     - partition, placement
     - +209.3
     - 0
     - -0.4
     - 0
     - --
     - 6,500
     - partition-place.rst
   * - a38a917
     - partition, global route
     - +170.4
     - 0
     - +9.3
     - 0
     - --
     - 6,531
     - partition-route.rst
   * - 76dc5d2
     - partition, detailed route stopped (828 SRAM pins off the M4 tracks)
     - --
     - --
     - --
     - 0
     - failed
     - 6,542
     - partition-route.rst
   * - 43a10ee
     - partition, sign-off (FAIL on gatesim and structure)
     - +176.5
     - 0
     - +8.0
     - 0
     - 0
     - 6,481
     - partition-route.rst
   * - 72a0aa3
     - top, placement
     - +45.5
     - 0
     - +7.1
     - 657 gcell edges short
     - --
     - 3,026
     - top-place.rst
   * - 3f5cb10
     - top, placement (collector and dispatcher boxes moved, north scan pins)
     - +127.7
     - 0
     - -0.1 (ideal clocks)
     - 2 gcell edges short
     - --
     - 3,021
     - top-place.rst
   * - d024364
     - top, final GDS (collector FIFOs by row, trees on M6 and M7)
     - +146.5
     - 0
     - +6.2
     - 0
     - 0
     - 3,322
     - top-route.rst
   * - 6c7b1bc
     - top, sign-off (FAIL on equiv, rtl, crossings, IR, DRC of the grid)
     - +125.2
     - 0
     - +6.2
     - 0
     - 124,214 (deck)
     - 3,322
     - top-route.rst
   * - eee4c7c
     - both levels, flat timing in all eight places and the budget revision (every port meets)
     - +176.0 (partition ports)
     - 0
     - +0.8
     - --
     - --
     - --
     - flat-timing.rst
   * - e22736e
     - partition, sign-off PASS with the revised budget set
     - +175.6
     - 0
     - +6.6
     - 0
     - 0
     - 6,473
     - ess_partition-signoff.txt
   * - f40e2b9
     - partition, sign-off PASS on the frozen outline
     - +175.6
     - 0
     - +6.6
     - 0
     - 0
     - 6,473
     - ess_partition-signoff.txt
   * - cad0328
     - top, sign-off PASS (grid astride the partitions, crossings and scan listed)
     - +143.6
     - 0
     - +10.9
     - 0
     - 0
     - 3,171
     - top-route.rst, ess_top-signoff.txt
   * - 34e9c86
     - both levels, ``make signoff`` from a clean checkout: SIGNOFF PASS at both levels and every own script passed
     - +175.6 / +143.6
     - 0
     - +6.6 / +10.9
     - 0
     - 0
     - 6,473 / 3,171
     - release-signoff.txt
   * - 0511821
     - both levels rebuilt (partition tree to the 60 ps clock-path limit, partition models on extracted wires), sign-off PASS with ``--record``
     - +180.8 / +176.0
     - 0
     - +8.3 / +4.9
     - 0
     - 0
     - 6,549 / 2,979
     - closure-signoff.rst, ess_partition-signoff.txt, ess_top-signoff.txt
   * - fd5db1c
     - Release 1.0: ``make signoff`` and ``signoff run --release`` at both levels from a clean checkout, SIGNOFF PASS, every own script passed, ``make handoff`` (58 min)
     - +180.8 / +176.0
     - 0
     - +8.3 / +4.9
     - 0
     - 0
     - 6,549 / 2,979
     - release-1.0.rst
   * - 5347e03
     - both levels with spare islands, sign-off PASS with ``--record``
     - +174.6 / +178.5
     - 0
     - +8.6 / +7.7
     - 0
     - 0
     - 6,575 / 3,024
     - spares-1.1.rst, ess_partition-signoff.txt, ess_top-signoff.txt
   * - 5347e03
     - both levels, metal-only spare trial on the spare layouts: frozen, routing, lvs, drc and slack pass (SIGNOFF PARTIAL)
     - +174.6 / +178.5
     - 0
     - +8.6 / +7.7
     - --
     - 0
     - --
     - eco-trial.rst
   * - 6470778
     - Release 1.1: ``make signoff``, ``signoff run --release`` at both levels, ``make handoff`` and ``make pins-compare`` from a clean checkout, SIGNOFF PASS, every own script passed (53 min)
     - +174.6 / +178.5
     - 0
     - +8.6 / +7.7
     - 0
     - 0
     - 6,575 / 3,024
     - release-1.1.rst
   * - a39f1fd
     - top, metal fix of release 1.2 on the release 1.1 top (``make fix-top``): 9 spares of t11 wired, 22 nets rerouted, none moved; the fixed top ``ess_top_fix`` signed off, SIGNOFF PASS with ``--record``
     - +174.6 / +178.1
     - 0
     - +8.6 / +7.6
     - --
     - 0
     - 6,575 / 3,024
     - fix-1.2.rst, ess_top_fix-signoff.txt
   * - 81c8423
     - Release 1.2: ``make signoff`` (partition, release 1.1 top, patches, metal fix, sign-off of ``ess_partition`` and ``ess_top_fix``, own scripts), ``signoff run --release`` on both, ``make handoff`` from a clean checkout, SIGNOFF PASS, every own script passed (57 min)
     - +174.6 / +178.1
     - 0
     - +8.6 / +7.6
     - 0
     - 0
     - 6,575 / 3,024
     - release-1.2.rst
   * - 837279b
     - top of release 1.3, new layout from the RTL of 1.3 (``make top-final``): pins placed from the release 1.2 abstract, input-port buffers kept, setup into the partitions repaired 30 ps past the budget; ``ess_top`` SIGNOFF PASS with ``--record`` (29 checks), ``ess_partition`` SIGNOFF PASS again with the RTL and testbench of 1.3, every own script passed
     - +174.6 / +148.2
     - 0
     - +8.6 / +3.3
     - 2 tracks on 2 edges (router 0 DRC)
     - 0
     - 6,575 / 3,006
     - ess_top-signoff.txt, ess_partition-signoff.txt, bench-phases.rst, frame-check.txt, hold-model-1.3.txt, top-model-1.3.txt
   * - 44b1332
     - Release 1.3: ``make signoff`` (both levels from RTL, sign-off of ``ess_partition`` and ``ess_top``, own scripts), ``signoff run --release`` on both, ``make handoff`` from a clean checkout, SIGNOFF PASS, every own script passed (53 min)
     - +174.6 / +148.2
     - 0
     - +8.6 / +3.3
     - 2 tracks on 2 edges (router 0 DRC)
     - 0
     - 6,575 / 3,006
     - release-1.3.rst
   * - 50d3ecf
     - speed grade 1200, baseline: both levels from the RTL of release 1.3 at 0.833 ns through placement, first budget set (``make path-classes``)
     - +90.7 / -106.7
     - 0 / -231.5
     - +11.0 / -2.4
     - --
     - --
     - 6,524 / --
     - grade-1200-baseline.txt, grade-1200.rst
   * - 9635885
     - speed grade 1200, build 4: scan budgets revised once from flat timing, hold margin on partition outputs, partition pins from the release 1.2 abstract, one clock-tree pin buffered at global route; ``ess_partition_1200`` and ``ess_top_1200`` SIGNOFF PASS with ``--record``, every own script passed at the grade; the 900 MHz layouts rebuilt equal release 1.3's
     - +31.5 / +15.6
     - 0
     - +8.7 / +6.1
     - 0 (router 0 DRC)
     - 0
     - 6,628 / 3,019
     - grade-1200.rst, ess_partition_1200-signoff.txt, ess_top_1200-signoff.txt
   * - f0991bb
     - Release 1.4: ``make signoff`` (both grades from RTL, sign-off of both levels at each, own scripts at each), ``signoff run --release`` on ``ess_partition``, ``ess_top``, ``ess_partition_1200`` and ``ess_top_1200``, ``make handoff`` from a clean checkout, SIGNOFF PASS on all four, every own script passed (109 min)
     - +174.6 / +148.2; 1200: +31.5 / +15.6
     - 0
     - +8.6 / +3.3; 1200: +8.7 / +6.1
     - 2 tracks on 2 edges; 1200: 0 (router 0 DRC)
     - 0
     - 6,575 / 3,006; 1200: 6,628 / 3,019
     - release-1.4.rst
   * - fa89206
     - square outline, baseline: both levels at placement in the square outline, first budget set (``make path-classes``, ``make partition-read-wires``)
     - +215.5 / +213.2
     - 0
     - +12.9 / --
     - 0
     - --
     - 6,507 / --
     - square-baseline.txt, square-outline.rst
   * - d94f0a4
     - square outline, build 8: banks in two rows, deeper collector box, pin strips off before fill, M6 straps at 2.7 um, port strip held, scan stitching keeps repair buffers' inputs; ``ess_partition_square`` and ``ess_top_square`` SIGNOFF PASS with ``--record``, every own script passed; first budget set kept by flat timing; tall layouts at both grades equal release 1.4's
     - +168.4 / +158.8
     - 0
     - +6.8 / +10.5
     - 0 (router 0 DRC)
     - 0
     - 12,542 / 125,370 (dies)
     - square-outline.rst, square-flat-ports.txt, ess_partition_square-signoff.txt, ess_top_square-signoff.txt
   * - 8989659
     - Release 1.5: ``make signoff`` of the square outline and the tall outline at both grades from a clean checkout, ``signoff run --release`` SIGNOFF PASS on all six configurations, ``make handoff`` (135 min); layouts equal release 1.4's and the recorded square build
     - +174.6 / +148.2; 1200: +31.5 / +15.6; square: +168.4 / +158.8
     - 0
     - +8.6 / +3.3; 1200: +8.7 / +6.1; square: +6.8 / +10.5
     - --
     - 0
     - --
     - release-1.5.rst
   * - e00ceee
     - table read-latency rule proved on the bridge, stations, partitions and collector (``make table-latency-proof``, 3.5 min); ``make mutant-equiv`` rests on it
     - --
     - --
     - --
     - --
     - --
     - --
     - table-latency-proof.rst, mutants-h3.rst
   * - ab9d531
     - Release 1.6: the stand-alone hand-off; ``make signoff`` of all three builds from a clean checkout, ``signoff run --release`` SIGNOFF PASS on all six configurations, ``make handoff`` with every stand-alone and model comparison held (138 min); every layout equal to release 1.5's
     - as release 1.5
     - 0
     - as release 1.5
     - --
     - 0
     - --
     - release-1.6.rst, spine-cut.txt
   * - 511547a
     - Release 1.7: each SRAM counted once, sign-off's extraction in the hand-off, new tops; ``signoff run --release`` SIGNOFF PASS on all six configurations; three own checks missed (square port skew, 1.2 GHz flat hold at the top's ports and its model check); ``grade-1200`` not written
     - +172.8 (top), +31.5 (1200 partition)
     - 0
     - +6.0 (top), +2.6 (square top)
     - --
     - 0
     - --
     - release-1.7.rst, handoff-signoff-timing.rst
   * - d13b405
     - Release 1.7.1: flat timing from the top's own reference registers, the model check with the output pin's capacitance, the square top's clock trims, the top's files from sign-off's reference registers; ``make signoff`` of all three builds with every step passed, SIGNOFF PASS on all six with ``--release``, ``make handoff`` with all three folders (85 min)
     - as release 1.7 (square top +156.8)
     - 0
     - as release 1.7 (square top +2.1)
     - --
     - 0
     - --
     - release-1.7.1.rst, ess_top_square-signoff.txt, handoff-signoff-tt.txt
   * - 56045fa
     - Release 1.8: the slave's fabric reset register and the TABLE_DATA_HI load at the ending edge, three new tops, the square top's clock trims revised; ``make signoff`` of all three builds with every step passed, SIGNOFF PASS on all six with ``--release``, ``make handoff`` with all three folders (116 min)
     - +171.3 (top), +44.8 (1200 top), +170.4 (square top)
     - 0
     - +2.0 (top), +3.7 (1200 top), +9.7 (square top)
     - --
     - 0
     - --
     - release-1.8.rst, ess_top-signoff.txt, ess_top_1200-signoff.txt, ess_top_square-signoff.txt
