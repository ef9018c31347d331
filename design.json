{
  "top": "ess_top",
  "files": [
    "rtl/ess_addr_crossbar.sv",
    "rtl/ess_ahb_slave.sv",
    "rtl/ess_block_assembly.sv",
    "rtl/ess_clock_gate.sv",
    "rtl/ess_collector.sv",
    "rtl/ess_core_status.sv",
    "rtl/ess_dispatcher.sv",
    "rtl/ess_fec_buffer.sv",
    "rtl/ess_fifo.sv",
    "rtl/ess_gearbox.sv",
    "rtl/ess_lane.sv",
    "rtl/ess_partition.sv",
    "rtl/ess_payload_buffer.sv",
    "rtl/ess_read_crossbar.sv",
    "rtl/ess_reset_sync.sv",
    "rtl/ess_spine_reset.sv",
    "rtl/ess_spine_station.sv",
    "rtl/ess_sram_128x64.sv",
    "rtl/ess_sync.sv",
    "rtl/ess_table_bridge.sv",
    "rtl/ess_table_port.sv",
    "rtl/ess_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ess_tb",
    "files": [
      "tb/ess_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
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
    "ess_partition",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/grade_900.sdc",
      "constraints/ess_top_func.sdc",
      "constraints/ess_top_crossings.sdc"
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
