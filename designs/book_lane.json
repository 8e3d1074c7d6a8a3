{
  "top": "book_lane",
  "files": [
    "rtl/levels/ledger_levels3.sv",
    "rtl/ledger_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/mem/book_ram.sv",
    "rtl/lane/book_update.sv",
    "rtl/lane/book_store.sv",
    "rtl/lane/lane_issue.sv",
    "rtl/lane/lane_output.sv",
    "rtl/lane/lane_config.sv",
    "rtl/lane/book_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.024,
      "target_ns": 1.024
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "book_lane_tb",
    "files": [
      "tb/macros/fakeram7_64x256.v",
      "model/ledger_ref_pkg.sv",
      "tb/book_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=forward",
      "+test=one_book",
      "+test=full_rate",
      "+test=backpressure",
      "+test=new_book",
      "+test=config",
      "+test=migration",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=levels"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ledger_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/book_lane/config.mk",
    "sdc": [
      "constraints/book_lane.func.sdc"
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
