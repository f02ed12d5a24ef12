{
  "top": "ec_engine",
  "files": [
    "rtl/ece_pkg.sv",
    "rtl/ece_sync.sv",
    "rtl/ece_reset_sync.sv",
    "rtl/ece_clock_gate.sv",
    "rtl/ece_sram_256x64.sv",
    "rtl/ece_gf_expand.sv",
    "rtl/ece_gf_mac.sv",
    "rtl/ece_lane.sv",
    "rtl/ece_lane_array.sv",
    "rtl/ece_ingest.sv",
    "rtl/ece_stripe_buffer.sv",
    "rtl/ece_read_sequencer.sv",
    "rtl/ece_coef_memory.sv",
    "rtl/ece_decode_builder.sv",
    "rtl/ece_output.sv",
    "rtl/ece_cdc.sv",
    "rtl/ece_ring_node.sv",
    "rtl/ec_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.451,
      "target_ns": 6.451
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ec_engine_tb",
    "files": [
      "tb/ece_tb_pkg.sv",
      "tb/ece_tb_if.sv",
      "tb/ece_tb_bench.sv",
      "tb/ece_tb_runs.sv",
      "tb/ec_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=encode",
      "+test=delta",
      "+test=rebuild",
      "+test=decode",
      "+test=collision",
      "+test=backpressure",
      "+test=ring",
      "+test=malformed",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_phase",
      "+test=model"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/__init__.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_beats_per_cycle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
