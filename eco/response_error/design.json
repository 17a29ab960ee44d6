{
  "top": "layton_emb",
  "files": [
    "build/eco121/rtl/layton_pkg.sv",
    "build/eco121/rtl/apb_bridge.sv",
    "build/eco121/rtl/bag_table.sv",
    "build/eco121/rtl/cfg_regs.sv",
    "build/eco121/rtl/clock_gate.sv",
    "build/eco121/rtl/drain_ctrl.sv",
    "build/eco121/rtl/idx_ingress.sv",
    "build/eco121/rtl/layton_emb.sv",
    "build/eco121/rtl/merge_table.sv",
    "build/eco121/rtl/pool_ctrl.sv",
    "build/eco121/rtl/pool_egress.sv",
    "build/eco121/rtl/pool_lane.sv",
    "build/eco121/rtl/req_issue.sv",
    "build/eco121/rtl/reset_sync.sv",
    "build/eco121/rtl/row_buffer.sv",
    "build/eco121/rtl/rsp_ingress.sv",
    "build/eco121/rtl/set_hash.sv",
    "build/eco121/rtl/sram_1p_256x32.sv",
    "build/eco121/rtl/sram_2p_128x64.sv",
    "build/eco121/rtl/sync_2ff.sv",
    "build/eco121/rtl/waiter_list.sv"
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
      "build/eco121/tb/layton_emb_tb.sv"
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
      "+test=reset_sweep +seed=11",
      "+test=read_limit +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco121/model/layton_model.py",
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
