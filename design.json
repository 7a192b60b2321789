{
  "top": "rpl_engine",
  "files": [
    "rtl/rpl_pkg.sv",
    "rtl/rpl_clock_gate.sv",
    "rtl/rpl_sync.sv",
    "rtl/rpl_reset_sync.sv",
    "rtl/rpl_sram_256x128.sv",
    "rtl/rpl_sram_256x64.sv",
    "rtl/rpl_sram_128x64.sv",
    "rtl/rpl_window_shift.sv",
    "rtl/rpl_window_store.sv",
    "rtl/rpl_precheck.sv",
    "rtl/rpl_rob.sv",
    "rtl/rpl_result_ingress.sv",
    "rtl/rpl_commit.sv",
    "rtl/rpl_reg_port.sv",
    "rtl/rpl_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rpl_engine_tb",
    "files": [
      "model/rpl_model_pkg.sv",
      "tb/rpl_bench_if.sv",
      "tb/rpl_backdoor_pkg.sv",
      "tb/rpl_bench_pkg.sv",
      "tb/rpl_engine_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": null,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=same_sa +seed=1",
      "+test=window +seed=1",
      "+test=lanes +seed=1",
      "+test=backpressure +seed=1",
      "+test=resets +seed=1",
      "+test=registers +seed=1",
      "+test=commit_patterns +seed=1",
      "+test=review_cases +seed=1",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=backpressure +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rpl_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc",
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
