{
  "top": "vesoul_eq",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/common/sram_512x32.v",
    "rtl/common/sram_512x48.v",
    "rtl/common/sram_512x64.v",
    "rtl/common/sync_2ff.v",
    "rtl/branch/eq_branch.v",
    "rtl/branch/br_band.v",
    "rtl/branch/br_cancel.v",
    "rtl/branch/br_chest.v",
    "rtl/branch/br_cmul.v",
    "rtl/branch/br_ctrl.v",
    "rtl/branch/br_input.v",
    "rtl/branch/br_mac.v",
    "rtl/branch/br_prbs.v",
    "rtl/top/vesoul_eq.v",
    "rtl/top/eq_apb.v",
    "rtl/top/eq_cdc.v",
    "rtl/top/eq_ldl.v",
    "rtl/top/eq_out.v",
    "rtl/top/eq_pilot.v",
    "rtl/top/eq_recip.v",
    "rtl/top/eq_reset.v",
    "rtl/top/eq_seq.v",
    "rtl/top/eq_subst.v",
    "rtl/top/eq_sum.v"
  ],
  "inc": [
    "rtl"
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
      "tb/vesoul_eq_tb.sv"
    ],
    "inc": [
      "rtl"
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
  "model": "model/",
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
