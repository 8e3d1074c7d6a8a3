{
  "top": "dispatch_reorder",
  "files": [
    "rtl/levels/ledger_levels3.sv",
    "rtl/ledger_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/mem/dir_ram.sv",
    "rtl/mem/rob_ram.sv",
    "rtl/dr/entry_fifo.sv",
    "rtl/dr/directory.sv",
    "rtl/dr/slot_allocator.sv",
    "rtl/dr/dispatch_stage.sv",
    "rtl/dr/reorder_buffer.sv",
    "rtl/dr/rebalancer.sv",
    "rtl/dr/dr_config.sv",
    "rtl/dr/dispatch_reorder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9309,
      "target_ns": 0.9309
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dispatch_reorder_tb",
    "files": [
      "tb/macros/fakeram7_256x32.v",
      "tb/macros/fakeregfile_64x64.v",
      "tb/dispatch_reorder_tb_pkg.sv",
      "tb/dispatch_reorder_tb_lane.sv",
      "tb/dispatch_reorder_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=depths",
      "+test=allocation",
      "+test=rob_order",
      "+test=retire",
      "+test=config",
      "+test=reset",
      "+test=migration",
      "+test=errors",
      "+test=fill",
      "+test=rebalance",
      "+test=window_end"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ledger_ref_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dispatch_reorder/config.mk",
    "sdc": [
      "constraints/dispatch_reorder.func.sdc"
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
