{
  "top": "ivh",
  "files": [
    "rtl/ivh_clock_gate.sv",
    "rtl/ivh_sram_clock_gate.sv",
    "rtl/ivh_clock_mux.sv",
    "rtl/ivh_sync.sv",
    "rtl/ivh_port_release.sv",
    "rtl/ivh_reset_sync.sv",
    "rtl/ivh_sram_replay.sv",
    "rtl/ivh_sram_link.sv",
    "rtl/ivh_ingress.sv",
    "rtl/ivh_arbiter.sv",
    "rtl/ivh_bus.sv",
    "rtl/ivh_combine.sv",
    "rtl/ivh_replay.sv",
    "rtl/ivh_cfg.sv",
    "rtl/ivh_link.sv",
    "rtl/ivh.sv"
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
      "model/ivh_ref.sv",
      "tb/ivh_tb.sv"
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
  "model": "model/ivh_ref.sv",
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
