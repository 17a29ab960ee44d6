{
  "top": "layton_emb",
  "files": [
    "rtl/layton_pkg.sv",
    "rtl/apb_bridge.sv",
    "rtl/bag_table.sv",
    "rtl/cfg_regs.sv",
    "rtl/clock_gate.sv",
    "rtl/drain_ctrl.sv",
    "rtl/idx_ingress.sv",
    "rtl/layton_emb.sv",
    "rtl/merge_table.sv",
    "rtl/pool_ctrl.sv",
    "rtl/pool_egress.sv",
    "rtl/pool_lane.sv",
    "rtl/req_issue.sv",
    "rtl/reset_sync.sv",
    "rtl/row_buffer.sv",
    "rtl/rsp_ingress.sv",
    "rtl/set_hash.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/waiter_list.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "layton_emb_tb",
    "files": [
      "tb/layton_emb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/fp_pairs.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=one_row_bags +seed=2",
      "+test=round_trip_1000 +seed=3",
      "+test=backpressure +seed=4",
      "+test=set_full +seed=5",
      "+test=capacity +seed=6",
      "+test=stray_responses +seed=7",
      "+test=fp_pairs +seed=8",
      "+test=core_reset +seed=9",
      "+test=apb_reset +seed=10",
      "+test=reset_sweep +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/layton_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_row",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}