{
  "top": "gcr",
  "files": [
    "rtl/gcr_sram_1024x16.sv",
    "rtl/gcr_sram_1024x32.sv",
    "rtl/gcr_sram_1024x64.sv",
    "rtl/gcr_sram_512x16.sv",
    "rtl/gcr_sram_512x32.sv",
    "rtl/gcr_clock_gate.sv",
    "rtl/gcr_sync.sv",
    "rtl/gcr_reset_sync.sv",
    "rtl/gcr_video_in.sv",
    "rtl/gcr_lane.sv",
    "rtl/gcr_adder_tree.sv",
    "rtl/gcr_filter.sv",
    "rtl/gcr_capture.sv",
    "rtl/gcr_butterfly.sv",
    "rtl/gcr_transform.sv",
    "rtl/gcr_solver.sv",
    "rtl/gcr_handshake.sv",
    "rtl/gcr_gray_sync.sv",
    "rtl/gcr_host.sv",
    "rtl/gcr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 9.259, "target_ns": 9.259},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "gcr_tb",
    "files": ["tb/gcr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=taps",
      "+test=short_windows",
      "+test=edges",
      "+test=capture_faults",
      "+test=bfp",
      "+test=tables",
      "+test=video_reset",
      "+test=host_reset",
      "+test=irq_counters",
      "+test=restart"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gcr_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
