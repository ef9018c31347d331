Start phases on the release 1.2 and 1.3 RTL
===========================================

The testbench of release 1.3 (commit 778519a) drives the workload at each start
phase on purpose (``+test=workload +phase=K``; the runs list holds ``+test=restart
+phase=all``, which runs the same workload at each phase before its restarts).
Each run prints the phase it drove and the edge from which the core saw ENABLE,
and fails if it landed elsewhere. The runs below are four-state simulations of
the testbench (``tools/simulate.sh``), once on the RTL of release 1.2 (commit ``81c8423`` with its
ACCESS_ERROR patch) and once on the RTL of commit 778519a. Lines are the runs'
own output, the command line of each shortened to its arguments.

Phase 0 passes on both. On release 1.2 phases 1, 2 and 3 each fail with their
own signature: latency 139, 138 or 137 cycles before one 4-cycle gap on
``fec_valid`` (before pair 96, 64 or 32) and 143, 142 or 141 after it, and
``payload_ready`` rising 3, 2 or 1 edges before the edge that the start rule
gives. On release 1.3
all four give 140 cycles for every pair and no gap.

Release 1.2 RTL
---------------

::

    run +test=workload +phase=0 on the release 1.2 RTL
    [0.000 ns] test workload seed 1, clk_core 1.1110 ns, clk_fabric 2.2220 ns, resets 40.002 ns, phase 0
    [23394.021 ns] ENABLE set: the core sees it from edge 23 from the core reset's release, phase 0
    [25870.441 ns] workload at phase 0 driven to phase 0, started at phase 0 (ENABLE seen from edge 23)
    [25870.441 ns] workload at phase 0: 2048 beats in 2048 cycles, payload-to-fec latency 140 to 140 cycles
    [25905.437 ns] phases 0/1/2/3 reached: ENABLE set 1/0/0/0, CTRL writes keeping ENABLE 0/0/0/0, ENABLE cleared in traffic 0/0/0/0, fabric resets in traffic 0/0/0/0, core resets in traffic 0/0/0/0
    BENCH PASS

    run +test=workload +phase=1 on the release 1.2 RTL
    [0.000 ns] test workload seed 1, clk_core 1.1110 ns, clk_fabric 2.2220 ns, resets 40.002 ns, phase 1
    [23394.021 ns] ENABLE set: the core sees it from edge 24 from the core reset's release, phase 1
    BENCH FAIL at 23396.244 ns: payload_ready rose at edge 25 from the core reset's release, expected at edge 28 (0 pairs since the core reset, 0 bits left)
    BENCH FAIL at 23550.673 ns: pair 0 offered 139 cycles after it was complete, with fec_ready high: outside 140 to 143
    BENCH FAIL at 23550.673 ns: pair 0 of a steady stream offered 139 cycles after it was complete, not 140
    BENCH FAIL at 23661.772 ns: gap of 4 cycles on fec_valid before pair 96 of a steady stream
    [25873.773 ns] workload at phase 1 driven to phase 1, started at phase 1 (ENABLE seen from edge 24)
    BENCH FAIL at 25873.773 ns: workload at phase 1: 1 bubbles on fec_valid in steady state, the first at cycle 21298
    [25873.773 ns] workload at phase 1: 2048 beats in 2052 cycles, payload-to-fec latency 139 to 143 cycles
    BENCH FAIL at 25873.773 ns: workload at phase 1: 57.493 amplitudes per ns in steady state, below 57.6
    BENCH FAIL at 25873.773 ns: workload at phase 1: payload-to-fec latency 139 to 143 cycles, the specification gives 140 for every pair
    [25907.659 ns] phases 0/1/2/3 reached: ENABLE set 0/1/0/0, CTRL writes keeping ENABLE 0/0/0/0, ENABLE cleared in traffic 0/0/0/0, fabric resets in traffic 0/0/0/0, core resets in traffic 0/0/0/0
    BENCH FAIL at 25907.659 ns: 2048 pairs of steady streams offered 139 to 143 cycles after they were complete, not 140
    BENCH FAIL at 25907.659 ns: 96 pairs offered outside 140 to 143 cycles after they were complete, with fec_ready high
    BENCH FAIL at 25907.659 ns: 1 gaps on fec_valid within steady streams
    BENCH FAIL: stopped after 10 errors

    run +test=workload +phase=2 on the release 1.2 RTL
    [0.000 ns] test workload seed 1, clk_core 1.1110 ns, clk_fabric 2.2220 ns, resets 40.002 ns, phase 2
    [23396.244 ns] ENABLE set: the core sees it from edge 25 from the core reset's release, phase 2
    BENCH FAIL at 23398.465 ns: payload_ready rose at edge 26 from the core reset's release, expected at edge 28 (0 pairs since the core reset, 0 bits left)
    BENCH FAIL at 23551.784 ns: pair 0 offered 138 cycles after it was complete, with fec_ready high: outside 140 to 143
    BENCH FAIL at 23551.784 ns: pair 0 of a steady stream offered 138 cycles after it was complete, not 140
    BENCH FAIL at 23627.331 ns: gap of 4 cycles on fec_valid before pair 64 of a steady stream
    [25874.884 ns] workload at phase 2 driven to phase 2, started at phase 2 (ENABLE seen from edge 25)
    BENCH FAIL at 25874.884 ns: workload at phase 2: 1 bubbles on fec_valid in steady state, the first at cycle 21267
    [25874.884 ns] workload at phase 2: 2048 beats in 2052 cycles, payload-to-fec latency 138 to 142 cycles
    BENCH FAIL at 25874.884 ns: workload at phase 2: 57.493 amplitudes per ns in steady state, below 57.6
    BENCH FAIL at 25874.884 ns: workload at phase 2: payload-to-fec latency 138 to 142 cycles, the specification gives 140 for every pair
    [25909.881 ns] phases 0/1/2/3 reached: ENABLE set 0/0/1/0, CTRL writes keeping ENABLE 0/0/0/0, ENABLE cleared in traffic 0/0/0/0, fabric resets in traffic 0/0/0/0, core resets in traffic 0/0/0/0
    BENCH FAIL at 25909.881 ns: 2048 pairs of steady streams offered 138 to 142 cycles after they were complete, not 140
    BENCH FAIL at 25909.881 ns: 64 pairs offered outside 140 to 143 cycles after they were complete, with fec_ready high
    BENCH FAIL at 25909.881 ns: 1 gaps on fec_valid within steady streams
    BENCH FAIL: stopped after 10 errors

    run +test=workload +phase=3 on the release 1.2 RTL
    [0.000 ns] test workload seed 1, clk_core 1.1110 ns, clk_fabric 2.2220 ns, resets 40.002 ns, phase 3
    [23391.800 ns] ENABLE set: the core sees it from edge 22 from the core reset's release, phase 3
    BENCH FAIL at 23394.021 ns: payload_ready rose at edge 23 from the core reset's release, expected at edge 24 (0 pairs since the core reset, 0 bits left)
    BENCH FAIL at 23546.229 ns: pair 0 offered 137 cycles after it was complete, with fec_ready high: outside 140 to 143
    BENCH FAIL at 23546.229 ns: pair 0 of a steady stream offered 137 cycles after it was complete, not 140
    BENCH FAIL at 23586.224 ns: gap of 4 cycles on fec_valid before pair 32 of a steady stream
    [25869.329 ns] workload at phase 3 driven to phase 3, started at phase 3 (ENABLE seen from edge 22)
    BENCH FAIL at 25869.329 ns: workload at phase 3: 1 bubbles on fec_valid in steady state, the first at cycle 21230
    [25869.329 ns] workload at phase 3: 2048 beats in 2052 cycles, payload-to-fec latency 137 to 141 cycles
    BENCH FAIL at 25869.329 ns: workload at phase 3: 57.493 amplitudes per ns in steady state, below 57.6
    BENCH FAIL at 25869.329 ns: workload at phase 3: payload-to-fec latency 137 to 141 cycles, the specification gives 140 for every pair
    [25903.215 ns] phases 0/1/2/3 reached: ENABLE set 0/0/0/1, CTRL writes keeping ENABLE 0/0/0/0, ENABLE cleared in traffic 0/0/0/0, fabric resets in traffic 0/0/0/0, core resets in traffic 0/0/0/0
    BENCH FAIL at 25903.215 ns: 2048 pairs of steady streams offered 137 to 141 cycles after they were complete, not 140
    BENCH FAIL at 25903.215 ns: 32 pairs offered outside 140 to 143 cycles after they were complete, with fec_ready high
    BENCH FAIL at 25903.215 ns: 1 gaps on fec_valid within steady streams
    BENCH FAIL: stopped after 10 errors

