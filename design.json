{
  "top": "arb_tile",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sram_32x46_2p.sv",
    "rtl/lib/sram_64x64_2p.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/port/arb_port.sv",
    "rtl/port/beat_decide.sv",
    "rtl/port/crd_return.sv",
    "rtl/port/first_set.sv",
    "rtl/port/flit_datapath.sv",
    "rtl/port/ingress.sv",
    "rtl/port/lookahead.sv",
    "rtl/port/msg_queue.sv",
    "rtl/port/rr_pick.sv",
    "rtl/port/slot_arbiter.sv",
    "rtl/port/window.sv",
    "rtl/tile/ahb_slave.sv",
    "rtl/tile/arb_tile.sv",
    "rtl/tile/lphy_if.sv",
    "rtl/tile/reg_bridge.sv",
    "rtl/tile/spine_station.sv",
    "rtl/tile/tile_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "lane_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    },
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "arb_tile_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/lphy_model_pkg.sv",
      "tb/ahb_master.sv",
      "tb/bench_coverage.sv",
      "tb/clock_reset_gen.sv",
      "tb/flit_scoreboard.sv",
      "tb/link_partner.sv",
      "tb/receive_credit_driver.sv",
      "tb/xbar_driver.sv",
      "tb/arb_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=throttle",
      "+test=idle_latency",
      "+test=busy_latency",
      "+test=cases",
      "+test=registers",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+11",
      "+test=credits",
      "+test=weights +seed=2",
      "+test=weights +seed=3 +io_weight=0",
      "+test=resets +seed=5",
      "+test=credits +seed=6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/arb_model.py",
  "macros": [
    "arb_port",
    "lphy_quad",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/tile.mk",
    "sdc": [
      "constraints/arb_tile.func.sdc"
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
