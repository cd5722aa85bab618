{
  "top": "gcr",
  "files": [
    "build/rev3/rtl/gcr_sram_1024x16.sv",
    "build/rev3/rtl/gcr_sram_1024x32.sv",
    "build/rev3/rtl/gcr_sram_1024x64.sv",
    "build/rev3/rtl/gcr_sram_512x16.sv",
    "build/rev3/rtl/gcr_sram_512x32.sv",
    "build/rev3/rtl/gcr_clock_gate.sv",
    "build/rev3/rtl/gcr_sync.sv",
    "build/rev3/rtl/gcr_reset_sync.sv",
    "build/rev3/rtl/gcr_video_in.sv",
    "build/rev3/rtl/gcr_lane.sv",
    "build/rev3/rtl/gcr_adder_tree.sv",
    "build/rev3/rtl/gcr_filter.sv",
    "build/rev3/rtl/gcr_capture.sv",
    "build/rev3/rtl/gcr_butterfly.sv",
    "build/rev3/rtl/gcr_transform.sv",
    "build/rev3/rtl/gcr_solver.sv",
    "build/rev3/rtl/gcr_handshake.sv",
    "build/rev3/rtl/gcr_gray_sync.sv",
    "build/rev3/rtl/gcr_host.sv",
    "build/rev3/rtl/gcr.sv"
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
      "build/rev3/tb/gcr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases_rev3"
    ],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload +cases=tests/cases_rev3 +host_cases=tests/cases_rev3",
      "+test=taps +cases=tests/cases_rev3 +host_cases=tests/cases_rev3",
      "+test=short_windows +cases=tests/cases_rev3 +host_cases=tests/cases_rev3",
      "+test=edges +cases=tests/cases_rev3 +host_cases=tests/cases_rev3",
      "+test=capture_faults +cases=tests/cases_rev3 +host_cases=tests/cases_rev3",
      "+test=bfp +cases=tests/cases_rev3 +host_cases=tests/cases_rev3",
      "+test=tables +cases=tests/cases_rev3 +host_cases=tests/cases_rev3",
      "+test=video_reset +cases=tests/cases_rev3 +host_cases=tests/cases_rev3",
      "+test=host_reset +cases=tests/cases_rev3 +host_cases=tests/cases_rev3",
      "+test=irq_counters +cases=tests/cases_rev3 +host_cases=tests/cases_rev3",
      "+test=restart +cases=tests/cases_rev3 +host_cases=tests/cases_rev3",
      "+test=reset_irq +cases=tests/cases_rev3 +host_cases=tests/cases_rev3"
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
