{
  "top": "mdb_core",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/map_ram.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_rd_fifo.sv",
    "rtl/lane_cmp.sv",
    "rtl/lane_wr_fifo.sv",
    "rtl/lane_tx.sv",
    "rtl/lane_regs.sv",
    "rtl/mdb_lane.sv",
    "rtl/map_acc.sv",
    "rtl/host_if.sv",
    "rtl/rank_mux.sv",
    "rtl/host_cmp.sv",
    "rtl/recenter.sv",
    "rtl/ahb_slave.sv",
    "rtl/reg_bridge.sv",
    "rtl/metal_rev.sv",
    "rtl/core_regs.sv",
    "rtl/lbt_pipe.sv",
    "rtl/mdb_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "hclk",
      "period_ns": 0.83333,
      "target_ns": 0.83333
    },
    {
      "port": "rclk0",
      "period_ns": 1.66667,
      "target_ns": 1.66667
    },
    {
      "port": "rclk1",
      "period_ns": 1.66667,
      "target_ns": 1.66667
    },
    {
      "port": "rclk2",
      "period_ns": 1.66667,
      "target_ns": 1.66667
    },
    {
      "port": "rclk3",
      "period_ns": 1.66667,
      "target_ns": 1.66667
    },
    {
      "port": "fclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "hrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rrst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rrst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rrst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rrst3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mdb_tb",
    "files": [
      "tb/mdb_model.sv",
      "tb/mdb_tb.sv",
      "models/tie_high.v",
      "models/tie_low.v"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=rank_drift",
      "+test=write_fill",
      "+test=write_latency",
      "+test=fifo_pointers",
      "+test=read_latency",
      "+test=code_change",
      "+test=map_forward",
      "+test=lane_resets",
      "+test=host_resets",
      "+test=recenter",
      "+test=registers"
    ],
    "seconds": 40
  },
  "spec": "doc/plan.rst",
  "model": "tb/mdb_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "mdb_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mdb_core.tcl",
    "sdc": [
      "constraints/mdb_core.func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
