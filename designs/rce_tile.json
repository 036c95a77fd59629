{
  "top": "rce_tile",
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
    "rtl/tile/rce_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rce_engine_tb",
    "files": [
      "rtl/common/rce_clock_gate.sv",
      "rtl/common/rce_sync.sv",
      "rtl/common/rce_reset_sync.sv",
      "rtl/common/rce_handshake.sv",
      "rtl/top/rce_hash.sv",
      "rtl/top/rce_round_robin.sv",
      "rtl/top/rce_core_port.sv",
      "rtl/top/rce_req_xbar.sv",
      "rtl/top/rce_rsp_xbar.sv",
      "rtl/top/rce_read_arb.sv",
      "rtl/top/rce_rsp_ingress.sv",
      "rtl/top/rce_ahb_regs.sv",
      "rtl/top/rce_counters.sv",
      "rtl/top/rce_engine.sv",
      "tb/rce_model_pkg.sv",
      "tb/rce_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.g_tile[0].u_tile",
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
  "spec": "doc/microarchitecture.rst",
  "model": "tb/rce_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/rce_tile.sdc"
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