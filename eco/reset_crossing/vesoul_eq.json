{
  "top": "vesoul_eq",
  "files": [
    "build/eco/reset_crossing/src/rtl/common/clock_gate.v",
    "build/eco/reset_crossing/src/rtl/common/sram_512x32.v",
    "build/eco/reset_crossing/src/rtl/common/sram_512x48.v",
    "build/eco/reset_crossing/src/rtl/common/sram_512x64.v",
    "build/eco/reset_crossing/src/rtl/common/sync_2ff.v",
    "build/eco/reset_crossing/src/rtl/branch/eq_branch.v",
    "build/eco/reset_crossing/src/rtl/branch/br_band.v",
    "build/eco/reset_crossing/src/rtl/branch/br_cancel.v",
    "build/eco/reset_crossing/src/rtl/branch/br_chest.v",
    "build/eco/reset_crossing/src/rtl/branch/br_cmul.v",
    "build/eco/reset_crossing/src/rtl/branch/br_ctrl.v",
    "build/eco/reset_crossing/src/rtl/branch/br_input.v",
    "build/eco/reset_crossing/src/rtl/branch/br_mac.v",
    "build/eco/reset_crossing/src/rtl/branch/br_prbs.v",
    "build/eco/reset_crossing/src/rtl/top/vesoul_eq.v",
    "build/eco/reset_crossing/src/rtl/top/eq_apb.v",
    "build/eco/reset_crossing/src/rtl/top/eq_cdc.v",
    "build/eco/reset_crossing/src/rtl/top/eq_ldl.v",
    "build/eco/reset_crossing/src/rtl/top/eq_out.v",
    "build/eco/reset_crossing/src/rtl/top/eq_pilot.v",
    "build/eco/reset_crossing/src/rtl/top/eq_recip.v",
    "build/eco/reset_crossing/src/rtl/top/eq_reset.v",
    "build/eco/reset_crossing/src/rtl/top/eq_seq.v",
    "build/eco/reset_crossing/src/rtl/top/eq_subst.v",
    "build/eco/reset_crossing/src/rtl/top/eq_sum.v"
  ],
  "inc": [
    "build/eco/reset_crossing/src/rtl"
  ],
  "clocks": [
    {
      "port": "eq_clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "eq_rst_n",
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
    "top": "vesoul_eq_tb",
    "files": [
      "build/eco/reset_crossing/src/tb/vesoul_eq_tb.sv"
    ],
    "inc": [
      "build/eco/reset_crossing/src/rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 42,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=stream",
      "+test=extreme",
      "+test=qpsk",
      "+test=qam16",
      "+test=three_row",
      "+test=reset_cdc",
      "+test=apb",
      "+test=counter_clear",
      "+test=clear_crossing",
      "+test=reset_crossing"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/reset_crossing/src/model/",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "eq_branch"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/vesoul_eq/config.mk",
    "sdc": [
      "constraints/vesoul_eq.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
