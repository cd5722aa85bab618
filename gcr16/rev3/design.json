{
  "top": "gcr16",
  "files": [
    "build/gcr16-rev3/rtl/gcr_sram_1024x16.sv",
    "build/gcr16-rev3/rtl/gcr_sram_1024x32.sv",
    "build/gcr16-rev3/rtl/gcr_sram_1024x64.sv",
    "build/gcr16-rev3/rtl/gcr_sram_256x16.sv",
    "build/gcr16-rev3/rtl/gcr_sram_512x32.sv",
    "build/gcr16-rev3/rtl/gcr_clock_gate.sv",
    "build/gcr16-rev3/rtl/gcr_sync.sv",
    "build/gcr16-rev3/rtl/gcr_reset_sync.sv",
    "build/gcr16-rev3/rtl/gcr_video_in.sv",
    "build/gcr16-rev3/rtl/gcr_lane.sv",
    "build/gcr16-rev3/rtl/gcr_adder_tree.sv",
    "build/gcr16-rev3/rtl/gcr_filter.sv",
    "build/gcr16-rev3/rtl/gcr_capture.sv",
    "build/gcr16-rev3/rtl/gcr_butterfly.sv",
    "build/gcr16-rev3/rtl/gcr_transform.sv",
    "build/gcr16-rev3/rtl/gcr_solver.sv",
    "build/gcr16-rev3/rtl/gcr_handshake.sv",
    "build/gcr16-rev3/rtl/gcr_gray_sync.sv",
    "build/gcr16-rev3/rtl/gcr_host.sv",
    "build/gcr16-rev3/rtl/gcr16.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.259,
      "target_ns": 9.259
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gcr_tb",
    "files": [
      "build/gcr16-rev3/tb/gcr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases16_rev3"
    ],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload +cases=tests/cases16_rev3 +host_cases=tests/cases16_rev3",
      "+test=taps +cases=tests/cases16_rev3 +host_cases=tests/cases16_rev3",
      "+test=short_windows +cases=tests/cases16_rev3 +host_cases=tests/cases16_rev3",
      "+test=edges +cases=tests/cases16_rev3 +host_cases=tests/cases16_rev3",
      "+test=capture_faults +cases=tests/cases16_rev3 +host_cases=tests/cases16_rev3",
      "+test=bfp +cases=tests/cases16_rev3 +host_cases=tests/cases16_rev3",
      "+test=tables +cases=tests/cases16_rev3 +host_cases=tests/cases16_rev3",
      "+test=video_reset +cases=tests/cases16_rev3 +host_cases=tests/cases16_rev3",
      "+test=host_reset +cases=tests/cases16_rev3 +host_cases=tests/cases16_rev3",
      "+test=irq_counters +cases=tests/cases16_rev3 +host_cases=tests/cases16_rev3",
      "+test=restart +cases=tests/cases16_rev3 +host_cases=tests/cases16_rev3",
      "+test=reset_irq +cases=tests/cases16_rev3 +host_cases=tests/cases16_rev3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gcr_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
