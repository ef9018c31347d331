.. Written by scripts/handoff_guide.py from the folder's files and checks/

Bugaboo-ESS hand-off, grade-900
===============================

This folder holds ``ess_top`` (243.81 x 520.02 um) and the partition
``ess_partition`` (103.842 x 120.42 um) that it instantiates eight
times, at 900 MHz in the tall outline, as built from commit ab9d531.
With the ASAP7 kit's Liberty and the SRAM's (``fakeram7_128x64.lib``), a timer reads
everything here and nothing else. Each file names what wrote it in its first line.

Files
-----

Each level has the same set, named after the level (``ess_partition`` or ``ess_top``).

=================================  =================================================================================
file                               holds
=================================  =================================================================================
LEVEL.v                            routed netlist (the top's holds the partitions as instances)
LEVEL.spef                         extracted parasitics, one file for every corner
LEVEL.def                          routed layout, from which a metal-only fix starts
LEVEL.gds                          layout (the SRAM as an empty cell, the top with the partition's GDS as instances)
LEVEL.lef                          abstract
constraints/LEVEL_CASE_CORNER.sdc  stand-alone constraints of one timing case and corner
LEVEL_CORNER.lib                   functional model (func and scan_enable cases), corner ss, tt or ff
LEVEL_shift_CORNER.lib             shift model
LEVEL_scan.txt                     scan chains: ports, clock, edge, length, parity and flops in order
LEVEL_spares.tsv                   spare cells: type, place, island, clock and tie nets
LEVEL_power.txt                    power at the full workload, static IR drop and the supply pins
checks/                            the comparisons and checks that each view was held to
budget/, flat/                     the partition's port budget and the flat timing of every port in all eight places
=================================  =================================================================================

Every view of ``ess_top`` that times through a partition was made and checked with the
partition's model of the same corner from ``ess_partition/``:

===================================================================  ==============================
view of ess_top                                                      partition model
===================================================================  ==============================
constraints/ess_top_func_CORNER.sdc, ess_top_scan_enable_CORNER.sdc  ess_partition_CORNER.lib
constraints/ess_top_shift_CORNER.sdc                                 ess_partition_shift_CORNER.lib
ess_top_CORNER.lib                                                   ess_partition_CORNER.lib
ess_top_shift_CORNER.lib                                             ess_partition_shift_CORNER.lib
the top's sign-off, in both of its modes                             ess_partition_CORNER.lib
===================================================================  ==============================

Timing a level
--------------

A timer session reads one corner alone, since a timing view or a reference register of one
corner must not meet the delays of another. In this order:

1. The kit's LVT and SLVT Liberty of the corner and ``fakeram7_128x64.lib``. The SRAM has
   a typical view only, which every corner reads and the constraint files derate by 10%.
2. For ``ess_top``, the partition's model of the same corner from ``ess_partition/``: the
   functional model in the func and scan_enable cases, the shift model in the shift case.
3. The netlist, linked as the level's name.
4. The SPEF.
5. One constraint file, ``constraints/LEVEL_CASE_CORNER.sdc``. It sets every clock
   propagated, and each port delay counts from the register that the block's own sign-off
   took as its clock's mean arrival in that corner (``-reference_pin``).

The kit's Liberty files, by corner:

* SS: ``asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz``, ``asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz``, ``asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz``, ``asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz``, ``asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz``, ``asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz``, ``asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib``, ``asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib``, ``asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz``, ``asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz``
* TT: ``asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz``, ``asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz``, ``asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz``, ``asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz``, ``asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz``, ``asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz``, ``asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib``, ``asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib``, ``asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz``, ``asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz``
* FF: ``asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz``, ``asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz``, ``asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz``, ``asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz``, ``asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz``, ``asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz``, ``asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib``, ``asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib``, ``asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz``, ``asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz``

A session of the top in the shift case at SS, for example, reads the SS Liberty, then
``ess_partition/ess_partition_shift_ss.lib``, ``ess_top/ess_top.v`` (link ``ess_top``),
``ess_top/ess_top.spef`` and ``ess_top/constraints/ess_top_shift_ss.sdc``.

Timing cases
------------

===========  =======  =========  =====================================================================
case         scan_en  test_mode  what it times
===========  =======  =========  =====================================================================
func         0        0          functional operation, with the top's crossings and reset bounds
shift        1        1          scan shift at 10 ns, the tester driving the resets through the bypass
scan_enable  changes  0          scan_en between shift and capture into every enable tree
===========  =======  =========  =====================================================================

What the chip applies
---------------------

* The top's ``rst_core_n`` and ``rst_fabric_n`` are asserted asynchronously and released in
  any order. Inside the block their way to the synchronizers is bound to one core period
  (1,111 ps) with no hold check, which the top's files hold. Each must stay low for at
  least 40 ns and for at least 36 ``clk_core`` and 18 ``clk_fabric`` cycles of running clock
  (interface specification, section "Resets"). The top's models hold no clocked check at
  these pins, and keep the delay arcs from ``rst_core_n`` through the gates beside the pins to
  ``payload_ready`` and ``fec_valid``. The partition's ``rst_core_n`` is a synchronous input,
  timed at its port budget like any other.
* ``scan_en`` changes no sooner than one cycle of each clock after the last active edge of the
  phase that it ends, and then stays stable for two cycles of each clock before the first edge
  of the next (2,222 ps of ``clk_core``, 4,444 ps of ``clk_fabric`` at the functional periods).
  The top's scan_enable files state this as a two-cycle multicycle from ``scan_en`` with no hold
  check. A model's ``scan_en`` arcs are single-cycle, so a session that times the top by its
  model applies the same multicycle.
* The exceptions that a Liberty cell cannot hold, per level and case, as the model
  comparison read them from the constraints:


  The models hold setup and hold at the inputs, clock to output at the outputs, the delay arcs
  through the block and each clock's insertion delay. A Liberty cell cannot hold the
  exceptions below, so the chip applies them itself, in the same case, with the model.
  The functional model serves the func and scan_enable cases, the shift model the shift case.
  ess_top links the partition model of the same corner and kind.

  ess_partition
    func:
      set_case_analysis 0 [get_ports {scan_en}]
    scan_enable:
      no exception or case setting at the ports
    shift:
      set_case_analysis 1 [get_ports {scan_en}]

  ess_top
    func:
      set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n}] -to [list [get_ports {fec_valid}] [get_ports {payload_ready}]] 1111.0000
      set_max_delay -ignore_clock_latency -from [list [get_ports {rst_core_n}] [get_ports {rst_fabric_n}]] 1111.0000
      set_false_path -hold -from [list [get_ports {rst_core_n}] [get_ports {rst_fabric_n}]]
      set_case_analysis 0 [get_ports {scan_en}]
      set_case_analysis 0 [get_ports {test_mode}]
      SS: rst_core_n to unclocked pins, bound by set_max_delay, worst slack 1012.3 ps in the layout, no check in the model
      SS: rst_core_n against clk_core, bound by set_max_delay, worst slack 624.5 ps in the layout, no check in the model
      SS: rst_core_n against clk_fabric, bound by set_max_delay, worst slack 932.3 ps in the layout, no check in the model
      SS: rst_fabric_n to unclocked pins, bound by set_max_delay, worst slack 1075.3 ps in the layout, no check in the model
      SS: rst_fabric_n against clk_fabric, bound by set_max_delay, worst slack 1099.4 ps in the layout, no check in the model
      TT: rst_core_n to unclocked pins, bound by set_max_delay, worst slack 1036.8 ps in the layout, no check in the model
      TT: rst_core_n against clk_core, bound by set_max_delay, worst slack 761.2 ps in the layout, no check in the model
      TT: rst_core_n against clk_fabric, bound by set_max_delay, worst slack 985.5 ps in the layout, no check in the model
      TT: rst_fabric_n to unclocked pins, bound by set_max_delay, worst slack 1084.2 ps in the layout, no check in the model
      TT: rst_fabric_n against clk_fabric, bound by set_max_delay, worst slack 1104.1 ps in the layout, no check in the model
      FF: rst_core_n to unclocked pins, bound by set_max_delay, worst slack 1050.4 ps in the layout, no check in the model
      FF: rst_core_n against clk_core, bound by set_max_delay, worst slack 837.8 ps in the layout, no check in the model
      FF: rst_core_n against clk_fabric, bound by set_max_delay, worst slack 1014.5 ps in the layout, no check in the model
      FF: rst_fabric_n to unclocked pins, bound by set_max_delay, worst slack 1088.9 ps in the layout, no check in the model
      FF: rst_fabric_n against clk_fabric, bound by set_max_delay, worst slack 1103.7 ps in the layout, no check in the model
    scan_enable:
      set_multicycle_path -setup -from [get_ports {scan_en}] 2
      set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n}] -to [list [get_ports {fec_valid}] [get_ports {payload_ready}]] 1111.0000
      set_max_delay -ignore_clock_latency -from [list [get_ports {rst_core_n}] [get_ports {rst_fabric_n}]] 1111.0000
      set_false_path -hold -from [list [get_ports {rst_core_n}] [get_ports {rst_fabric_n}] [get_ports {scan_en}]]
      set_case_analysis 0 [get_ports {test_mode}]
      SS: rst_core_n to unclocked pins, bound by set_max_delay, worst slack 1012.3 ps in the layout, no check in the model
      SS: rst_core_n against clk_core, bound by set_max_delay, worst slack 624.5 ps in the layout, no check in the model
      SS: rst_core_n against clk_fabric, bound by set_max_delay, worst slack 932.3 ps in the layout, no check in the model
      SS: rst_fabric_n to unclocked pins, bound by set_max_delay, worst slack 1075.3 ps in the layout, no check in the model
      SS: rst_fabric_n against clk_fabric, bound by set_max_delay, worst slack 1099.4 ps in the layout, no check in the model
      TT: rst_core_n to unclocked pins, bound by set_max_delay, worst slack 1036.8 ps in the layout, no check in the model
      TT: rst_core_n against clk_core, bound by set_max_delay, worst slack 761.2 ps in the layout, no check in the model
      TT: rst_core_n against clk_fabric, bound by set_max_delay, worst slack 985.5 ps in the layout, no check in the model
      TT: rst_fabric_n to unclocked pins, bound by set_max_delay, worst slack 1084.2 ps in the layout, no check in the model
      TT: rst_fabric_n against clk_fabric, bound by set_max_delay, worst slack 1104.1 ps in the layout, no check in the model
      FF: rst_core_n to unclocked pins, bound by set_max_delay, worst slack 1050.4 ps in the layout, no check in the model
      FF: rst_core_n against clk_core, bound by set_max_delay, worst slack 837.8 ps in the layout, no check in the model
      FF: rst_core_n against clk_fabric, bound by set_max_delay, worst slack 1014.5 ps in the layout, no check in the model
      FF: rst_fabric_n to unclocked pins, bound by set_max_delay, worst slack 1088.9 ps in the layout, no check in the model
      FF: rst_fabric_n against clk_fabric, bound by set_max_delay, worst slack 1103.7 ps in the layout, no check in the model
    shift:
      set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n}] -to [list [get_ports {fec_valid}] [get_ports {payload_ready}]] 1111.0000
      set_max_delay -ignore_clock_latency -from [list [get_ports {rst_core_n}] [get_ports {rst_fabric_n}]] 1111.0000
      set_false_path -hold -from [list [get_ports {rst_core_n}] [get_ports {rst_fabric_n}]]
      set_false_path -from [get_ports {rst_core_n}] -to [list [get_ports {fec_valid}] [get_ports {payload_ready}]]
      set_case_analysis 1 [get_ports {scan_en}]
      set_case_analysis 1 [get_ports {test_mode}]
      SS: rst_core_n against clk_core, bound by set_max_delay, worst slack 625.1 ps in the layout, no check in the model
      SS: rst_core_n against clk_fabric, bound by set_max_delay, worst slack 925.4 ps in the layout, no check in the model
      SS: rst_fabric_n against clk_fabric, bound by set_max_delay, worst slack 220.5 ps in the layout, no check in the model
      TT: rst_core_n against clk_core, bound by set_max_delay, worst slack 759.0 ps in the layout, no check in the model
      TT: rst_core_n against clk_fabric, bound by set_max_delay, worst slack 980.8 ps in the layout, no check in the model
      TT: rst_fabric_n against clk_fabric, bound by set_max_delay, worst slack 490.7 ps in the layout, no check in the model
      FF: rst_core_n against clk_core, bound by set_max_delay, worst slack 832.4 ps in the layout, no check in the model
      FF: rst_core_n against clk_fabric, bound by set_max_delay, worst slack 1010.9 ps in the layout, no check in the model
      FF: rst_fabric_n against clk_fabric, bound by set_max_delay, worst slack 641.9 ps in the layout, no check in the model

  The reset pins of ess_top assert asynchronously into the reset synchronizers. Their model
  holds no setup, hold, recovery or removal check; the bound of one core period on the
  assertion (set_max_delay above) and the reset length are for the chip to apply. The
  delay arcs from rst_core_n through the pin gates to payload_ready and fec_valid stay.
  The two-cycle change of scan_en (set_multicycle_path 2 above, no hold check) applies
  at ess_top; the partition's scan_en keeps one clk_core cycle from the spine.
  The model writer keeps exceptions given with -from alone, so one with -to or -through
  (the crossings of ess_top) is left out of the model, which can only make it tighter;
  the comparison finds every port within 2 ps all the same.

