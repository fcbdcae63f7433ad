{
  "top": "perlis_ct",
  "files": [
    "build/eco/rtl/ct_pkg.sv",
    "build/eco/rtl/ct_sync.sv",
    "build/eco/rtl/ct_reset_sync.sv",
    "build/eco/rtl/ct_clock_gate.sv",
    "build/eco/rtl/ct_sram_256x64.sv",
    "build/eco/rtl/ct_ring_node.sv",
    "build/eco/rtl/ct_ring_regs.sv",
    "build/eco/rtl/ct_lane_pkg.sv",
    "build/eco/rtl/ct_session_cache.sv",
    "build/eco/rtl/ct_lane_queue.sv",
    "build/eco/rtl/ct_lane_issue.sv",
    "build/eco/rtl/ct_lane_match.sv",
    "build/eco/rtl/ct_lane_forward.sv",
    "build/eco/rtl/ct_window_check.sv",
    "build/eco/rtl/ct_tcp_state.sv",
    "build/eco/rtl/ct_lane_verdict.sv",
    "build/eco/rtl/ct_lane_miss.sv",
    "build/eco/rtl/ct_lane_install.sv",
    "build/eco/rtl/ct_lane_registers.sv",
    "build/eco/rtl/ct_lane.sv",
    "build/eco/rtl/ct_link_receiver.sv",
    "build/eco/rtl/ct_dispatch.sv",
    "build/eco/rtl/ct_verdict_arb.sv",
    "build/eco/rtl/ct_rob.sv",
    "build/eco/rtl/ct_miss_stage.sv",
    "build/eco/rtl/ct_miss_merge.sv",
    "build/eco/rtl/ct_install_fanout.sv",
    "build/eco/rtl/perlis_ct.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "perlis_ct_tb",
    "files": [
      "build/eco/tb/perlis_ct_model.sv",
      "build/eco/tb/perlis_ct_agents.sv",
      "build/eco/tb/perlis_ct_steps.sv",
      "build/eco/tb/perlis_ct_tests.sv",
      "build/eco/tb/perlis_ct_runs.sv",
      "build/eco/tb/perlis_ct_rules.sv",
      "build/eco/tb/perlis_ct_ring.sv",
      "build/eco/tb/perlis_ct_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=session",
      "+test=order",
      "+test=backpressure",
      "+test=rob",
      "+test=all_miss",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ecc",
      "+test=install",
      "+test=ring",
      "+test=rules"
    ],
    "seconds": 15
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "build/eco/tb/models/fakeram_256x64.sv"
    },
    {
      "name": "ct_lane"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/perlis_ct.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