Release 1.3 RTL
---------------

::

    run +test=workload +phase=0 on the release 1.3 RTL
    [0.000 ns] test workload seed 1, clk_core 1.1110 ns, clk_fabric 2.2220 ns, resets 40.002 ns, phase 0
    [23394.021 ns] ENABLE set: the core sees it from edge 23 from the core reset's release, phase 0
    [25870.441 ns] workload at phase 0 driven to phase 0, started at phase 0 (ENABLE seen from edge 23)
    [25870.441 ns] workload at phase 0: 2048 beats in 2048 cycles, payload-to-fec latency 140 to 140 cycles
    [25905.437 ns] phases 0/1/2/3 reached: ENABLE set 1/0/0/0, CTRL writes keeping ENABLE 0/0/0/0, ENABLE cleared in traffic 0/0/0/0, fabric resets in traffic 0/0/0/0, core resets in traffic 0/0/0/0
    BENCH PASS

    run +test=workload +phase=1 on the release 1.3 RTL
    [0.000 ns] test workload seed 1, clk_core 1.1110 ns, clk_fabric 2.2220 ns, resets 40.002 ns, phase 1
    [23394.021 ns] ENABLE set: the core sees it from edge 24 from the core reset's release, phase 1
    [25873.773 ns] workload at phase 1 driven to phase 1, started at phase 1 (ENABLE seen from edge 24)
    [25873.773 ns] workload at phase 1: 2048 beats in 2048 cycles, payload-to-fec latency 140 to 140 cycles
    [25907.659 ns] phases 0/1/2/3 reached: ENABLE set 0/1/0/0, CTRL writes keeping ENABLE 0/0/0/0, ENABLE cleared in traffic 0/0/0/0, fabric resets in traffic 0/0/0/0, core resets in traffic 0/0/0/0
    BENCH PASS

    run +test=workload +phase=2 on the release 1.3 RTL
    [0.000 ns] test workload seed 1, clk_core 1.1110 ns, clk_fabric 2.2220 ns, resets 40.002 ns, phase 2
    [23396.244 ns] ENABLE set: the core sees it from edge 25 from the core reset's release, phase 2
    [25874.884 ns] workload at phase 2 driven to phase 2, started at phase 2 (ENABLE seen from edge 25)
    [25874.884 ns] workload at phase 2: 2048 beats in 2048 cycles, payload-to-fec latency 140 to 140 cycles
    [25909.881 ns] phases 0/1/2/3 reached: ENABLE set 0/0/1/0, CTRL writes keeping ENABLE 0/0/0/0, ENABLE cleared in traffic 0/0/0/0, fabric resets in traffic 0/0/0/0, core resets in traffic 0/0/0/0
    BENCH PASS

    run +test=workload +phase=3 on the release 1.3 RTL
    [0.000 ns] test workload seed 1, clk_core 1.1110 ns, clk_fabric 2.2220 ns, resets 40.002 ns, phase 3
    [23391.800 ns] ENABLE set: the core sees it from edge 22 from the core reset's release, phase 3
    [25869.329 ns] workload at phase 3 driven to phase 3, started at phase 3 (ENABLE seen from edge 22)
    [25869.329 ns] workload at phase 3: 2048 beats in 2048 cycles, payload-to-fec latency 140 to 140 cycles
    [25903.215 ns] phases 0/1/2/3 reached: ENABLE set 0/0/0/1, CTRL writes keeping ENABLE 0/0/0/0, ENABLE cleared in traffic 0/0/0/0, fabric resets in traffic 0/0/0/0, core resets in traffic 0/0/0/0
    BENCH PASS
