{
  "top": "ess_partition",
  "files": [
    "rtl/ess_partition.sv",
    "rtl/ess_lane.sv",
    "rtl/ess_addr_crossbar.sv",
    "rtl/ess_read_crossbar.sv",
    "rtl/ess_block_assembly.sv",
    "rtl/ess_table_port.sv",
    "rtl/ess_fifo.sv",
    "rtl/ess_sram_128x64.sv",
    "rtl/ess_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ess_tb",
    "files": [
      "rtl/ess_ahb_slave.sv",
      "rtl/ess_collector.sv",
      "rtl/ess_core_status.sv",
      "rtl/ess_dispatcher.sv",
      "rtl/ess_fec_buffer.sv",
      "rtl/ess_gearbox.sv",
      "rtl/ess_payload_buffer.sv",
      "rtl/ess_reset_sync.sv",
      "rtl/ess_spine_reset.sv",
      "rtl/ess_spine_station.sv",
      "rtl/ess_sync.sv",
      "rtl/ess_table_bridge.sv",
      "rtl/ess_top.sv",
      "tb/ess_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_partition_0",
    "plusargs": [
      "+test=workload",
      "+test=restart +phase=all",
      "+test=backpressure +seed=1",
      "+test=ahb +seed=2",
      "+test=bad_index +seed=3",
      "+test=reset_core +seed=4",
      "+test=reset_fabric +seed=5",
      "+test=reset_table +seed=6",
      "+test=start +seed=7",
      "+test=drain +seed=8",
      "+test=table_words +seed=9",
      "+test=access_error +seed=10"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ess_model.py",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/grade_900.sdc",
      "constraints/outline_square.sdc",
      "constraints/ess_partition_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_amplitudes_per_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
