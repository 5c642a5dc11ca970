{
  "top": "ivh",
  "files": [
    "build/ivh_eco1/src/rtl/ivh_clock_gate.sv",
    "build/ivh_eco1/src/rtl/ivh_clock_mux.sv",
    "build/ivh_eco1/src/rtl/ivh_sync.sv",
    "build/ivh_eco1/src/rtl/ivh_port_release.sv",
    "build/ivh_eco1/src/rtl/ivh_reset_sync.sv",
    "build/ivh_eco1/src/rtl/ivh_sram_replay.sv",
    "build/ivh_eco1/src/rtl/ivh_sram_link.sv",
    "build/ivh_eco1/src/rtl/ivh_ingress.sv",
    "build/ivh_eco1/src/rtl/ivh_arbiter.sv",
    "build/ivh_eco1/src/rtl/ivh_bus.sv",
    "build/ivh_eco1/src/rtl/ivh_combine.sv",
    "build/ivh_eco1/src/rtl/ivh_replay.sv",
    "build/ivh_eco1/src/rtl/ivh_cfg.sv",
    "build/ivh_eco1/src/rtl/ivh_link.sv",
    "build/ivh_eco1/src/rtl/ivh.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fclk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "lclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "frst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ivh_tb",
    "files": [
      "build/ivh_eco1/src/model/ivh_ref.sv",
      "build/ivh_eco1/src/tb/ivh_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stream",
      "+test=escalation",
      "+test=config",
      "+test=link",
      "+test=link_stall",
      "+test=reset_fclk",
      "+test=reset_lclk",
      "+test=presp_errors",
      "+test=replay_order",
      "+test=livelock",
      "+test=global_table"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/ivh_eco1/src/model/ivh_ref.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ivh_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_snoop_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
