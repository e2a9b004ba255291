{
  "top": "ipr",
  "files": [
    "base/rtl/ipr.v",
    "base/rtl/ipr_afifo.v",
    "base/rtl/ipr_branch.v",
    "base/rtl/ipr_cg.v",
    "base/rtl/ipr_itx.v",
    "base/rtl/ipr_itx_coef.v",
    "base/rtl/ipr_itx_col.v",
    "base/rtl/ipr_itx_mac.v",
    "base/rtl/ipr_itx_pass.v",
    "base/rtl/ipr_itx_row.v",
    "base/rtl/ipr_lane.v",
    "base/rtl/ipr_nbr.v",
    "base/rtl/ipr_out.v",
    "base/rtl/ipr_parse.v",
    "base/rtl/ipr_recon.v",
    "base/rtl/ipr_refa.v",
    "base/rtl/ipr_refb.v",
    "base/rtl/ipr_rst_sync.v",
    "base/rtl/ipr_seq.v",
    "base/rtl/ipr_sram_128x64.v",
    "base/rtl/ipr_sram_256x128.v",
    "base/rtl/ipr_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_prs",
      "period_ns": 1.876,
      "target_ns": 1.876
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_prs_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ipr_tb",
    "files": [
      "tb/ipr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle +sram_idle_from_ns=30",
      "+test=load40",
      "+test=mixed4096",
      "+test=mixed1000",
      "+test=chain4",
      "+test=stalls",
      "+test=reset_prs",
      "+test=reset_core",
      "+test=reset_both +then=stream16",
      "+test=corners",
      "+test=reset_prs +then=reset_core +test_mode=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ipr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ipr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
