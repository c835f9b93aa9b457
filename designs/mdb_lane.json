{
  "top": "mdb_lane",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_rd_fifo.sv",
    "rtl/lane_cmp.sv",
    "rtl/lane_wr_fifo.sv",
    "rtl/lane_tx.sv",
    "rtl/lane_regs.sv",
    "rtl/mdb_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "hclk",
      "period_ns": 0.83333,
      "target_ns": 0.83333
    },
    {
      "port": "rclk",
      "period_ns": 1.66667,
      "target_ns": 1.66667
    }
  ],
  "reset": {
    "port": "hrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mdb_tb",
    "files": [
      "rtl/map_ram.sv",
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
      "rtl/mdb_core.sv",
      "tb/mdb_model.sv",
      "tb/mdb_tb.sv",
      "models/tie_high.v",
      "models/tie_low.v"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=rank_drift",
      "+test=write_fill",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/mdb_lane.tcl",
    "sdc": [
      "constraints/mdb_lane.func.sdc"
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
