{
  "top": "amaranth_dmr",
  "files": [
    "rtl/pkg/dmr_pkg.sv",
    "rtl/kit/sky130/*.sv",
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 11.76,
      "target_ns": 11.76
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
      "+test=stalls",
      "+test=modes",
      "+test=strobes",
      "+test=pixel_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=hold",
      "+test=settle",
      "+test=full_frame",
      "+test=mailbox_pixel_reset",
      "+test=status_race"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/dmr_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/Makefile.inc",
    "sdc": [
      "flow/constraints/amaranth_dmr_sky130.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
