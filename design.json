{
  "top": "msr",
  "files": [
    "rtl/msr_clock_gate.sv",
    "rtl/msr_sync.sv",
    "rtl/msr_reset_sync.sv",
    "rtl/msr_table_bank.sv",
    "rtl/msr_parent_buffer.sv",
    "rtl/msr_ingress_queue.sv",
    "rtl/msr_lane_arbiter.sv",
    "rtl/msr_lane.sv",
    "rtl/msr_egress_queue.sv",
    "rtl/msr_counters.sv",
    "rtl/msr_parent_rx.sv",
    "rtl/msr_parent_tx.sv",
    "rtl/msr_ahb_slave.sv",
    "rtl/msr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "msr_tb",
    "files": [
      "tb/msr_model.sv",
      "tb/msr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=main_reset",
      "+test=fabric_reset",
      "+test=table_write",
      "+test=up_merge",
      "+test=errors",
      "+test=backpressure",
      "+test=arbitration",
      "+test=counters"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/msr_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/msr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
