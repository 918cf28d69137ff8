{
  "top": "iwc_slice",
  "files": [
    "rtl/lib/*.v",
    "rtl/slice/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "iwc_tb",
    "files": [
      "rtl/top/*.v",
      "tb/*.sv"
    ],
    "instance": "dut.u_slice_0",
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
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/iwc_slice.mk",
    "sdc": [
      "constraints/iwc_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Introducing Hierarchy-Awareness in Replacement and Bypass Algorithms for Last-Level Caches"
    ]
  }
}