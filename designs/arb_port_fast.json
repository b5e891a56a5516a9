{
  "top": "arb_port",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sram_64x64_2p.sv",
    "rtl/lib/sram_32x46_2p.sv",
    "rtl/port/first_set.sv",
    "rtl/port/rr_pick.sv",
    "rtl/port/ingress.sv",
    "rtl/port/msg_queue.sv",
    "rtl/port/window.sv",
    "rtl/port/lookahead.sv",
    "rtl/port/beat_decide.sv",
    "rtl/port/slot_arbiter.sv",
    "rtl/port/crd_return.sv",
    "rtl/port/flit_datapath.sv",
    "rtl/port/arb_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "arb_tile_tb",
    "files": [
      "rtl/lib/sync_2ff.sv",
      "rtl/lib/reset_sync.sv",
      "rtl/tile/spine_station.sv",
      "rtl/tile/lphy_if.sv",
      "rtl/tile/ahb_slave.sv",
      "rtl/tile/reg_bridge.sv",
      "rtl/tile/tile_regs.sv",
      "rtl/tile/arb_tile.sv",
      "tb/bench_pkg.sv",
      "tb/lphy_model_pkg.sv",
      "tb/lphy_quad_model.sv",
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
    "instance": "dut.u_port1",
    "plusargs": [
      "+test=workload +period_ns=0.888889",
      "+test=throttle +period_ns=0.888889",
      "+test=idle_latency +period_ns=0.888889",
      "+test=busy_latency +period_ns=0.888889",
      "+test=cases +period_ns=0.888889",
      "+test=registers +period_ns=0.888889",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+11 +period_ns=0.888889",
      "+test=credits +period_ns=0.888889",
      "+test=weights +seed=2 +period_ns=0.888889",
      "+test=weights +seed=3 +io_weight=0 +period_ns=0.888889",
      "+test=resets +seed=5 +period_ns=0.888889",
      "+test=credits +seed=6 +period_ns=0.888889"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/arb_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/port.mk",
    "sdc": [
      "constraints/arb_port.func.sdc"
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
