{
  "top": "fulnek",
  "files": [
    "rtl/common/fulnek_cdc_handshake.sv",
    "rtl/common/fulnek_cdc_sync.sv",
    "rtl/common/fulnek_clock_gate.sv",
    "rtl/common/fulnek_reset_sync.sv",
    "rtl/common/fulnek_sram_256x64.sv",
    "rtl/common/fulnek_sram_512x32.sv",
    "rtl/common/fulnek_sram_512x64.sv",
    "rtl/common/fulnek_sync.sv",
    "rtl/lane/fulnek_lane_pkg.sv",
    "rtl/lane/fulnek_lane.sv",
    "rtl/lane/fulnek_lane_adder.sv",
    "rtl/lane/fulnek_lane_context_bank.sv",
    "rtl/lane/fulnek_lane_debinarizer.sv",
    "rtl/lane/fulnek_lane_decoder.sv",
    "rtl/lane/fulnek_lane_dequant.sv",
    "rtl/lane/fulnek_lane_interval.sv",
    "rtl/lane/fulnek_lane_multiplier.sv",
    "rtl/lane/fulnek_lane_neighbour.sv",
    "rtl/lane/fulnek_lane_output.sv",
    "rtl/lane/fulnek_lane_parent_store.sv",
    "rtl/lane/fulnek_lane_stream_input.sv",
    "rtl/top/fulnek.sv",
    "rtl/top/fulnek_apb_regs.sv",
    "rtl/top/fulnek_axi_read.sv",
    "rtl/top/fulnek_axi_write.sv",
    "rtl/top/fulnek_dispatch.sv",
    "rtl/top/fulnek_lane_io.sv",
    "rtl/top/fulnek_packer.sv",
    "rtl/top/fulnek_picture.sv",
    "rtl/top/fulnek_prefetch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.62,
      "target_ns": 8.62
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fulnek_tb",
    "files": [
      "tb/fulnek_tb.sv",
      "tb/fulnek_tb_apb.sv",
      "tb/fulnek_tb_apb_check.sv",
      "tb/fulnek_tb_axi_check.sv",
      "tb/fulnek_tb_axi_memory.sv",
      "tb/fulnek_tb_done_check.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=1",
      "+test=errors +read_error=1 +write_error=2",
      "+test=order",
      "+test=wide",
      "+test=last_short",
      "+test=tall",
      "+test=odd",
      "+test=apb",
      "+test=core_reset +seed=3",
      "+test=apb_reset +seed=4",
      "+test=reset_sweep +seed=5"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fulnek_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "fulnek_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/fulnek.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bins_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
