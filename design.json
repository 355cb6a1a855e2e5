{
  "top": "tbu",
  "files": [
    "rtl/tbu_pkg.sv",
    "rtl/tbu_clock_gate.sv",
    "rtl/tbu_sram_256x64.sv",
    "rtl/tbu_regfile_64x64.sv",
    "rtl/tbu_regfile_32x46.sv",
    "rtl/tbu_reset.sv",
    "rtl/tbu_ingress.sv",
    "rtl/tbu_expander_batch.sv",
    "rtl/tbu_expander.sv",
    "rtl/tbu_xbar_queue.sv",
    "rtl/tbu_xbar.sv",
    "rtl/tbu_tlb_bank.sv",
    "rtl/tbu_miss_arbiter.sv",
    "rtl/tbu_miss_verdict.sv",
    "rtl/tbu_miss.sv",
    "rtl/tbu_tracker_release.sv",
    "rtl/tbu_tracker.sv",
    "rtl/tbu_pri.sv",
    "rtl/tbu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tbu_tb",
    "files": [
      "tb/tbu_model.sv",
      "tb/tbu_isolator.sv",
      "tb/tbu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=walk",
      "+test=faults",
      "+test=perm",
      "+test=invalidate",
      "+test=missfull",
      "+test=replay",
      "+test=reset",
      "+test=backpressure",
      "+test=context",
      "+test=mix"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/tbu_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/tbu.sdc"
    ]
  },
  "goal": {
    "figure": "translations_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
