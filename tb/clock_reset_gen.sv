// Clocks and resets

module clock_reset_gen (
  output logic core_clk,
  output logic fab_clk,
  output logic lane_clk,
  output logic core_rst_n,
  output logic fab_rst_n,
  output logic lane_rst_n
);

  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;

  real core_period = 0.941176;
  real fab_period = 2.5;
  real lane_period = 1.0;
  bit  running = 1'b0;
  realtime core_rise = 0.0;

  initial begin
    core_clk = 1'b0;
    fab_clk = 1'b0;
    lane_clk = 1'b0;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    lane_rst_n = 1'b1;

    // Assert the resets with a falling edge, so that a random start state
    // also clears the reset synchronizers
    #0.001;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    lane_rst_n = 1'b0;
  end

  real fab_offset = 0.0;
  real lane_offset = 0.0;

  // Step to the next half period without drift
  function automatic longint signed half_step(longint unsigned edges, real period, ref longint signed last_ps);
    longint signed next_ps, step;
    next_ps = longint'(real'(edges) * period * 500.0);
    step = next_ps - last_ps;
    last_ps = next_ps;
    return step;
  endfunction

  initial begin
    longint unsigned edges;
    longint signed last_ps;
    edges = 0;
    last_ps = 0;
    wait (running);
    forever begin
      edges++;
      #(half_step(edges, core_period, last_ps) * 1ps);
      core_clk = ~core_clk;
      if (core_clk)
        core_rise = $realtime;
    end
  end

  initial begin
    longint unsigned edges;
    longint signed last_ps;
    edges = 0;
    last_ps = 0;
    wait (running);
    #(fab_offset);
    forever begin
      edges++;
      #(half_step(edges, fab_period, last_ps) * 1ps);
      fab_clk = ~fab_clk;
    end
  end

  initial begin
    longint unsigned edges;
    longint signed last_ps;
    edges = 0;
    last_ps = 0;
    wait (running);
    #(lane_offset);
    forever begin
      edges++;
      #(half_step(edges, lane_period, last_ps) * 1ps);
      lane_clk = ~lane_clk;
    end
  end

  task automatic start(real core_ns, real fab_phase, real lane_phase);
    core_period = core_ns;
    fab_offset = fab_phase;
    lane_offset = lane_phase;
    running = 1'b1;
  endtask

  // Count core edges
  always @(posedge core_clk)
    core_edge <= core_edge + 1;

  task automatic assert_core();
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    hit("reset.core");
  endtask

  // Release the core reset. A release well clear of both clock edges is timed to the edge by the bench and the
  // macro model; one that may meet an edge is not, since either edge could then take it.
  task automatic release_core();
    realtime phase;
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_release_edge = core_edge;
    phase = $realtime - core_rise;
    release_timed = phase > 0.005 && phase < core_period - 0.005;
    lphy_model_pkg::core_release_edge = core_edge;
    lphy_model_pkg::core_release_timed = release_timed;
  endtask

  task automatic assert_fab();
    fab_rst_n = 1'b0;
    hit("reset.fab");
  endtask

  task automatic release_fab();
    fab_rst_n = 1'b1;
  endtask

  task automatic assert_lane();
    lane_rst_n = 1'b0;
    hit("reset.lane");
  endtask

  task automatic release_lane();
    lane_rst_n = 1'b1;
  endtask

  // Move to a random phase, off the clock edges
  task automatic random_phase(int domain);
    real period;
    case (domain)
      0: begin
        @(posedge core_clk);
        period = core_period;
      end
      1: begin
        @(posedge fab_clk);
        period = fab_period;
      end
      default: begin
        @(posedge lane_clk);
        period = lane_period;
      end
    endcase
    #(period * (0.05 + 0.9 * $urandom_range(1000) / 1000.0));
  endtask

  // Pulse the chosen resets together
  task automatic pulse(bit core, bit fab, bit lane, real length_ns);
    random_phase(core ? 0 : fab ? 1 : 2);
    if (core)
      assert_core();
    if (fab)
      assert_fab();
    if (lane)
      assert_lane();
    #(length_ns);
    if (core)
      release_core();
    if (fab)
      release_fab();
    if (lane)
      release_lane();
  endtask

endmodule
