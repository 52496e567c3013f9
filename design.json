{
  "top": "kenitra_nse",
  "files": [
    "rtl/kenitra_nse.v",
    "rtl/nse_test_ctrl.v",
    "rtl/nse_reset_sync.v",
    "rtl/nse_ring_node.v",
    "rtl/nse_top_regs.v",
    "rtl/nse_desc_slice.v",
    "rtl/nse_lane.v",
    "rtl/nse_xbar.v",
    "rtl/nse_sync.v",
    "rtl/nse_clk_gate.v",
    "rtl/nse_clk_mux.v",
    "rtl/nse_ring_wxfer.v",
    "rtl/nse_ring_snap.v",
    "rtl/nse_skid.v",
    "rtl/nse_lane_decode.v",
    "rtl/nse_rob.v",
    "rtl/nse_lane_regs.v",
    "rtl/nse_xbar_window.v",
    "rtl/nse_xbar_arbiter.v",
    "rtl/nse_xbar_fill_ctrl.v",
    "rtl/nse_xbar_fill_slice.v",
    "rtl/nse_xbar_bank.v",
    "rtl/nse_xbar_return.v",
    "rtl/nse_desc_fifo.v",
    "rtl/nse_varint_window.v",
    "rtl/nse_varint_extract.v",
    "rtl/nse_base_add.v",
    "rtl/nse_dec_adder.v",
    "rtl/nse_gather_queue.v",
    "rtl/nse_rob_issue.v",
    "rtl/nse_rob_ram.v",
    "rtl/nse_rob_ready.v",
    "rtl/nse_rob_head.v",
    "rtl/nse_rob_output.v",
    "rtl/nse_bank_ram.v"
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
    },
    {
      "port": "test_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
    "top": "kenitra_nse_tb",
    "files": [
      "tb/kenitra_nse_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=banks",
      "+test=fairness",
      "+test=backpressure",
      "+test=fill",
      "+test=malformed",
      "+test=ring",
      "+test=resets",
      "+test=random +seed=1 +seeds=4",
      "+test=capture",
      "+test=counters"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/nse_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "nse_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kenitra_nse/config.mk",
    "sdc": [
      "flow/sdc/kenitra_nse_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tuples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
