{
  "top": "amaranth_dmr",
  "files": [
    "rtl/pkg/dmr_pkg.sv",
    "rtl/kit/ihp/*.sv",
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "amaranth_dmr_tb",
    "files": [
      "tb/dmr_model.sv",
      "tb/amaranth_dmr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mailbox_pixel_reset",
      "+test=status_race",
      "+test=commit_pixel_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/dmr_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/Makefile.inc",
    "sdc": [
      "flow/constraints/amaranth_dmr.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": {
    "DMR_GRAY_PLANES": 6
  }
}