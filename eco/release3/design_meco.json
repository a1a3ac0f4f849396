{
  "top": "lc3e",
  "files": [
    "rtl/sram_1p.sv",
    "rtl/sram_2p.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/lane_array.sv",
    "rtl/bank_xbar.sv",
    "rtl/scalar_unit.sv",
    "rtl/mdct.sv",
    "rtl/sns.sv",
    "rtl/tns.sv",
    "rtl/ltpf.sv",
    "rtl/rate_loop.sv",
    "rtl/arith_coder.sv",
    "rtl/bit_packer.sv",
    "build/meco/rtl/stream_in.sv",
    "rtl/frame_ctrl.sv",
    "rtl/frame_handoff.sv",
    "rtl/stream_out.sv",
    "rtl/lc3e.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "clk_link",
      "period_ns": 31.25,
      "target_ns": 31.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lc3e_tb",
    "files": [
      "tb/axis_checks.sv",
      "tb/lc3e_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config +seed=2",
      "+test=backpressure +seed=3",
      "+test=budget",
      "+test=signal",
      "+test=core_reset +seed=4",
      "+test=link_reset +seed=5",
      "+test=both_resets +seed=6",
      "+test=min_reset +seed=7",
      "+test=reset_sweep",
      "+test=idle",
      "+test=malformed +seed=8"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/lc3e_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/lc3e.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
