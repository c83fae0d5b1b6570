{
  "top": "awka_dtf",
  "files": [
    "rtl/dtf_sync.sv",
    "rtl/dtf_clkgate.sv",
    "rtl/dtf_sram.sv",
    "rtl/dtf_lane_capture.sv",
    "rtl/dtf_range_filter.sv",
    "rtl/dtf_txn_ctrl.sv",
    "rtl/dtf_stream_array.sv",
    "rtl/dtf_delta_coder.sv",
    "rtl/dtf_packer.sv",
    "rtl/dtf_spec_store.sv",
    "rtl/dtf_trace_out.sv",
    "rtl/dtf_ring_node.sv",
    "rtl/dtf_regs.sv",
    "rtl/awka_dtf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888888,
      "target_ns": 0.888888
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "awka_dtf_tb",
    "files": [
      "tb/awka_dtf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=txn",
      "+test=overflow",
      "+test=credits",
      "+test=ranges",
      "+test=ring",
      "+test=latency",
      "+test=resets",
      "+test=vectors",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dtf_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/awka_dtf_func.sdc"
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
