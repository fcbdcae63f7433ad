{
  "top": "ct_lane",
  "files": [
    "rtl/ct_pkg.sv",
    "rtl/ct_sync.sv",
    "rtl/ct_reset_sync.sv",
    "rtl/ct_clock_gate.sv",
    "rtl/ct_sram_256x64.sv",
    "rtl/ct_ring_node.sv",
    "rtl/ct_ring_regs.sv",
    "rtl/ct_lane_pkg.sv",
    "rtl/ct_session_cache.sv",
    "rtl/ct_lane_queue.sv",
    "rtl/ct_lane_issue.sv",
    "rtl/ct_lane_match.sv",
    "rtl/ct_lane_forward.sv",
    "rtl/ct_window_check.sv",
    "rtl/ct_tcp_state.sv",
    "rtl/ct_lane_verdict.sv",
    "rtl/ct_lane_miss.sv",
    "rtl/ct_lane_install.sv",
    "rtl/ct_lane_registers.sv",
    "rtl/ct_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "rtl/ct_link_receiver.sv",
      "rtl/ct_dispatch.sv",
      "rtl/ct_verdict_arb.sv",
      "rtl/ct_rob.sv",
      "rtl/ct_miss_stage.sv",
      "rtl/ct_miss_merge.sv",
      "rtl/ct_install_fanout.sv",
      "rtl/perlis_ct.sv",
      "tb/perlis_ct_model.sv",
      "tb/perlis_ct_agents.sv",
      "tb/perlis_ct_steps.sv",
      "tb/perlis_ct_tests.sv",
      "tb/perlis_ct_runs.sv",
      "tb/perlis_ct_rules.sv",
      "tb/perlis_ct_ring.sv",
      "tb/perlis_ct_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_lane0",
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
      "model": "tb/models/fakeram_256x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/ct_lane.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
