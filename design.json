{
  "top": "sched_pair",
  "files": [
    "rtl/sched_pkg.sv",
    "rtl/secded_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1r1w_32x46.sv",
    "rtl/req_decode.sv",
    "rtl/payload_store.sv",
    "rtl/dfi_issue.sv",
    "rtl/cmd_queue.sv",
    "rtl/bank_state.sv",
    "rtl/rank_timer.sv",
    "rtl/cmd_pick.sv",
    "rtl/param_shadow.sv",
    "rtl/state_signature.sv",
    "rtl/scheduler.sv",
    "rtl/req_ingress.sv",
    "rtl/skew_delay.sv",
    "rtl/lockstep_compare.sv",
    "rtl/refresh_tmr.sv",
    "rtl/reg_ring.sv",
    "rtl/sched_pair.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sched_pair_tb",
    "files": [
      "tb/ddr5_checker.sv",
      "tb/sched_pair_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +upsets=tests/cases/random/upsets.txt",
      "+test=drain",
      "+test=refresh",
      "+test=ecc",
      "+test=fullq",
      "+test=alloc",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_edges",
      "+test=selftest",
      "+test=params"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sched_pair_model.py",
  "macros": [
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "subchannel_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
