{
  "top": "tpe",
  "files": [
    "rtl/tpe_pkg.sv",
    "rtl/tpe_sync.sv",
    "rtl/tpe_reset_sync.sv",
    "rtl/tpe_clock_gate.sv",
    "rtl/tpe_sram_128x64.sv",
    "rtl/tpe_regfile_32x46.sv",
    "rtl/tpe_lookup.sv",
    "rtl/tpe_completion_buffer.sv",
    "rtl/tpe_staging.sv",
    "rtl/tpe_stream_table.sv",
    "rtl/tpe_issue_queue.sv",
    "rtl/tpe_inflight.sv",
    "rtl/tpe_invalidate.sv",
    "rtl/tpe_apb_regs.sv",
    "rtl/tpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tpe_tb",
    "files": [
      "model/tpe_model.sv",
      "tb/tpe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=directed +seed=2",
      "+test=review +seed=3",
      "+test=inval +seed=4",
      "+test=backpressure +seed=5",
      "+test=errors +seed=6",
      "+test=core_reset +seed=7",
      "+test=apb_reset +seed=8",
      "+test=apb +seed=9",
      "+test=strides +seed=10",
      "+test=random +seed=11",
      "+test=snapshot_reset +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tpe_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tpe_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
