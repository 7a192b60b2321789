{
  "top": "rpl_engine",
  "files": [
    "build/eco/src/rtl/rpl_pkg.sv",
    "build/eco/src/rtl/rpl_clock_gate.sv",
    "build/eco/src/rtl/rpl_sync.sv",
    "build/eco/src/rtl/rpl_reset_sync.sv",
    "build/eco/src/rtl/rpl_sram_256x128.sv",
    "build/eco/src/rtl/rpl_sram_256x64.sv",
    "build/eco/src/rtl/rpl_sram_128x64.sv",
    "build/eco/src/rtl/rpl_window_shift.sv",
    "build/eco/src/rtl/rpl_window_store.sv",
    "build/eco/src/rtl/rpl_precheck.sv",
    "build/eco/src/rtl/rpl_rob.sv",
    "build/eco/src/rtl/rpl_result_ingress.sv",
    "build/eco/src/rtl/rpl_commit.sv",
    "build/eco/src/rtl/rpl_reg_port.sv",
    "build/eco/src/rtl/rpl_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/eco/src/model/rpl_model_pkg.sv",
      "build/eco/src/tb/rpl_bench_if.sv",
      "build/eco/src/tb/rpl_backdoor_pkg.sv",
      "build/eco/src/tb/rpl_bench_pkg.sv",
      "build/eco/src/tb/rpl_engine_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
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
  "model": "build/eco/src/model/rpl_model_pkg.sv",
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
