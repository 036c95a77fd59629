{
  "top": "rce_engine",
  "files": [
    "rtl/common/rce_check_arm.sv",
    "rtl/common/rce_clock_gate.sv",
    "rtl/common/rce_sync.sv",
    "rtl/common/rce_reset_sync.sv",
    "rtl/common/rce_handshake.sv",
    "rtl/tile/rce_lane_select.sv",
    "rtl/tile/rce_bank.sv",
    "rtl/tile/rce_waiter_store.sv",
    "rtl/tile/rce_read_select.sv",
    "rtl/tile/rce_drain.sv",
    "rtl/tile/rce_tile_status.sv",
    "rtl/tile/rce_tile.sv",
    "rtl/top/rce_hash.sv",
    "rtl/top/rce_round_robin.sv",
    "rtl/top/rce_core_port.sv",
    "rtl/top/rce_req_xbar.sv",
    "rtl/top/rce_rsp_xbar.sv",
    "rtl/top/rce_read_arb.sv",
    "rtl/top/rce_rsp_ingress.sv",
    "rtl/top/rce_ahb_regs.sv",
    "rtl/top/rce_counters.sv",
    "rtl/top/rce_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rce_engine_tb",
    "files": [
      "tb/rce_model_pkg.sv",
      "tb/rce_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=workload_high",
      "+test=latency",
      "+test=collide",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=both_reset",
      "+test=ahb",
      "+test=limits",
      "+test=nomatch",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rce_model_pkg.sv",
  "macros": [
    "rce_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine/config.mk",
    "sdc": [
      "constraints/rce_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}