{
  "top": "fulnek_lane",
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
    "rtl/lane/fulnek_lane_stream_input.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.62,
      "target_ns": 8.62
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fulnek_lane_tb",
    "files": [
      "tb/lane/fulnek_lane_tb.sv",
      "tb/lane/fulnek_lane_tb_monitor.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=lane_basic +seed=1 +figure=1",
      "+case=lane_edges +seed=2",
      "+case=lane_narrow +seed=3",
      "+case=lane_parent +seed=4",
      "+case=lane_short +seed=5 +tail_noise=1",
      "+case=lane_wide +seed=6 +tail_noise=1",
      "+case=lane_max +seed=7 +tail_noise=1",
      "+case=lane_narrow +seed=8 +stall=50 +holds=1 +tail_noise=1 +late_tail=1 +extra_words=3",
      "+case=lane_dense +seed=11 +stall=30 +tail_noise=1 +late_tail=1 +extra_words=2",
      "+case=lane_basic +seed=9 +resets=3 +tail_noise=1",
      "+case=lane_odd +seed=12 +tail_noise=1",
      "+case=lane_edges +seed=10 +together=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fulnek_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/fulnek_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_bins_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
