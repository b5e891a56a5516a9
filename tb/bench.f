-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/lib/sync_2ff.sv
rtl/lib/reset_sync.sv
rtl/lib/clock_gate.sv
rtl/lib/sram_64x64_2p.sv
rtl/lib/sram_32x46_2p.sv
rtl/port/first_set.sv
rtl/port/rr_pick.sv
rtl/port/ingress.sv
rtl/port/msg_queue.sv
rtl/port/window.sv
rtl/port/lookahead.sv
rtl/port/beat_decide.sv
rtl/port/slot_arbiter.sv
rtl/port/crd_return.sv
rtl/port/flit_datapath.sv
rtl/port/arb_port.sv
rtl/tile/spine_station.sv
rtl/tile/lphy_if.sv
rtl/tile/ahb_slave.sv
rtl/tile/reg_bridge.sv
rtl/tile/tile_regs.sv
rtl/tile/arb_tile.sv
views/regfile/fakeregfile_64x64.v
views/regfile/fakeregfile_32x46.v
tb/bench_pkg.sv
tb/lphy_model_pkg.sv
tb/lphy_quad_model.sv
tb/clock_reset_gen.sv
tb/xbar_driver.sv
tb/receive_credit_driver.sv
tb/ahb_master.sv
tb/flit_scoreboard.sv
tb/link_partner.sv
tb/bench_coverage.sv
tb/arb_tile_tb.sv
