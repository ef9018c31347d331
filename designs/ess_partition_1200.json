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
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "+test=workload +period_ns=0.833 +fabric_ns=2.222",
      "+test=restart +phase=all +period_ns=0.833 +fabric_ns=2.222",
      "+test=backpressure +seed=1 +period_ns=0.833 +fabric_ns=2.222",
      "+test=ahb +seed=2 +period_ns=0.833 +fabric_ns=2.222",
      "+test=bad_index +seed=3 +period_ns=0.833 +fabric_ns=2.222",
      "+test=reset_core +seed=4 +period_ns=0.833 +fabric_ns=2.222",
      "+test=reset_fabric +seed=5 +period_ns=0.833 +fabric_ns=2.222",
      "+test=reset_table +seed=6 +period_ns=0.833 +fabric_ns=2.222",
      "+test=start +seed=7 +period_ns=0.833 +fabric_ns=2.222",
      "+test=drain +seed=8 +period_ns=0.833 +fabric_ns=2.222",
      "+test=table_words +seed=9 +period_ns=0.833 +fabric_ns=2.222",
      "+test=access_error +seed=10 +period_ns=0.833 +fabric_ns=2.222"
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
      "constraints/grade_1200.sdc",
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
