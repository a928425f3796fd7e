{
  "top": "issue_queue",
  "files": [
    "rtl/iq_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/age_matrix.sv",
    "rtl/queue_bank.sv",
    "rtl/port_queue.sv",
    "rtl/steer.sv",
    "rtl/dispatch_buffer.sv",
    "rtl/wakeup_network.sv",
    "rtl/payload_ram.sv",
    "rtl/issue_port.sv",
    "rtl/resize_timer.sv",
    "rtl/resize_ctrl.sv",
    "rtl/axi_slave.sv",
    "rtl/reg_file.sv",
    "rtl/issue_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "s_axi_aclk", "period_ns": 2.222, "target_ns": 2.222}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "s_axi_aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "issue_queue_tb",
    "files": ["tb/iq_model.sv", "tb/issue_queue_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=chains",
      "+test=multiply",
      "+test=loads",
      "+test=inflight",
      "+test=resize",
      "+test=flush",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/iq_model.sv",
  "macros": ["fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/issue_queue.sdc"]},
  "goal": {"figure": "bench_issues_per_thousand_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Auto Scalable and Morphable Microprocessors (thesis), sections 3.3, 5.1 and 5.2.2"]}
}
