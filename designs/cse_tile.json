{
  "top": "cse_tile",
  "files": [
    "rtl/cse_tile.v",
    "rtl/cse_tile_bank.v",
    "rtl/cse_tile_copy.v",
    "rtl/cse_tile_drain.v",
    "rtl/cse_tile_fifo.v",
    "rtl/cse_tile_hazard.v",
    "rtl/cse_tile_issue.v",
    "rtl/cse_tile_outq.v",
    "rtl/cse_tile_rx_update.v",
    "rtl/cse_tile_tx_update.v",
    "rtl/cse_tile_update.v",
    "rtl/cse_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cse_tile_tb",
    "files": [
      "tb/cse_tile_tb.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hazard",
      "+test=hazard_maint",
      "+test=ctx_read",
      "+test=drain",
      "+test=reset",
      "+test=starve",
      "+test=random",
      "+test=config_change"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cse_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/cse_tile/config.mk",
    "sdc": [
      "constraints/cse_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
