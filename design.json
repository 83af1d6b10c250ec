{
  "top": "hopak_sqt",
  "files": [
    "rtl/hopak_pkg.sv",
    "rtl/hopak_byte_arbiter.sv",
    "rtl/hopak_byte_pipeline.sv",
    "rtl/hopak_classify_pipeline.sv",
    "rtl/hopak_classify_stage.sv",
    "rtl/hopak_clock_gate.sv",
    "rtl/hopak_command_engine.sv",
    "rtl/hopak_constant_bit.sv",
    "rtl/hopak_counter_stage.sv",
    "rtl/hopak_host_interface.sv",
    "rtl/hopak_init_sweep.sv",
    "rtl/hopak_merge_arbiter.sv",
    "rtl/hopak_pass_through.sv",
    "rtl/hopak_port_input.sv",
    "rtl/hopak_record_fifo.sv",
    "rtl/hopak_reset_sync.sv",
    "rtl/hopak_signature_search.sv",
    "rtl/hopak_sqt.sv",
    "rtl/hopak_sram.sv",
    "rtl/hopak_statistics.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.71,
      "target_ns": 9.71
    },
    {
      "port": "axi_clk",
      "period_ns": 19.42,
      "target_ns": 19.42
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hopak_sqt_tb",
    "files": [
      "tb/hopak_reference_model.sv",
      "tb/hopak_bench_bus.sv",
      "tb/hopak_bench.sv",
      "tb/hopak_sqt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "defines": {
      "HOPAK_EXPECTED_REVISION": "3"
    },
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=signature",
      "+test=classify",
      "+test=forwarding +byte_preload_ns=20000 +byte_preload_first=960 +byte_preload_count=16 +byte_preload_value=00000003ffffff00 +byte_preload2_first=976 +byte_preload2_count=16 +byte_preload2_value=00000000ffffff00",
      "+test=commands",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=errored",
      "+test=overflow",
      "+test=registers +verilator+rand+reset+2",
      "+test=mixed"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/hopak_reference_model.sv",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "sdc/hopak_sqt_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_records_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
