{
  "top": "iwc_top",
  "files": [
    "rtl/lib/*.v",
    "rtl/slice/*.v",
    "rtl/top/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_reg",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "iwc_tb",
    "files": [
      "tb/*.sv"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=llc_only",
      "+test=one_slice",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=replace",
      "+test=feedback",
      "+test=order",
      "+test=resets",
      "+test=registers",
      "+test=stalls",
      "+test=flush"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/iwc_ref_model.sv",
  "macros": [
    "fakeram_32x46",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "iwc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/iwc_top.mk",
    "sdc": [
      "constraints/iwc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lines_per_kcycle",
    "claimed": 2000
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Introducing Hierarchy-Awareness in Replacement and Bypass Algorithms for Last-Level Caches"
    ]
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ]
}