How each view was held
----------------------

Every figure below comes from the build that wrote this folder (``make handoff``), and the
reports in ``checks/`` hold every port.

Stand-alone constraints. A session of the checkout (routed netlist, this SPEF, the checkout's
constraints) against a session in an empty folder that reads only this folder and the
kit's Liberty: worst setup and hold at every port, the port delays with their reference pins,
and the worst internal setup and hold, each held to 1 ps. Largest difference in ps:

=============  ===========  ====  ====  ====  =====
level          case         SS    TT    FF    ports
=============  ===========  ====  ====  ====  =====
ess_partition  func         0.00  0.00  0.00  270
ess_partition  shift        0.00  0.00  0.00  270
ess_partition  scan_enable  0.00  0.00  0.00  270
ess_top        func         0.00  0.00  0.00  431
ess_top        shift        0.00  0.00  0.00  431
ess_top        scan_enable  0.00  0.00  0.00  431
=============  ===========  ====  ====  ====  =====

Timing models. Each model against the routed level timed in its own case and corner on
this SPEF (the top with the partition's model of the same case and corner): setup and hold
at every input, clock to output, delay arcs and insertion delays, each held to 2 ps. TT is
no sign-off corner, so TT is held to a TT session of the same kind. Largest difference in ps
(model minus layout):

=============  ===========  =====  =====  =====  =====
level          case         SS     TT     FF     ports
=============  ===========  =====  =====  =====  =====
ess_partition  func         +0.62  +0.36  +0.23  267
ess_partition  shift        +0.62  +0.36  +0.23  267
ess_partition  scan_enable  +0.62  +0.36  +0.23  268
ess_top        func         +0.83  +0.41  +0.54  418
ess_top        shift        +0.82  +0.41  +0.53  418
ess_top        scan_enable  +0.83  +0.41  +0.54  419
=============  ===========  =====  =====  =====  =====

Scan. The scan shift test of the routed netlists is driven from the descriptions and checks
every flop's state: ``ess_partition`` PASS with 4 chains and 5,665 flops, ``ess_top`` PASS with 36 chains and 49,889 flops.

Spares and DEF. The spare check runs on the shipped DEF, and the list holds exactly the
spares it counts: ``ess_partition`` PASS, ``ess_top`` PASS.

Power. From the sign-off report of each level's configuration (estimates, since the SRAM's
view is typical only):

=============  =============  ==========  ===============  ===============
level          configuration  power (mW)  IR drop VDD (%)  IR drop VSS (%)
=============  =============  ==========  ===============  ===============
ess_partition  ess_partition  43.24       0.548            0.599
ess_top        ess_top        355.14      0.993            0.993
=============  =============  ==========  ===============  ===============
