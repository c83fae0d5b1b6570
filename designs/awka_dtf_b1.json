{
  "top": "awka_dtf",
  "files": [
    "build/b1/src/rtl/dtf_sync.sv",
    "build/b1/src/rtl/dtf_clkgate.sv",
    "build/b1/src/rtl/dtf_sram.sv",
    "build/b1/src/rtl/dtf_lane_capture.sv",
    "build/b1/src/rtl/dtf_range_filter.sv",
    "build/b1/src/rtl/dtf_txn_ctrl.sv",
    "build/b1/src/rtl/dtf_stream_array.sv",
    "build/b1/src/rtl/dtf_delta_coder.sv",
    "build/b1/src/rtl/dtf_packer.sv",
    "build/b1/src/rtl/dtf_spec_store.sv",
    "build/b1/src/rtl/dtf_trace_out.sv",
    "build/b1/src/rtl/dtf_ring_node.sv",
    "build/b1/src/rtl/dtf_regs.sv",
    "build/b1/src/rtl/awka_dtf.sv"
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
      "build/b1/src/tb/awka_dtf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +rev=b1",
      "+test=txn +rev=b1",
      "+test=overflow +rev=b1",
      "+test=credits +rev=b1",
      "+test=ranges +rev=b1",
      "+test=ring +rev=b1",
      "+test=latency +rev=b1",
      "+test=resets +rev=b1",
      "+test=vectors +rev=b1",
      "+test=random +seed=1 +rev=b1",
      "+test=b0_abort_begin +rev=b1",
      "+test=b0_loss_flag +rev=b1"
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
