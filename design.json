{
  "top": "pfb",
  "files": [
    "rtl/pfb_pkg.sv",
    "rtl/pfb_reset_sync.sv",
    "rtl/pfb_clock_gate.sv",
    "rtl/pfb_sram_64x256.sv",
    "rtl/pfb_queue.sv",
    "rtl/pfb_desc_fifo.sv",
    "rtl/pfb_read_engine.sv",
    "rtl/pfb_ingress.sv",
    "rtl/pfb_sched.sv",
    "rtl/pfb_credit.sv",
    "rtl/pfb_cpl_shape.sv",
    "rtl/pfb_packer.sv",
    "rtl/pfb_late_select.sv",
    "rtl/pfb_fdi_tx.sv",
    "rtl/pfb_regs.sv",
    "rtl/pfb_axi_slave.sv",
    "rtl/pfb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "aclk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pfb_tb",
    "files": [
      "tb/pfb_model.sv",
      "tb/pfb_stimulus.sv",
      "tb/pfb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ordering",
      "+test=credits",
      "+test=completions",
      "+test=fdi_link",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=malformed",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/pfb_model.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/pfb.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fdi_gbps",
    "claimed": 54.4
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
