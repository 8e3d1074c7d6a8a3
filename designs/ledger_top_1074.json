{
  "top": "ledger_top",
  "files": [
    "rtl/levels/ledger_levels3.sv",
    "rtl/ledger_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/mem/book_ram.sv",
    "rtl/mem/dir_ram.sv",
    "rtl/mem/rob_ram.sv",
    "rtl/lane/book_update.sv",
    "rtl/lane/book_store.sv",
    "rtl/lane/lane_issue.sv",
    "rtl/lane/lane_output.sv",
    "rtl/lane/lane_config.sv",
    "rtl/lane/book_lane.sv",
    "rtl/dr/entry_fifo.sv",
    "rtl/dr/directory.sv",
    "rtl/dr/slot_allocator.sv",
    "rtl/dr/dispatch_stage.sv",
    "rtl/dr/reorder_buffer.sv",
    "rtl/dr/rebalancer.sv",
    "rtl/dr/dr_config.sv",
    "rtl/dr/dispatch_reorder.sv",
    "rtl/top/reset_tree.sv",
    "rtl/top/xbar_forward.sv",
    "rtl/top/xbar_return.sv",
    "rtl/top/config_agent.sv",
    "rtl/top/ledger_top.sv"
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
    "top": "ledger_tb",
    "files": [
      "tb/macros/fakeram7_64x256.v",
      "tb/macros/fakeram7_256x32.v",
      "tb/macros/fakeregfile_64x64.v",
      "model/ledger_ref_pkg.sv",
      "tb/ledger_tb_pkg.sv",
      "tb/ledger_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=latency",
      "+test=workload",
      "+test=workload +retire_credits=16",
      "+test=forwarding",
      "+test=one_book",
      "+test=migration",
      "+test=config",
      "+test=reset",
      "+test=backpressure",
      "+test=errors",
      "+test=rebalance"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ledger_ref_pkg.sv",
  "macros": [
    "book_lane",
    "dispatch_reorder",
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ledger_top/config.mk",
    "sdc": [
      "constraints/ledger_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_cycle",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
