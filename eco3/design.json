{
  "top": "ixu",
  "files": [
    "build/ixu_1200_lp_eco1/src/rtl/ixu_pkg.sv",
    "build/ixu_1200_lp_eco1/src/rtl/ixu_clock_gate.sv",
    "build/ixu_1200_lp_eco1/src/rtl/ixu_sram_256x64.sv",
    "build/ixu_1200_lp_eco1/src/rtl/ixu_sram_256x32.sv",
    "build/ixu_1200_lp_eco1/src/rtl/ixu_reset_sampler.sv",
    "build/ixu_1200_lp_eco1/src/rtl/ixu_booth_encode.sv",
    "build/ixu_1200_lp_eco1/src/rtl/ixu_booth_mul.sv",
    "build/ixu_1200_lp_eco1/src/rtl/ixu_compress42.sv",
    "build/ixu_1200_lp_eco1/src/rtl/ixu_lzc.sv",
    "build/ixu_1200_lp_eco1/src/rtl/ixu_lane.sv",
    "build/ixu_1200_lp_eco1/src/rtl/ixu_recip.sv",
    "build/ixu_1200_lp_eco1/src/rtl/ixu_intake.sv",
    "build/ixu_1200_lp_eco1/src/rtl/ixu_xcache.sv",
    "build/ixu_1200_lp_eco1/src/rtl/ixu_issue.sv",
    "build/ixu_1200_lp_eco1/src/rtl/ixu_result.sv",
    "build/ixu_1200_lp_eco1/src/rtl/ixu_store.sv",
    "build/ixu_1200_lp_eco1/src/rtl/ixu_regs.sv",
    "build/ixu_1200_lp_eco1/src/rtl/ixu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.666,
      "target_ns": 1.666
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ixu_tb",
    "files": [
      "build/ixu_1200_lp_eco1/src/tb/ixu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lane_vectors.hex",
      "tests/cases/recip_vectors.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=saturate",
      "+test=reentry",
      "+test=invalidate",
      "+test=resets",
      "+test=fpcorner",
      "+test=axi",
      "+test=backpressure",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=fillrace"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ixu_fp.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ixu/setup.tcl",
    "sdc": [
      "constraints/ixu_1200_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Area Efficient SAD Architecture for Block Based Video Compression Standards"
    ]
  }
}
