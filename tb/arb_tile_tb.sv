// Top-level testbench of arb_tile

module arb_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_SCRATCH = 12'h008;
  localparam logic [11:0] REG_PORT = 12'h100;
  localparam logic [11:0] OFFSET_CTRL = 12'h000;
  localparam logic [11:0] OFFSET_FLITS = 12'h004;
  localparam logic [11:0] OFFSET_FILLED = 12'h008;
  localparam logic [11:0] OFFSET_EMPTY = 12'h00C;
  localparam logic [11:0] OFFSET_STALL = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h4241_5242;
  localparam logic [31:0] CTRL_RESET = 32'h0040_2021;

  localparam real RESET_NS = 40.0;

  // Edge after the release of core_rst_n at which xb_ready rises
  localparam int READY_RELEASE_EDGE = 3;

  // Clocks and resets
  logic          core_clk;
  logic          fab_clk;
  logic          lane_clk;
  logic          core_rst_n;
  logic          fab_rst_n;
  logic          lane_rst_n;

  // Crossbar side
  logic [3:0]    xb_valid;
  logic [3:0]    xb_ready;
  logic [1:0]    xb_chan [PORTS];
  logic [3:0]    xb_sop;
  logic [45:0]   xb_desc [PORTS];
  logic [255:0]  xb_data [PORTS];
  logic [1:0]    xb_crd_valid [PORTS];
  logic [3:0]    xb_crd_chan [PORTS];
  logic [3:0]    xb_crd_class [PORTS];
  logic [5:0]    xb_crd_images [PORTS];
  logic [3:0]    xb_rxcrd_valid;
  logic [3:0]    xb_rxcrd_class [PORTS];
  logic [3:0]    xb_rxcrd_count [PORTS];

  // Register slave
  logic          ahb_hsel;
  logic [11:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;

  logic [1023:0] lane_data;
  logic [9:0]    scan_out;

  // Run settings
  string         test_name = "workload";
  int unsigned   seed = 1;
  real           period_ns = 0.941176;
  longint unsigned watchdog_ns = 0;
  string         case_dir = "tests/cases";

  clock_reset_gen u_clocks (
    .core_clk   (core_clk),
    .fab_clk    (fab_clk),
    .lane_clk   (lane_clk),
    .core_rst_n (core_rst_n),
    .fab_rst_n  (fab_rst_n),
    .lane_rst_n (lane_rst_n)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    xbar_driver #(.PORT(p)) u_xbar (
      .clk        (core_clk),
      .ready      (xb_ready[p]),
      .valid      (xb_valid[p]),
      .chan       (xb_chan[p]),
      .sop        (xb_sop[p]),
      .desc       (xb_desc[p]),
      .data       (xb_data[p]),
      .crd_valid  (xb_crd_valid[p]),
      .crd_chan   (xb_crd_chan[p]),
      .crd_class  (xb_crd_class[p]),
      .crd_images (xb_crd_images[p])
    );

    receive_credit_driver #(.PORT(p)) u_receive (
      .clk         (core_clk),
      .valid       (xb_rxcrd_valid[p]),
      .class_index (xb_rxcrd_class[p]),
      .count       (xb_rxcrd_count[p])
    );
  end

  ahb_master u_ahb (
    .clk       (fab_clk),
    .rst_n     (fab_rst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  flit_scoreboard u_scoreboard (
    .core_clk   (core_clk),
    .lane_clk   (lane_clk),
    .core_rst_n (core_rst_n),
    .lane_data  (lane_data)
  );

  link_partner u_partner (
    .clk (core_clk)
  );

  bench_coverage u_coverage ();

  arb_tile dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .fab_clk          (fab_clk),
    .fab_rst_n        (fab_rst_n),
    .lane_clk         (lane_clk),
    .lane_rst_n       (lane_rst_n),
    .xb0_valid        (xb_valid[0]),
    .xb0_ready        (xb_ready[0]),
    .xb0_chan         (xb_chan[0]),
    .xb0_sop          (xb_sop[0]),
    .xb0_desc         (xb_desc[0]),
    .xb0_data         (xb_data[0]),
    .xb0_crd_valid    (xb_crd_valid[0]),
    .xb0_crd_chan     (xb_crd_chan[0]),
    .xb0_crd_class    (xb_crd_class[0]),
    .xb0_crd_images   (xb_crd_images[0]),
    .xb0_rxcrd_valid  (xb_rxcrd_valid[0]),
    .xb0_rxcrd_class  (xb_rxcrd_class[0]),
    .xb0_rxcrd_count  (xb_rxcrd_count[0]),
    .xb1_valid        (xb_valid[1]),
    .xb1_ready        (xb_ready[1]),
    .xb1_chan         (xb_chan[1]),
    .xb1_sop          (xb_sop[1]),
    .xb1_desc         (xb_desc[1]),
    .xb1_data         (xb_data[1]),
    .xb1_crd_valid    (xb_crd_valid[1]),
    .xb1_crd_chan     (xb_crd_chan[1]),
    .xb1_crd_class    (xb_crd_class[1]),
    .xb1_crd_images   (xb_crd_images[1]),
    .xb1_rxcrd_valid  (xb_rxcrd_valid[1]),
    .xb1_rxcrd_class  (xb_rxcrd_class[1]),
    .xb1_rxcrd_count  (xb_rxcrd_count[1]),
    .xb2_valid        (xb_valid[2]),
    .xb2_ready        (xb_ready[2]),
    .xb2_chan         (xb_chan[2]),
    .xb2_sop          (xb_sop[2]),
    .xb2_desc         (xb_desc[2]),
    .xb2_data         (xb_data[2]),
    .xb2_crd_valid    (xb_crd_valid[2]),
    .xb2_crd_chan     (xb_crd_chan[2]),
    .xb2_crd_class    (xb_crd_class[2]),
    .xb2_crd_images   (xb_crd_images[2]),
    .xb2_rxcrd_valid  (xb_rxcrd_valid[2]),
    .xb2_rxcrd_class  (xb_rxcrd_class[2]),
    .xb2_rxcrd_count  (xb_rxcrd_count[2]),
    .xb3_valid        (xb_valid[3]),
    .xb3_ready        (xb_ready[3]),
    .xb3_chan         (xb_chan[3]),
    .xb3_sop          (xb_sop[3]),
    .xb3_desc         (xb_desc[3]),
    .xb3_data         (xb_data[3]),
    .xb3_crd_valid    (xb_crd_valid[3]),
    .xb3_crd_chan     (xb_crd_chan[3]),
    .xb3_crd_class    (xb_crd_class[3]),
    .xb3_crd_images   (xb_crd_images[3]),
    .xb3_rxcrd_valid  (xb_rxcrd_valid[3]),
    .xb3_rxcrd_class  (xb_rxcrd_class[3]),
    .xb3_rxcrd_count  (xb_rxcrd_count[3]),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hreadyout),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .lane_data        (lane_data),
    .scan_en          (1'b0),
    .scan_in          (10'h000),
    .scan_out         (scan_out)
  );

  // Common steps

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic logic [11:0] port_register(int p, logic [11:0] offset);
    return REG_PORT + 12'(64 * p) + offset;
  endfunction

  function automatic logic [31:0] ctrl_value(bit enable, int weight, int timeout, int threshold);
    return {8'h00, 8'(threshold), 8'(timeout), 4'(weight), 3'b000, enable};
  endfunction

  task automatic set_ctrl(int p, bit enable, int weight = 2, int timeout = 32, int threshold = 64);
    u_ahb.write_after_reset(port_register(p, OFFSET_CTRL), ctrl_value(enable, weight, timeout, threshold));
  endtask

  // Queue one message
  function automatic void send(int p, int chan, int class_code, int images, bit short_form,
                               longint unsigned not_before = 0);
    request_t request;
    request.chan = 2'(chan);
    request.class_code = 2'(class_code);
    request.images = 3'(images);
    request.short_form = short_form;
    request.tag = {$urandom, 8'($urandom)};
    request.not_before = not_before;
    send_queue[index2(p)].push_back(request);
  endfunction

  function automatic int random_images();
    int pick;
    pick = $urandom_range(99);
    if (pick < 15) return 1;
    if (pick < 45) return 2;
    if (pick < 55) return 3;
    if (pick < 85) return 4;
    return 5;
  endfunction

  function automatic void send_random(int p);
    send(p, $urandom_range(2), $urandom_range(2), random_images(), 1'($urandom_range(1)));
  endfunction

  task automatic wait_links(int limit = 4000);
    int guard;
    guard = 0;
    while (!(lphy_model_pkg::link_state[0] && lphy_model_pkg::link_state[1]
             && lphy_model_pkg::link_state[2] && lphy_model_pkg::link_state[3])) begin
      cycles(1);
      guard++;
      if (guard > limit)
        fail("links never came up");
    end
  endtask

  // Wait for the macro's pending grants
  task automatic wait_grants();
    int guard;
    guard = 0;
    while (lphy_model_pkg::grants_left[0] + lphy_model_pkg::grants_left[1]
           + lphy_model_pkg::grants_left[2] + lphy_model_pkg::grants_left[3] != 0) begin
      cycles(1);
      guard++;
      if (guard > 2000)
        fail("link-partner credits never granted");
    end
    cycles(8);
  endtask

  function automatic bit drivers_idle();
    for (int p = 0; p < port_count; p++)
      if (send_queue[index2(p)].size() != 0 || driver_busy[p] || receive_requests[index2(p)].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit buffers_empty();
    for (int p = 0; p < port_count; p++)
      if (lphy_model_pkg::buffer_level[p] != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Wait for every message and credit
  task automatic settle(string what, int limit = 20000);
    int guard;
    guard = 0;
    forever begin
      bit quiet;
      quiet = drivers_idle() && buffers_empty() && u_scoreboard.settled();
      for (int p = 0; p < port_count; p++)
        if (u_scoreboard.receive_owed(p) != 0)
          quiet = 1'b0;
      if (quiet)
        break;
      cycles(1);
      guard++;
      if (guard > limit) begin
        for (int p = 0; p < port_count; p++)
          $display("settle: port %0d owes %0d messages, %0d receive credits, queue %0d, buffer %0d",
                   p, u_scoreboard.owed(p), u_scoreboard.receive_owed(p), send_queue[index2(p)].size(),
                   lphy_model_pkg::buffer_level[p]);
        for (int p = 0; p < port_count; p++)
          u_scoreboard.show_owed(p, 6);
        fail($sformatf("%s never settled", what));
      end
    end
    cycles(24);
  endtask

  // Check crossbar credits on a quiet bench
  task automatic check_crossbar_credits(string what);
    cycles(8);
    if (g_port[0].u_xbar.outstanding() != 0)
      fail($sformatf("%s: port 0 holds %0d crossbar header credits", what, g_port[0].u_xbar.outstanding()));
    if (g_port[1].u_xbar.outstanding() != 0)
      fail($sformatf("%s: port 1 holds %0d crossbar header credits", what, g_port[1].u_xbar.outstanding()));
    if (g_port[2].u_xbar.outstanding() != 0)
      fail($sformatf("%s: port 2 holds %0d crossbar header credits", what, g_port[2].u_xbar.outstanding()));
    if (g_port[3].u_xbar.outstanding() != 0)
      fail($sformatf("%s: port 3 holds %0d crossbar header credits", what, g_port[3].u_xbar.outstanding()));
  endtask

  function automatic int held_headers(int p);
    case (p)
      0: return g_port[0].u_xbar.outstanding();
      1: return g_port[1].u_xbar.outstanding();
      2: return g_port[2].u_xbar.outstanding();
      default: return g_port[3].u_xbar.outstanding();
    endcase
  endfunction

  // Power on and bring the links up
  task automatic power_on();
    u_clocks.start(period_ns, $urandom_range(2000) / 1000.0, $urandom_range(900) / 1000.0);
    #(RESET_NS + 20.0);
    u_clocks.release_lane();
    #($urandom_range(3000) / 1000.0);
    u_clocks.release_fab();
    #($urandom_range(3000) / 1000.0);
    u_clocks.release_core();
    wait_links();
    $display("bench: links up at edge %0d", core_edge);
    wait_grants();
  endtask

  // Print a figure
  function automatic void figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  bit traffic_on = 1'b0;
  int traffic_depth = 6;

  // Keep the crossbar ports busy
  initial begin
    forever begin
      @(posedge core_clk);
      if (traffic_on)
        for (int p = 0; p < port_count; p++)
          if (send_queue[index2(p)].size() < traffic_depth)
            send_random(p);
    end
  end

  task automatic quiet_traffic(string what);
    traffic_on = 1'b0;
    for (int p = 0; p < port_count; p++)
      receive_rate[p] = 0;
    settle(what);
    drops_allowed = 1'b0;
    check_crossbar_credits(what);
  endtask

  task automatic start_traffic();
    for (int p = 0; p < port_count; p++) begin
      in_order[p] = 1'b0;
      receive_rate[p] = 5;
    end
    traffic_on = 1'b1;
  endtask

  // Queues

  // Fill every queue of every port with 32 messages of 4 images per channel. They hold all 32 header and 128
  // image credits of each channel, and every cell of both halves, since 4 images put 2 in each half. The link
  // partner then grants one message of each channel at a time, oldest first, and the crossbar refills its
  // cells at once, so the free-cell search meets a full queue with a single free pair at every place.
  task automatic fill_queues(string what);
    int unsigned sessions [PORTS], base [PORTS];
    int guard;

    // Start a link session without link-partner credits
    u_partner.set_all(0, 1'b0);
    sessions = lphy_model_pkg::session;
    reset_pulse(1'b0, 1'b0, 1'b1, "lane_for_fill");
    relink(sessions, 1'b1);
    drops_allowed = 1'b0;

    // Fill the queues
    for (int p = 0; p < port_count; p++) begin
      in_order[p] = 1'b1;
      base[p] = next_number[p];
    end
    for (int k = 0; k < 32; k++)
      for (int p = 0; p < port_count; p++)
        for (int chan = 0; chan < 3; chan++)
          send(p, chan, k % 3, 4, 1'($urandom_range(1)));
    guard = 0;
    while (!drivers_idle()) begin
      cycles(1);
      guard++;
      if (guard > 2000)
        fail($sformatf("%s: the crossbar never filled the queues", what));
    end
    cycles(16);
    for (int p = 0; p < port_count; p++)
      if (held_headers(p) != 96)
        fail($sformatf("%s: port %0d holds %0d crossbar header credits, 96 expected", what, p, held_headers(p)));
    $display("bench: %s: every queue holds 32 messages of 4 images", what);
    hit("queues.full");

    // Send one message of each channel at a time and refill its cells
    for (int k = 0; k < 32; k++) begin
      for (int p = 0; p < port_count; p++)
        for (int chan = 0; chan < 3; chan++) begin
          u_partner.grant(p, 4 * chan + k % 3, 1);
          send(p, chan, k % 3, 4, 1'($urandom_range(1)));
        end
      for (int p = 0; p < port_count; p++)
        for (int chan = 0; chan < 3; chan++)
          wait_delivered(p, base[p] + 3 * k + chan, what);
      guard = 0;
      while (!drivers_idle()) begin
        cycles(1);
        guard++;
        if (guard > 400)
          fail($sformatf("%s: the crossbar never refilled the cells of message %0d", what, k));
      end
    end
    hit("queues.refilled");

    // Send the rest
    u_partner.set_all(40, 1'b1);
    for (int p = 0; p < port_count; p++)
      for (int index = 0; index < 11; index++)
        if (valid_class(index))
          u_partner.grant(p, index, 12);
    settle(what);
    check_crossbar_credits(what);
  endtask

  // Send to disabled ports with idle cycles between messages. The idle bus carries random channels and
  // descriptors, which must not move the next half of any queue.
  task automatic gap_messages();
    longint unsigned at;
    int guard;
    for (int p = 0; p < port_count; p++) begin
      set_ctrl(p, 1'b0);
      in_order[p] = 1'b1;
    end
    at = core_edge + 8;
    for (int k = 0; k < 36; k++) begin
      at += $urandom_range(4);
      for (int p = 0; p < port_count; p++)
        send(p, k % 3, $urandom_range(2), $urandom_range(3, 1), 1'($urandom_range(1)), at);
    end
    guard = 0;
    while (!drivers_idle() || core_edge < at + 8) begin
      cycles(1);
      guard++;
      if (guard > 2000)
        fail("messages with gaps never sent");
    end
    for (int p = 0; p < port_count; p++)
      set_ctrl(p, 1'b1);
    settle("messages with gaps");
    hit("queues.gaps");
  endtask

  // Stop each port after 1 to 4 flits of 5-image messages with full headers, which leaves a message open with
  // as many images left, and take the links down to discard it. The crossbar then sends into the freed cells
  // while the rest of the queue still waits. The rounds run with one class, then with two in turn, because at
  // LOOKAHEAD 2 one class holds a single entry and its messages leave only 2 or 4 images open.
  task automatic discard_rounds();
    for (int classes = 1; classes <= 2; classes++)
      for (int chan = 0; chan < 3; chan++)
        for (int round = 0; round < 4; round++) begin
          int unsigned sessions [PORTS];
          int guard;
          bit held;
          for (int p = 0; p < port_count; p++) begin
            in_order[p] = 1'b1;
            lphy_model_pkg::ready_hold_low[p] = 1'b1;
            for (int k = 0; k < 25; k++)
              send(p, chan, (round + k % classes) % 3, 5, 1'b0);
          end
          cycles(100);

          // Release tx_ready for the chosen number of flits
          for (int p = 0; p < port_count; p++) begin
            lphy_model_pkg::flits_before_hold[p] = (p + round) % 4 + 1;
            lphy_model_pkg::ready_hold_low[p] = 1'b0;
          end
          guard = 0;
          do begin
            cycles(1);
            held = 1'b1;
            for (int p = 0; p < port_count; p++)
              held &= lphy_model_pkg::ready_hold_low[p];
            guard++;
            if (guard > 500)
              fail("ports never stopped after their flits");
          end while (!held);
          cycles(60);

          // Take the links down and send the rest
          sessions = lphy_model_pkg::session;
          reset_pulse(1'b0, 1'b0, 1'b1, "lane_for_discard");
          for (int p = 0; p < port_count; p++)
            lphy_model_pkg::ready_hold_low[p] = 1'b0;
          relink(sessions, 1'b1);
          settle("discard round");
          drops_allowed = 1'b0;
          check_crossbar_credits("discard round");
        end
  endtask

  // Workload and link-rate throttle

  longint unsigned window_idle [PORTS];

  task automatic run_traffic(int warm_cycles, int window_cycles, bit throttle,
                             output longint least_bytes, output longint fill_pct);
    longint unsigned flits_start [PORTS], flits_end [PORTS], filled_start, filled_end;
    longint unsigned idle_start [PORTS];
    longint unsigned start_edge, end_edge, total_flits;
    int weight [PORTS];

    lphy_model_pkg::ready_mode = throttle ? lphy_model_pkg::READY_LEVEL : lphy_model_pkg::READY_ALWAYS;
    u_partner.set_all(48, 1'b1);
    power_on();

    // Configure each port
    for (int p = 0; p < port_count; p++) begin
      int weight_arg;
      weight[p] = 2;
      if ($value$plusargs("io_weight=%d", weight_arg))
        weight[p] = weight_arg;
      else if (test_name == "weights")
        weight[p] = $urandom_range(15);
      set_ctrl(p, 1'b1, weight[p], 32, 64);
      in_order[p] = 1'b0;
      receive_rate[p] = 6;
      $display("bench: port %0d io_weight %0d", p, weight[p]);
    end

    // Offer traffic, measure a steady window
    start_edge = 0;
    end_edge = 0;
    filled_start = 0;
    filled_end = 0;
    for (int k = 0; k < warm_cycles + window_cycles; k++) begin
      for (int p = 0; p < port_count; p++)
        while (send_queue[index2(p)].size() < 24)
          send_random(p);
      if (k == warm_cycles) begin
        start_edge = core_edge;
        filled_start = 0;
        for (int p = 0; p < port_count; p++) begin
          flits_start[p] = u_scoreboard.flits[p];
          filled_start += u_scoreboard.slots_filled[p];
          idle_start[p] = lphy_model_pkg::idle_flits[p];
        end
        $display("bench: window opens at edge %0d", start_edge);
      end
      if (k % 2000 == 0)
        $display("bench: cycle %0d, %0d flits on port 0", k, u_scoreboard.flits[0]);
      cycles(1);
    end
    end_edge = core_edge;
    total_flits = 0;
    filled_end = 0;
    least_bytes = -1;
    for (int p = 0; p < port_count; p++) begin
      longint bytes;
      flits_end[p] = u_scoreboard.flits[p];
      filled_end += u_scoreboard.slots_filled[p];
      total_flits += flits_end[p] - flits_start[p];
      bytes = longint'((flits_end[p] - flits_start[p]) * 256 * 1000 / (end_edge - start_edge));
      $display("bench: port %0d %0d flits in %0d cycles, %0d bytes per kcycle", p,
               flits_end[p] - flits_start[p], end_edge - start_edge, bytes);
      if (least_bytes < 0 || bytes < least_bytes)
        least_bytes = bytes;
      window_idle[p] = lphy_model_pkg::idle_flits[p] - idle_start[p];
      if (throttle)
        $display("bench: port %0d macro buffer peak %0d flits, %0d idle lane flits in the window",
                 p, lphy_model_pkg::buffer_peak[p], window_idle[p]);
    end
    fill_pct = longint'((filled_end - filled_start) * 100 / (15 * total_flits));
    for (int p = 0; p < port_count; p++)
      $display("bench: port %0d longest wait from last beat to header %0d cycles", p, u_scoreboard.worst_wait[p]);
    for (int p = 0; p < port_count; p++)
      receive_rate[p] = 0;
    settle("traffic");
    check_crossbar_credits("traffic");
  endtask

  // Expect the bins of random traffic
  function automatic void expect_traffic_bins();
    for (int index = 0; index < 11; index++)
      if (valid_class(index)) begin
        for (int images = 1; images <= 5; images++) begin
          u_coverage.expect_bin($sformatf("message.%s.images%0d.short", class_name(index), images));
          u_coverage.expect_bin($sformatf("message.%s.images%0d.long", class_name(index), images));
        end
        u_coverage.expect_bin($sformatf("field.%s", class_name(index)));
      end
    for (int continued = 1; continued <= 4; continued++)
      u_coverage.expect_bin($sformatf("flit.continued%0d", continued));
    u_coverage.expect_bin("flit.io");
    u_coverage.expect_bin("flit.cache_mem");
    u_coverage.expect_bin("flit.full");
    u_coverage.expect_bin("field.none");
    u_coverage.expect_bin("slot0.short_header");
    u_coverage.expect_bin("slot14.header_continues");
    u_coverage.expect_bin("return.lane0");
    u_coverage.expect_bin("return.lane1");
    u_coverage.expect_bin("return.both_lanes");
  endfunction

  task automatic test_workload();
    longint least_bytes, fill_pct;
    int window;
    expect_traffic_bins();
    window = 6000;
    void'($value$plusargs("window=%d", window));
    run_traffic(400, window, 1'b0, least_bytes, fill_pct);
    figure("port_bytes_per_kcycle", least_bytes);
    figure("slot_fill_pct", fill_pct);
    if (least_bytes < 32000)
      fail($sformatf("least port carries %0d bytes per kcycle, below one flit in 8 cycles", least_bytes));
  endtask

  // The throttle bar is the link's rate less THROTTLE_MARGIN, 29,800 bytes per kcycle at 0.941176 ns. The margin
  // is in bytes per kcycle and not a share of the rate, because what it covers is counted in flits of a window
  // of fixed length (the macro's buffer level at either end of the window and the flit cut at each end, about
  // five flits in 4,000 cycles) and is the same at every period.
  localparam int THROTTLE_MARGIN = 318;

  task automatic test_throttle();
    longint least_bytes, fill_pct, link_bytes, bar;
    u_coverage.expect_bin("flit.io");
    u_coverage.expect_bin("flit.cache_mem");

    // Derive the bar from both periods
    link_bytes = longint'(256.0 * 1000.0 * period_ns / (8.0 * u_clocks.lane_period));
    bar = link_bytes - THROTTLE_MARGIN;
    $display("bench: throttle bar %0d bytes per kcycle, the link's %0d at core_clk %0.6f ns and lane_clk %0.6f ns less %0d",
             bar, link_bytes, period_ns, u_clocks.lane_period, THROTTLE_MARGIN);

    run_traffic(600, 4000, 1'b1, least_bytes, fill_pct);
    $display("bench: throttled ports carry at least %0d bytes per kcycle, %0.1f%% of the link's rate",
             least_bytes, 100.0 * real'(least_bytes) / real'(link_bytes));
    if (least_bytes < bar)
      fail($sformatf("throttled port carries %0d bytes per kcycle, below the bar of %0d (the link's %0d less %0d)",
                     least_bytes, bar, link_bytes, THROTTLE_MARGIN));

    // Judge the underrun after the rate, since a port below the bar also leaves the link idle
    for (int p = 0; p < port_count; p++)
      if (window_idle[p] != 0)
        fail($sformatf("port %0d link underrun: %0d idle flits while traffic was offered", p, window_idle[p]));
  endtask


  // Run random traffic at random .io weights
  task automatic test_weights();
    longint least_bytes, fill_pct;
    expect_traffic_bins();
    run_traffic(200, 3000, 1'b0, least_bytes, fill_pct);
    $display("bench: least port %0d bytes per kcycle, slot fill %0d%%", least_bytes, fill_pct);
    if (least_bytes < 32000)
      fail($sformatf("least port carries %0d bytes per kcycle, below one flit in 8 cycles", least_bytes));

    // Hold tx_ready low now and then, and delay the partner's credits
    $display("bench: traffic with tx_ready held low at random");
    u_partner.return_period = 64;
    traffic_depth = 12;
    start_traffic();
    for (int k = 0; k < 3000; k++) begin
      for (int p = 0; p < port_count; p++)
        if ($urandom_range(99) == 0)
          lphy_model_pkg::ready_hold_low[p] = !lphy_model_pkg::ready_hold_low[p];
      cycles(1);
    end
    for (int p = 0; p < port_count; p++)
      lphy_model_pkg::ready_hold_low[p] = 1'b0;
    quiet_traffic("traffic with tx_ready held low");
    u_partner.return_period = 16;
  endtask

  // Latency

  // Wait for a whole message
  task automatic wait_delivered(int p, int unsigned number, string what, int limit = 2000);
    int guard;
    guard = 0;
    while (!u_scoreboard.message_done(p, number)) begin
      cycles(1);
      guard++;
      if (guard > limit)
        fail($sformatf("%s: port %0d message %0d never delivered", what, p, number));
    end
  endtask

  task automatic test_idle_latency();
    int images_list [3] = '{1, 2, 5};
    longint worst;
    lphy_model_pkg::ready_mode = lphy_model_pkg::READY_ALWAYS;
    u_partner.set_all(40, 1'b1);
    u_coverage.expect_bin("slot0.short_header");
    u_coverage.expect_bin("latency.idle.7");
    power_on();
    worst = 0;
    for (int chan = 0; chan < 3; chan++)
      for (int class_code = 0; class_code < 3; class_code++)
        for (int k = 0; k < 3; k++)
          for (int short_form = 0; short_form < 2; short_form++) begin
            int unsigned number [PORTS];
            for (int p = 0; p < port_count; p++) begin
              number[p] = next_number[p];
              send(p, chan, class_code, images_list[k], 1'(short_form));
            end
            for (int p = 0; p < port_count; p++) begin
              longint latency;
              int slot;
              wait_delivered(p, number[p], "idle latency");
              latency = u_scoreboard.latency(p, number[p]);
              slot = u_scoreboard.header_slot(p, number[p]);
              if (latency > worst)
                worst = latency;
              if (latency > 8)
                fail($sformatf("port %0d %s message of %0d images took %0d cycles at an idle port",
                               p, class_name(4 * chan + class_code), images_list[k], latency));
              if (slot != (short_form ? 0 : 1))
                fail($sformatf("port %0d %s header at an idle port went to slot %0d", p,
                               choose(short_form, "short", "full"), slot));
              hit($sformatf("latency.idle.%0d", latency));
            end
            cycles(16);
          end
    $display("bench: idle latency at most %0d cycles over every port, channel and class", worst);
    figure("idle_latency_cycles", worst);
    settle("idle latency");
  endtask

  // Send a message behind a flit of the other kind, at every offset
  task automatic test_busy_latency();
    longint worst;
    int measured;
    lphy_model_pkg::ready_mode = lphy_model_pkg::READY_ALWAYS;
    u_partner.set_all(60, 1'b1);
    power_on();
    worst = 0;
    measured = 0;
    for (int direction = 0; direction < 2; direction++)
      for (int offset = 0; offset < 14; offset++) begin
        int unsigned first [PORTS], second [PORTS];
        longint unsigned start;
        start = core_edge + 4;
        for (int p = 0; p < port_count; p++) begin
          int chan;
          chan = (direction == 0) ? 0 : 1 + (p % 2);
          first[p] = next_number[p];
          second[p] = next_number[p] + 1;
          send(p, chan, p % 3, 1 + p, 1'b1, start);
          send(p, (direction == 0) ? 1 + (p % 2) : 0, (p + 1) % 3, 1, 1'b1, start + longint'(offset));
        end
        for (int p = 0; p < port_count; p++) begin
          longint latency;
          wait_delivered(p, first[p], "busy latency");
          wait_delivered(p, second[p], "busy latency");
          latency = u_scoreboard.latency(p, second[p]);
          if (u_scoreboard.header_edge(p, second[p]) > u_scoreboard.header_edge(p, first[p])) begin
            measured++;
            if (latency > worst)
              worst = latency;
            if (latency > 15)
              fail($sformatf("port %0d message behind a flit of the other kind took %0d cycles (offset %0d, first header at edge %0d, last beat at %0d, header at %0d)",
                             p, latency, offset, u_scoreboard.header_edge(p, first[p]),
                             u_scoreboard.messages[index2(p)][second[p]].info.last_edge,
                             u_scoreboard.header_edge(p, second[p])));
            hit($sformatf("latency.busy.%0d", latency));
          end
        end
        cycles(20);
      end
    if (measured < 40)
      fail($sformatf("busy latency measured only %0d times", measured));
    $display("bench: busy latency at most %0d cycles over %0d messages", worst, measured);
    figure("busy_latency_cycles", worst);
    settle("busy latency");
  endtask

  // Directed cases

  string case_names [$] = '{"blocked_class", "cache_alone", "cell_refill", "continue_across_io", "credit_to_removed",
                            "due_class_first", "four_ports", "full_records_rotation", "half_rule", "io_alone", "linkdown_removal",
                            "mem_alone", "one_class_headers", "removal_join", "removal_read_in_flight",
                            "rotation_port2", "rotation_port3", "rotation_third_flows", "slot0_short", "two_channel_headers", "two_classes_blocked",
                            "weight_0", "weight_1", "weight_2", "weight_4", "write_then_header",
                            "write_then_header_one_class"};

  // Timed procedure. A link-up moves the case's edge count on by LINK_GAP. The macro drives a grant GRANT_LEAD
  // edges before the partition samples it (one station), and samples a falling link_up LINK_LEAD edges before the
  // partition does (the synchronizer and a station).
  localparam int LINK_GAP = 64;
  localparam int GRANT_LEAD = 2;
  localparam int LINK_LEAD = 3;
  localparam int CAPTURE_DELAY = 5;
  localparam int START_LEAD = 8;

  // The port samples a receive credit one edge before the case edge that counts it, because it registers the
  // crossbar's credit before adding it to its class
  localparam int RECEIVE_LEAD = 1;

  typedef enum int {STEP_MSG, STEP_WAIT, STEP_GRANT, STEP_CREDIT, STEP_LINKDOWN, STEP_LINKUP} step_kind_t;

  typedef struct {
    step_kind_t kind;
    int         a;
    int         b;
    int         c;
    int         d;
  } case_step_t;

  case_step_t      case_steps [PORTS][$];
  longint unsigned planned_first [PORTS][$];
  longint unsigned segment_from [PORTS][$];
  longint signed   segment_base [PORTS][$];

  // Strip a comment and line end
  function automatic string clean(string line);
    string text;
    int cut;
    byte character;
    cut = line.len();
    for (int i = 0; i < line.len(); i++) begin
      character = line.getc(i);
      if (character == 8'h23 || character == 8'h0A || character == 8'h0D) begin
        cut = i;
        break;
      end
    end
    if (cut == 0)
      return "";
    text = line.substr(0, cut - 1);
    return text;
  endfunction

  // Map a case edge to a bench edge
  function automatic longint unsigned bench_edge(int p, longint unsigned case_edge);
    longint signed base;
    base = segment_base[index2(p)][0];
    for (int k = 0; k < segment_from[index2(p)].size(); k++)
      if (segment_from[index2(p)][k] <= case_edge)
        base = segment_base[index2(p)][k];
    return longint'(case_edge) + base;
  endfunction

  // Drive one port's timed case from bench edge start
  task automatic walk_case(int p, longint unsigned start);
    longint unsigned cursor;
    longint signed base;
    cursor = 0;
    base = longint'(start);
    segment_from[index2(p)].delete();
    segment_base[index2(p)].delete();
    planned_first[index2(p)].delete();
    segment_from[index2(p)].push_back(0);
    segment_base[index2(p)].push_back(base);
    for (int k = 0; k < case_steps[index2(p)].size(); k++) begin
      case_step_t step;
      step = case_steps[index2(p)][k];
      case (step.kind)
        STEP_MSG: begin
          planned_first[index2(p)].push_back(longint'(cursor) + base);
          send(p, step.a, step.b, step.c, 1'(step.d), longint'(cursor) + base);
          cursor += longint'((step.c + 1) / 2);
        end
        STEP_WAIT:
          cursor += longint'(step.a);
        STEP_GRANT:
          lphy_model_pkg::timed_grants[index2(p)].push_back('{edge_number: longint'(cursor) + base - GRANT_LEAD,
                                                              class_index: 4'(step.a), count: 4'(step.b)});
        STEP_CREDIT:
          receive_requests[index2(p)].push_back('{class_index: 4'(step.a), count: 4'(step.b),
                                                  edge_number: longint'(cursor) + base - RECEIVE_LEAD});
        STEP_LINKDOWN: begin
          longint unsigned fall;

          // Take the link down between the edges before the macro's edge fall
          fall = longint'(cursor) + base - LINK_LEAD;
          if (core_edge + 1 >= fall)
            fail($sformatf("case link-down at edge %0d comes too late, at edge %0d", fall, core_edge));
          do
            @(posedge core_clk);
          while (core_edge != fall - 1);
          #(period_ns * 0.45);
          u_clocks.assert_lane();
          #(RESET_NS);
          u_clocks.release_lane();
          if (lphy_model_pkg::link_fall_edge[p] != fall)
            fail($sformatf("port %0d macro saw the link fall at edge %0d, %0d planned", p,
                           lphy_model_pkg::link_fall_edge[p], fall));
          hit("case.link_down");
        end
        default: begin
          int guard;
          guard = 0;
          while (!lphy_model_pkg::link_state[p] || lphy_model_pkg::link_rise_edge[p] <= lphy_model_pkg::link_fall_edge[p]) begin
            cycles(1);
            guard++;
            if (guard > 4000)
              fail($sformatf("port %0d link never came back in a case", p));
          end
          cursor += LINK_GAP;
          base = longint'(lphy_model_pkg::link_rise_edge[p]) + LINK_LEAD - longint'(cursor);
          segment_from[index2(p)].push_back(cursor);
          segment_base[index2(p)].push_back(base);
          $display("bench: port %0d link up again at edge %0d, case edge %0d", p,
                   lphy_model_pkg::link_rise_edge[p] + LINK_LEAD, cursor);
        end
      endcase
    end
  endtask

  task automatic run_case(string name);
    int file, line_number, port, weight [PORTS];
    int credits [PORTS][CLASS_SLOTS];
    flit_t expected [PORTS][$];
    longint unsigned expected_start [PORTS][$];
    bit timed;
    string line, path;

    // Read the case
    for (int p = 0; p < port_count; p++) begin
      weight[p] = 2;
      case_steps[index2(p)].delete();
      for (int index = 0; index < class_slots; index++)
        credits[p][index] = 0;
    end
    timed = 1'b0;
    path = {case_dir, "/", name, ".case"};
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot open %s", path));
    port = 0;
    line_number = 0;
    while (!$feof(file)) begin
      string command, text;
      int a, b, c, d, count;
      line = "";
      if ($fgets(line, file) == 0)
        break;
      line_number++;
      text = clean(line);
      command = "";
      if ($sscanf(text, "%s", command) != 1 || command == "")
        continue;

      // Scan only the fields that the command has, since a short line ends some scans with EOF
      count = 0;
      if (command == "timed" || command == "linkdown" || command == "linkup")
        count = 1;
      else if (command == "port" || command == "weight" || command == "wait")
        count = $sscanf(text, "%s %d", command, a);
      else if (command == "credits" || command == "grant" || command == "credit")
        count = $sscanf(text, "%s %d %d", command, a, b);
      else if (command == "msg")
        count = $sscanf(text, "%s %d %d %d %d", command, a, b, c, d);
      if (command == "port" && count == 2 && a >= 0 && a < PORTS)
        port = a;
      else if (command == "weight" && count == 2)
        weight[port] = a;
      else if (command == "credits" && count == 3 && valid_class(a))
        credits[port][a] = b;
      else if (command == "msg" && count == 5)
        case_steps[index2(port)].push_back('{kind: STEP_MSG, a: a, b: b, c: c, d: d});
      else if (command == "timed" && count == 1)
        timed = 1'b1;
      else if (command == "wait" && count == 2 && timed && a > 0)
        case_steps[index2(port)].push_back('{kind: STEP_WAIT, a: a, b: 0, c: 0, d: 0});
      else if (command == "grant" && count == 3 && timed && valid_class(a) && b > 0 && b < 16)
        case_steps[index2(port)].push_back('{kind: STEP_GRANT, a: a, b: b, c: 0, d: 0});
      else if (command == "credit" && count == 3 && timed && valid_class(a) && b > 0 && b < 16)
        case_steps[index2(port)].push_back('{kind: STEP_CREDIT, a: a, b: b, c: 0, d: 0});
      else if (command == "linkdown" && timed)
        case_steps[index2(port)].push_back('{kind: STEP_LINKDOWN, a: 0, b: 0, c: 0, d: 0});
      else if (command == "linkup" && timed)
        case_steps[index2(port)].push_back('{kind: STEP_LINKUP, a: 0, b: 0, c: 0, d: 0});
      else
        fail($sformatf("%s:%0d: cannot read '%s'", path, line_number, text));
    end
    $fclose(file);
    $display("bench: case %s%s: %0d, %0d, %0d and %0d steps on ports 0 to 3", name, choose(timed, " (timed)", ""),
             case_steps[0].size(), case_steps[1].size(), case_steps[2].size(), case_steps[3].size());

    // Read the expected flits of this LOOKAHEAD
    if (LOOKAHEAD == 5)
      path = {case_dir, "/", name, ".flits"};
    else if (LOOKAHEAD == 2)
      path = {case_dir, "/", name, ".la2.flits"};
    else
      fail($sformatf("no expected flits at LOOKAHEAD %0d", LOOKAHEAD));
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot open %s", path));
    line_number = 0;
    while (!$feof(file)) begin
      string text, hex, command;
      int p, k, count;
      longint unsigned start;
      flit_t flit;
      line = "";
      if ($fgets(line, file) == 0)
        break;
      line_number++;
      text = clean(line);
      command = "";
      if ($sscanf(text, "%s", command) != 1 || command == "")
        continue;
      if (command == "start") begin
        count = $sscanf(text, "start %d %d %d", p, k, start);
        if (count != 3 || !timed || p < 0 || p >= PORTS || k != expected_start[index2(p)].size())
          fail($sformatf("%s:%0d: cannot read the line", path, line_number));
        expected_start[index2(p)].push_back(start);
        continue;
      end
      hex = "";
      count = $sscanf(text, "flit %d %d %s", p, k, hex);
      if (count != 3 || hex.len() != 500 || p < 0 || p >= PORTS || k != expected[index2(p)].size())
        fail($sformatf("%s:%0d: cannot read the line", path, line_number));
      flit = '0;
      for (int i = 0; i < 250; i++)
        flit[8*i +: 8] = 8'(hex.substr(2*i, 2*i+1).atohex());
      expected[index2(p)].push_back(flit);
    end
    $fclose(file);
    if (timed)
      for (int p = 0; p < port_count; p++)
        if (expected_start[index2(p)].size() != expected[index2(p)].size())
          fail($sformatf("%s: port %0d has %0d flits and %0d start edges", path, p, expected[index2(p)].size(),
                         expected_start[index2(p)].size()));

    // Reset, bring the links up with the case credits, the ports enabled only in the timed procedure
    for (int p = 0; p < port_count; p++) begin
      for (int index = 0; index < class_slots; index++) begin
        u_partner.returning[p][index] = 1'b0;
        if (valid_class(index))
          u_partner.set_start_credits(p, index, credits[p][index]);
      end
    end
    drops_allowed = 1'b1;
    u_clocks.pulse(1'b1, 1'b0, 1'b0, RESET_NS);
    cycles(4);
    for (int p = 0; p < port_count; p++)
      set_ctrl(p, timed, weight[p], 32, 64);
    wait_links();
    wait_grants();
    cycles(32);
    drops_allowed = 1'b0;
    u_scoreboard.forget();
    for (int p = 0; p < port_count; p++) begin
      next_number[p] = 0;
      in_order[p] = 1'b1;
      u_scoreboard.kept[index2(p)].delete();
      u_scoreboard.kept_edges[index2(p)].delete();
    end
    u_scoreboard.keep_flits = 1'b1;

    if (timed) begin
      longint unsigned start;

      // A later link-up grants only what the case gives
      for (int p = 0; p < port_count; p++)
        for (int index = 0; index < class_slots; index++)
          if (valid_class(index))
            u_partner.set_start_credits(p, index, 0);
      start = core_edge + START_LEAD;
      $display("bench: case edge 0 is edge %0d", start);
      for (int p = 0; p < port_count; p++)
        walk_case(p, start);
    end else begin

      // Send the messages, then enable the ports
      for (int p = 0; p < port_count; p++)
        for (int k = 0; k < case_steps[index2(p)].size(); k++)
          send(p, case_steps[index2(p)][k].a, case_steps[index2(p)][k].b, case_steps[index2(p)][k].c,
               1'(case_steps[index2(p)][k].d));
      while (!drivers_idle())
        cycles(1);
      cycles(48);
      for (int p = 0; p < port_count; p++)
        set_ctrl(p, 1'b1, weight[p], 32, 64);
    end

    // Compare, then watch for extra flits
    for (int p = 0; p < port_count; p++) begin
      int guard;
      guard = 0;
      while (u_scoreboard.kept[index2(p)].size() < expected[index2(p)].size()) begin
        cycles(1);
        guard++;
        if (guard > 4000)
          fail($sformatf("case %s: port %0d sent %0d of %0d flits", name, p,
                         u_scoreboard.kept[index2(p)].size(), expected[index2(p)].size()));
      end
    end
    cycles(300);
    for (int p = 0; p < port_count; p++) begin
      if (u_scoreboard.kept[index2(p)].size() != expected[index2(p)].size())
        fail($sformatf("case %s: port %0d sent %0d flits, %0d expected", name, p,
                       u_scoreboard.kept[index2(p)].size(), expected[index2(p)].size()));
      for (int k = 0; k < expected[index2(p)].size(); k++) begin
        flit_t got, want;
        got = u_scoreboard.kept[index2(p)][k];
        want = expected[index2(p)][k];
        for (int i = 0; i < 250; i++)
          if (got[8*i +: 8] !== want[8*i +: 8])
            fail($sformatf("case %s: port %0d flit %0d byte %0d is %h, expected %h", name, p, k, i,
                           got[8*i +: 8], want[8*i +: 8]));
      end
    end

    // Check the edges of a timed case
    if (timed)
      for (int p = 0; p < port_count; p++) begin
        for (int n = 0; n < planned_first[index2(p)].size(); n++)
          if (!u_scoreboard.messages[index2(p)].exists(n)
              || u_scoreboard.messages[index2(p)][n].info.first_edge != planned_first[index2(p)][n])
            fail($sformatf("case %s: port %0d message %0d did not start at edge %0d", name, p, n,
                           planned_first[index2(p)][n]));
        for (int k = 0; k < expected_start[index2(p)].size(); k++) begin
          longint unsigned due;
          due = bench_edge(p, expected_start[index2(p)][k]) + CAPTURE_DELAY;
          if (u_scoreboard.kept_edges[index2(p)][k] != due)
            fail($sformatf("case %s: port %0d flit %0d reached the macro at edge %0d, %0d expected (case edge %0d)",
                           name, p, k, u_scoreboard.kept_edges[index2(p)][k], due, expected_start[index2(p)][k]));
        end
      end
    u_scoreboard.keep_flits = 1'b0;
    $display("bench: case %s passed at LOOKAHEAD %0d, %0d flits", name, LOOKAHEAD,
             expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size());
    hit($sformatf("case.%s", name));
  endtask

  task automatic test_cases();
    string only;
    lphy_model_pkg::ready_mode = lphy_model_pkg::READY_ALWAYS;
    u_partner.set_all(0, 1'b0);
    power_on();
    if ($value$plusargs("case=%s", only)) begin
      case_names.delete();
      case_names.push_back(only);
    end
    foreach (case_names[k]) begin
      u_coverage.expect_bin($sformatf("case.%s", case_names[k]));
      if (case_names[k] == "linkdown_removal")
        u_coverage.expect_bin("case.link_down");
      run_case(case_names[k]);
    end

    // Clear messages left behind classes without credits
    drops_allowed = 1'b1;
    u_clocks.pulse(1'b1, 1'b0, 1'b0, RESET_NS);
    wait_links();
    cycles(40);
    drops_allowed = 1'b0;
  endtask


  // Registers

  task automatic expect_error(bit write, logic [11:0] address, logic [2:0] size, string what);
    ahb_result_t result;
    u_ahb.access(write, address, 32'hDEAD_BEEF, size, result);
    if (!result.error)
      fail($sformatf("%s: %s of size %0d at %h ended without ERROR", what, choose(write, "write", "read"), size, address));
    hit($sformatf("ahb.error.%s", what));
  endtask

  // Read the four counters of a port
  task automatic read_counters(int p, output logic [31:0] values [4]);
    u_ahb.read(port_register(p, OFFSET_FLITS), values[0]);
    u_ahb.read(port_register(p, OFFSET_FILLED), values[1]);
    u_ahb.read(port_register(p, OFFSET_EMPTY), values[2]);
    u_ahb.read(port_register(p, OFFSET_STALL), values[3]);
  endtask

  // Cover a number of fab_clk cycles in core_clk cycles, at this run's ratio of the two
  function automatic int fab_in_core(int fab_cycles);
    return int'($ceil(real'(fab_cycles) * u_clocks.fab_period / period_ns));
  endfunction

  task automatic clear_counters(int p);
    u_ahb.write(port_register(p, OFFSET_FLITS), $urandom);
    u_ahb.write(port_register(p, OFFSET_FILLED), $urandom);
    u_ahb.write(port_register(p, OFFSET_EMPTY), $urandom);
    u_ahb.write(port_register(p, OFFSET_STALL), $urandom);
  endtask

  task automatic test_registers();
    logic [31:0] value, values [4];
    logic [31:0] patterns [6] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h8000_0001, 32'h1234_5678};
    lphy_model_pkg::ready_mode = lphy_model_pkg::READY_ALWAYS;
    u_partner.set_all(40, 1'b1);
    u_coverage.expect_bin("ahb.error.unlisted");
    u_coverage.expect_bin("ahb.error.unaligned");
    u_coverage.expect_bin("ahb.error.size");
    u_coverage.expect_bin("ahb.error.core_reset");
    u_coverage.expect_bin("ahb.back_to_back");
    u_coverage.expect_bin("register.clear_against_increment");
    power_on();

    // Check reset values
    $display("bench: reset values");
    u_ahb.expect_read(REG_ID, ID_VALUE, "ID");
    u_ahb.expect_read(REG_STATUS, 32'h0000_000F, "STATUS with every link up");
    u_ahb.expect_read(REG_SCRATCH, 32'h0, "SCRATCH after reset");
    for (int p = 0; p < port_count; p++) begin
      u_ahb.expect_read(port_register(p, OFFSET_CTRL), CTRL_RESET, $sformatf("CTRL of port %0d after reset", p));
      read_counters(p, values);
      for (int k = 0; k < 4; k++)
        if (values[k] !== 32'h0)
          fail($sformatf("port %0d counter %0d reads %h after reset with no traffic", p, k, values[k]));
    end

    // Check read-write and read-only registers
    $display("bench: read-write and read-only registers");
    foreach (patterns[k]) begin
      u_ahb.write(REG_SCRATCH, patterns[k]);
      u_ahb.expect_read(REG_SCRATCH, patterns[k], "SCRATCH");
    end
    u_ahb.write(REG_ID, 32'h0);
    u_ahb.expect_read(REG_ID, ID_VALUE, "ID after a write");
    u_ahb.write(REG_STATUS, 32'h0);
    u_ahb.expect_read(REG_STATUS, 32'h0000_000F, "STATUS after a write");
    for (int p = 0; p < port_count; p++) begin
      logic [31:0] written;
      written = ctrl_value(1'b1, 5 + p, 17 + p, 90 + p);
      u_ahb.write(port_register(p, OFFSET_CTRL), written);
      u_ahb.expect_read(port_register(p, OFFSET_CTRL), written, $sformatf("CTRL of port %0d", p));
      u_ahb.write(port_register(p, OFFSET_CTRL), 32'hFFFF_FFFF);
      u_ahb.read(port_register(p, OFFSET_CTRL), value);
      if ((value & 32'h00FF_FFF1) !== 32'h00FF_FFF1)
        fail($sformatf("CTRL of port %0d reads %h after writing all ones", p, value));
      u_ahb.write(port_register(p, OFFSET_CTRL), CTRL_RESET);
    end

    // Check counters against the captured flits, and STALL edge by edge. The clears and the reads fall on
    // quiet ports, where nothing counts, so their exact edges do not matter.
    $display("bench: counters");
    for (int p = 0; p < port_count; p++)
      clear_counters(p);
    begin
      longint unsigned flits_before [PORTS], filled_before [PORTS], empty_before [PORTS];
      longint unsigned quiet_edge, stall;
      quiet_edge = core_edge;
      for (int p = 0; p < port_count; p++) begin
        flits_before[p] = u_scoreboard.flits[p];
        filled_before[p] = u_scoreboard.slots_filled[p];
        empty_before[p] = u_scoreboard.slots_empty[p];
      end

      // Send single messages to idle ports
      for (int k = 0; k < 6; k++) begin
        for (int p = 0; p < port_count; p++)
          send_random(p);
        cycles(40);
      end

      // Keep messages waiting behind tx_ready
      for (int p = 0; p < port_count; p++) begin
        lphy_model_pkg::ready_hold_low[p] = 1'b1;
        repeat (3)
          send_random(p);
      end
      cycles(50 + $urandom_range(20));
      for (int p = 0; p < port_count; p++)
        lphy_model_pkg::ready_hold_low[p] = 1'b0;
      cycles(60);

      // Send a burst
      for (int p = 0; p < port_count; p++)
        repeat (20 + 10 * p)
          send_random(p);
      settle("counter traffic");
      for (int p = 0; p < port_count; p++) begin
        read_counters(p, values);
        stall = u_scoreboard.stall_edges(p, quiet_edge, core_edge);
        if (values[3] != 32'(stall))
          fail($sformatf("port %0d STALL reads %0d, %0d stall edges seen at the macro", p, values[3], stall));
        if (values[0] != 32'(u_scoreboard.flits[p] - flits_before[p]))
          fail($sformatf("port %0d FLITS reads %0d, %0d flits seen", p, values[0], u_scoreboard.flits[p] - flits_before[p]));
        if (values[1] != 32'(u_scoreboard.slots_filled[p] - filled_before[p]))
          fail($sformatf("port %0d FILLED reads %0d, %0d slots filled", p, values[1], u_scoreboard.slots_filled[p] - filled_before[p]));
        if (values[2] != 32'(u_scoreboard.slots_empty[p] - empty_before[p]))
          fail($sformatf("port %0d EMPTY reads %0d, %0d slots empty", p, values[2], u_scoreboard.slots_empty[p] - empty_before[p]));
        $display("bench: port %0d FLITS %0d FILLED %0d EMPTY %0d STALL %0d", p, values[0], values[1], values[2], values[3]);
        u_ahb.write(port_register(p, OFFSET_FLITS), 32'h0);
        u_ahb.expect_read(port_register(p, OFFSET_FLITS), 32'h0, "FLITS after a clear");
        u_ahb.write(port_register(p, OFFSET_FILLED), 32'hFFFF_FFFF);
        u_ahb.expect_read(port_register(p, OFFSET_FILLED), 32'h0, "FILLED after a clear");
        u_ahb.write(port_register(p, OFFSET_EMPTY), 32'h1);
        u_ahb.expect_read(port_register(p, OFFSET_EMPTY), 32'h0, "EMPTY after a clear");
      end
    end

    // Clear STALL while it counts. A disabled port holding a message
    // counts a stall at every edge, so each clear meets an increment.
    // The bounds are fabric cycles of the accesses through the bridge (64 and 8 core cycles at 0.941176 ns).
    $display("bench: counter clear against increment");
    set_ctrl(0, 1'b0);
    send(0, 2, 0, 1, 1'b1);
    cycles(40);
    begin
      logic [31:0] first, second, cleared, most;
      longint unsigned first_edge, second_edge;
      int access_bound, jitter;
      access_bound = fab_in_core(24);
      jitter = fab_in_core(3);
      u_ahb.write(port_register(0, OFFSET_STALL), 32'h0);
      u_ahb.read(port_register(0, OFFSET_STALL), first);
      first_edge = core_edge;
      cycles(200);
      u_ahb.read(port_register(0, OFFSET_STALL), second);
      second_edge = core_edge;
      if (first == 0 || first > 32'(access_bound))
        fail($sformatf("STALL reads %0d just after a clear with a message waiting, bound %0d", first, access_bound));
      if (second - first < 32'(second_edge - first_edge) - 32'(jitter)
          || second - first > 32'(second_edge - first_edge) + 32'(jitter))
        fail($sformatf("STALL grew by %0d in %0d cycles of a waiting message, %0d allowed either way",
                       second - first, second_edge - first_edge, jitter));
      most = 0;
      for (int k = 0; k < 8; k++) begin
        u_ahb.write(port_register(0, OFFSET_STALL), $urandom);
        u_ahb.read(port_register(0, OFFSET_STALL), cleared);
        if (cleared > first + 32'(jitter))
          fail($sformatf("STALL reads %0d after a clear, %0d on the first clear", cleared, first));
        if (cleared > most)
          most = cleared;
      end
      $display("bench: STALL %0d after the first clear (bound %0d), grew by %0d in %0d cycles, at most %0d after a clear (%0d allowed either way)",
               first, access_bound, second - first, second_edge - first_edge, most, jitter);
      hit("register.clear_against_increment");
    end
    set_ctrl(0, 1'b1);
    settle("stall message");

    // Check ERROR responses
    $display("bench: ERROR responses");
    u_ahb.write(REG_SCRATCH, 32'hC0DE_0001);
    expect_error(1'b0, 12'h00C, 3'b010, "unlisted");
    expect_error(1'b1, 12'h00C, 3'b010, "unlisted");
    expect_error(1'b0, 12'h0FC, 3'b010, "unlisted");
    expect_error(1'b1, 12'h114, 3'b010, "unlisted");
    expect_error(1'b0, 12'h13C, 3'b010, "unlisted");
    expect_error(1'b1, 12'h200, 3'b010, "unlisted");
    expect_error(1'b0, 12'hFFC, 3'b010, "unlisted");
    expect_error(1'b1, 12'h00A, 3'b010, "unaligned");
    expect_error(1'b0, 12'h101, 3'b010, "unaligned");
    expect_error(1'b1, REG_SCRATCH, 3'b000, "size");
    expect_error(1'b1, REG_SCRATCH, 3'b001, "size");
    expect_error(1'b0, REG_SCRATCH, 3'b000, "size");
    expect_error(1'b0, REG_ID, 3'b011, "size");
    expect_error(1'b1, port_register(1, OFFSET_CTRL), 3'b001, "size");
    u_ahb.expect_read(REG_SCRATCH, 32'hC0DE_0001, "SCRATCH after refused writes");
    u_ahb.expect_read(port_register(1, OFFSET_CTRL), CTRL_RESET, "CTRL after a refused write");

    // Run back-to-back transfers with an ERROR among them
    $display("bench: back-to-back transfers");
    begin
      ahb_result_t result;
      u_ahb.results.delete();
      u_ahb.post(1'b1, REG_SCRATCH, 32'h0BAD_F00D);
      u_ahb.post(1'b0, REG_SCRATCH, 32'h0);
      u_ahb.post(1'b0, REG_ID, 32'h0);
      u_ahb.post(1'b1, port_register(2, OFFSET_CTRL), ctrl_value(1'b1, 3, 40, 50));
      u_ahb.post(1'b0, 12'h3F0, 32'h0);
      u_ahb.post(1'b0, port_register(2, OFFSET_CTRL), 32'h0);
      u_ahb.post(1'b1, REG_SCRATCH, 32'h600D_CAFE);
      u_ahb.post(1'b0, REG_SCRATCH, 32'h0);
      u_ahb.drain();
      if (u_ahb.results.size() != 8)
        fail($sformatf("back-to-back transfers gave %0d responses", u_ahb.results.size()));
      for (int k = 0; k < 8; k++) begin
        result = u_ahb.results[k];
        if (result.error != (k == 4))
          fail($sformatf("back-to-back transfer %0d %s", k, choose(result.error, "ended with ERROR", "missed its ERROR")));
      end
      if (u_ahb.results[1].rdata !== 32'h0BAD_F00D || u_ahb.results[2].rdata !== ID_VALUE
          || u_ahb.results[5].rdata !== ctrl_value(1'b1, 3, 40, 50) || u_ahb.results[7].rdata !== 32'h600D_CAFE)
        fail("back-to-back reads returned the wrong data");
      u_ahb.write(port_register(2, OFFSET_CTRL), CTRL_RESET);
      hit("ahb.back_to_back");
    end

    // Access registers during core reset
    $display("bench: accesses during core reset");
    u_clocks.random_phase(0);
    u_clocks.assert_core();
    drops_allowed = 1'b1;
    #(RESET_NS / 4);
    expect_error(1'b0, REG_ID, 3'b010, "core_reset");
    expect_error(1'b1, REG_SCRATCH, 3'b010, "core_reset");
    expect_error(1'b0, port_register(3, OFFSET_CTRL), 3'b010, "core_reset");
    #(RESET_NS);
    u_clocks.release_core();
    wait_links();
    wait_grants();
    drops_allowed = 1'b0;
    begin
      ahb_result_t result;
      int attempts;
      attempts = 0;
      do begin
        u_ahb.access(1'b0, REG_SCRATCH, 32'h0, 3'b010, result);
        attempts++;
      end while (result.error && attempts < 50);
      if (result.error || result.rdata !== 32'h0)
        fail($sformatf("SCRATCH reads %h after a core reset", result.rdata));
    end
    u_ahb.expect_read(port_register(3, OFFSET_CTRL), CTRL_RESET, "CTRL after a core reset");
    repeat (30)
      send_random(1);
    settle("registers");
  endtask


  // Resets

  // Check ready outputs during reset
  always @(posedge core_clk)
    if (!core_rst_n && xb_ready != 4'h0)
      fail($sformatf("xb_ready %b high at a core_clk edge during core reset", xb_ready));

  always @(posedge fab_clk)
    if (!fab_rst_n && ahb_hreadyout)
      fail("ahb_hreadyout high at a fab_clk edge during fabric reset");

  // Check the edge at which xb_ready rises after a timed core reset release
  always @(posedge core_clk)
    if (release_timed && core_rst_n) begin
      longint signed after;
      after = longint'(core_edge) + 1 - longint'(core_release_edge);
      if (after <= READY_RELEASE_EDGE && xb_ready != 4'h0)
        fail($sformatf("xb_ready %b high at edge %0d after the core reset release", xb_ready, after));
      if (after == READY_RELEASE_EDGE + 1) begin
        if (xb_ready != 4'hF)
          fail($sformatf("xb_ready %b still low at edge %0d after the core reset release", xb_ready, after));
        release_timed = 1'b0;
        hit("reset.release_timed");
      end
    end

  // Pulse resets at a random phase, checking that ready falls at once
  task automatic reset_pulse(bit core, bit fab, bit lane, string what);
    u_clocks.random_phase(core ? 0 : fab ? 1 : 2);
    $display("bench: %s reset at edge %0d", what, core_edge);
    drops_allowed = drops_allowed | core | lane;
    if (core) begin
      u_scoreboard.quiet_from = core_edge;
      u_scoreboard.quiet_until = 64'hFFFF_FFFF_FFFF_FFFF;
      u_clocks.assert_core();
    end
    if (fab)
      u_clocks.assert_fab();
    if (lane)
      u_clocks.assert_lane();
    #0.001;
    if (core && xb_ready != 4'h0)
      fail($sformatf("xb_ready %b did not fall at core reset assertion", xb_ready));
    if (fab && ahb_hreadyout)
      fail("ahb_hreadyout did not fall at fabric reset assertion");
    #(RESET_NS - 0.001);
    if (core) begin
      u_clocks.release_core();
      u_scoreboard.quiet_until = core_edge;
    end
    if (fab)
      u_clocks.release_fab();
    if (lane)
      u_clocks.release_lane();
    hit($sformatf("reset.%s", what));
  endtask

  // Wait for the links after a reset
  task automatic relink(int unsigned sessions_before [PORTS], bit expect_down);
    wait_links();
    wait_grants();
    for (int p = 0; p < port_count; p++)
      if (expect_down && lphy_model_pkg::session[p] == sessions_before[p])
        fail($sformatf("port %0d link stayed up through the reset", p));
      else if (!expect_down && lphy_model_pkg::session[p] != sessions_before[p])
        fail($sformatf("port %0d link went down though neither core nor lane reset", p));
  endtask

  // Measure a SCRATCH read in fabric cycles
  task automatic access_cycles(output int length);
    ahb_result_t result;
    u_ahb.access(1'b0, REG_SCRATCH, 32'h0, 3'b010, result);
    length = result.wait_states + 2;
  endtask

  task automatic test_resets();
    int unsigned sessions [PORTS];
    int length;
    logic [31:0] value;
    lphy_model_pkg::ready_mode = lphy_model_pkg::READY_ALWAYS;
    u_partner.set_all(40, 1'b1);
    u_coverage.expect_bin("reset.core");
    u_coverage.expect_bin("reset.fab");
    u_coverage.expect_bin("reset.lane");
    u_coverage.expect_bin("reset.all");
    u_coverage.expect_bin("reset.core_idle");
    u_coverage.expect_bin("reset.core.cycle0");
    u_coverage.expect_bin("reset.fab.cycle0");
    u_coverage.expect_bin("flit.dropped");
    u_coverage.expect_bin("message.cut_by_link_down");
    u_coverage.expect_bin("message.abandoned_by_reset");
    u_coverage.expect_bin("ahb.abandoned_by_fab_reset");
    u_coverage.expect_bin("reset.release_timed");
    for (int offset = 0; offset < 12; offset++)
      u_coverage.expect_bin($sformatf("reset.core_in_flit.offset%0d", offset));
    u_coverage.expect_bin("queues.full");
    u_coverage.expect_bin("queues.refilled");
    for (int chan = 0; chan < 3; chan++) begin
      for (int left = 1; left <= 4; left++)
        u_coverage.expect_bin($sformatf("discard.%s.left%0d", u_scoreboard.channel_name(2'(chan)), left));
      for (int half = 0; half < 2; half++)
        u_coverage.expect_bin($sformatf("discard.%s.half%0d", u_scoreboard.channel_name(2'(chan)), half));
    end
    power_on();

    // Reset each domain alone and all together, in mid-traffic
    for (int round = 0; round < 5; round++) begin
      bit core, fab, lane;
      string what;
      core = (round == 0) || (round == 3) || (round == 4);
      fab = (round == 1) || (round == 4);
      lane = (round == 2) || (round == 4);
      what = choose(round == 4, "all", choose(core, "core", choose(fab, "fab", "lane")));
      u_ahb.write_after_reset(REG_SCRATCH, 32'h5CA7_C400 + round);
      start_traffic();
      cycles(150 + $urandom_range(100));
      sessions = lphy_model_pkg::session;

      // Leave a read open across a fabric reset
      if (fab)
        u_ahb.post(1'b0, REG_SCRATCH, 32'h0);
      reset_pulse(core, fab, lane, what);

      // Access the ports in the first cycle after reset
      if (fab || core)
        u_ahb.post(1'b0, REG_SCRATCH, 32'h0);
      u_ahb.drain();
      if (core || lane)
        relink(sessions, 1'b1);
      cycles(200);
      if (!core)
        u_ahb.expect_read(REG_SCRATCH, 32'h5CA7_C400 + round, "SCRATCH kept through the reset");
      else
        u_ahb.write_after_reset(REG_SCRATCH, 32'h0);
      quiet_traffic(what);
      if (!core && !lane)
        relink(sessions, 1'b0);
    end

    // Reset an idle tile, then send traffic
    sessions = lphy_model_pkg::session;
    reset_pulse(1'b1, 1'b0, 1'b0, "core_idle");
    relink(sessions, 1'b1);
    start_traffic();
    cycles(300);
    quiet_traffic("core reset while idle");

    // Reset in each cycle of an access through the bridge
    access_cycles(length);
    $display("bench: a SCRATCH read takes %0d fabric cycles", length);
    for (int domain = 0; domain < 2; domain++)
      for (int k = 0; k <= length + 1; k++) begin
        ahb_result_t result;
        bit write;
        write = k % 2;
        u_ahb.write_after_reset(REG_SCRATCH, 32'hA11C_E000 + k);
        sessions = lphy_model_pkg::session;
        u_ahb.results.delete();
        u_ahb.post(write, REG_SCRATCH, 32'h0B0B_0000 + k);
        repeat (k)
          @(posedge fab_clk);
        reset_pulse(domain == 0, domain == 1, 1'b0, choose((domain == 0), "core_in_access", "fab_in_access"));
        u_ahb.drain();
        result = u_ahb.results[0];
        if (domain == 0 && !result.error && !write && result.rdata !== 32'hA11C_E000 + k && result.rdata !== 32'h0)
          fail($sformatf("read cut by core reset in cycle %0d returned %h", k, result.rdata));
        if (domain == 1 && !result.abandoned && !result.error && !write && result.rdata !== 32'hA11C_E000 + k)
          fail($sformatf("read cut by fabric reset in cycle %0d returned %h", k, result.rdata));
        if (domain == 1 && result.error)
          fail($sformatf("access cut by fabric reset in cycle %0d ended with ERROR", k));
        if (domain == 0) begin
          relink(sessions, 1'b1);
          u_ahb.results.delete();
          u_ahb.post(1'b0, REG_SCRATCH, 32'h0);
          u_ahb.drain();
          if (!u_ahb.results[0].error && u_ahb.results[0].rdata !== 32'h0)
            fail($sformatf("SCRATCH reads %h after a core reset", u_ahb.results[0].rdata));
        end else begin
          u_ahb.read(REG_SCRATCH, value);
          if (value !== 32'hA11C_E000 + k && !(write && value === 32'h0B0B_0000 + k))
            fail($sformatf("SCRATCH reads %h after a fabric reset in cycle %0d of an access", value, k));
        end
        hit($sformatf("reset.%s.cycle%0d", choose((domain == 0), "core", "fab"), k));
      end
    drops_allowed = 1'b0;
    settle("resets");

    // Reset the core at every beat of a flit. A message reaches an idle port's decision of beat 0 four edges
    // after its last beat, so offsets 0 to 11 from there cut the flit in each beat of every pipeline stage.
    $display("bench: core reset in each beat of a flit");
    for (int offset = 0; offset < 12; offset++) begin
      int unsigned number;
      number = next_number[0];
      for (int p = 0; p < port_count; p++)
        send(p, 1 + p % 2, p % 3, 5, 1'b1);
      while (!u_scoreboard.messages[0].exists(number))
        cycles(1);
      while (core_edge < u_scoreboard.messages[0][number].info.last_edge + 4 + offset)
        cycles(1);
      sessions = lphy_model_pkg::session;
      reset_pulse(1'b1, 1'b0, 1'b0, "core_in_flit");
      relink(sessions, 1'b1);
      hit($sformatf("reset.core_in_flit.offset%0d", offset));
    end
    drops_allowed = 1'b0;
    start_traffic();
    cycles(200);
    quiet_traffic("traffic after resets in a flit");

    // Discard open messages at link-down, then use every cell of every queue
    $display("bench: messages discarded at link-down");
    discard_rounds();
    fill_queues("queues after the discards");
  endtask

  // Credits

  // Find the credit field of a class after an edge
  function automatic longint find_field(int p, int index, longint unsigned after, output int filled, output int count);
    for (int k = 0; k < u_scoreboard.field_events[index2(p)].size(); k++) begin
      field_event_t event_record;
      event_record = u_scoreboard.field_events[index2(p)][k];
      if (event_record.edge_number > after && int'(event_record.field[3:0]) == index) begin
        filled = event_record.filled;
        count = int'(event_record.field[15:4]);
        return longint'(event_record.edge_number);
      end
    end
    return -1;
  endfunction

  task automatic credit_return(int timeout, int threshold, int count);
    longint unsigned given [PORTS];
    int index [PORTS];
    for (int p = 0; p < port_count; p++) begin
      set_ctrl(p, 1'b1, 2, timeout, threshold);
      index[p] = 4 * ((p + timeout) % 3) + (p + count) % 3;
    end
    cycles(20);
    for (int p = 0; p < port_count; p++) begin
      int left;
      left = count;
      while (left > 0) begin
        int step;
        step = (left > 15) ? 15 : left;
        receive_requests[index2(p)].push_back('{class_index: 4'(index[p]), count: 4'(step), edge_number: 0});
        left -= step;
      end
    end
    while (!drivers_idle())
      cycles(1);
    for (int p = 0; p < port_count; p++)
      given[p] = core_edge;
    cycles(timeout + 40);
    for (int p = 0; p < port_count; p++) begin
      longint seen;
      int filled, returned, bound;
      seen = find_field(p, index[p], given[p] - 8, filled, returned);
      bound = (count >= threshold) ? 16 : timeout + 16;
      if (seen < 0)
        fail($sformatf("port %0d never returned %0d receive credits of %s (timeout %0d, threshold %0d)",
                       p, count, class_name(index[p]), timeout, threshold));
      if (returned != count || filled != 0)
        fail($sformatf("port %0d returned %0d of %0d credits in a flit with %0d slots filled", p, returned, count, filled));
      if (seen > longint'(given[p]) + bound)
        fail($sformatf("port %0d returned receive credits %0d cycles after they arrived, bound %0d",
                       p, seen - longint'(given[p]), bound));
      if (count < threshold && seen < longint'(given[p]) + timeout)
        fail($sformatf("port %0d returned receive credits after %0d cycles, before the timeout of %0d",
                       p, seen - longint'(given[p]), timeout));
      $display("bench: port %0d returned %0d credits of %s after %0d cycles (timeout %0d, threshold %0d)",
               p, count, class_name(index[p]), seen - longint'(given[p]), timeout, threshold);
    end
    hit($sformatf("credits.return.timeout%0d.threshold%0d", timeout, threshold));
  endtask

  // Return credits of all nine classes at once, within the bound of nine flits
  task automatic credit_return_all(int timeout);
    longint unsigned given;
    for (int p = 0; p < port_count; p++)
      set_ctrl(p, 1'b1, 2, timeout, 64);
    cycles(20);
    given = core_edge;
    for (int p = 0; p < port_count; p++)
      for (int index = 0; index < 11; index++)
        if (valid_class(index))
          receive_requests[index2(p)].push_back('{class_index: 4'(index), count: 4'(3 + p), edge_number: 0});
    cycles(timeout + 140);
    for (int p = 0; p < port_count; p++) begin
      longint latest;
      latest = 0;
      for (int index = 0; index < 11; index++)
        if (valid_class(index)) begin
          longint seen;
          int filled, returned;
          seen = find_field(p, index, given, filled, returned);
          if (seen < 0 || returned != 3 + p)
            fail($sformatf("port %0d never returned the %0d receive credits of %s", p, 3 + p, class_name(index)));
          if (seen > latest)
            latest = seen;
        end
      if (latest > longint'(given) + 9 + timeout + 85)
        fail($sformatf("port %0d returned nine classes %0d cycles after they arrived, bound %0d",
                       p, latest - longint'(given), 9 + timeout + 85));
      $display("bench: port %0d returned nine classes within %0d cycles (timeout %0d)", p, latest - longint'(given), timeout);
    end
    if (u_scoreboard.receive_owed(0) + u_scoreboard.receive_owed(1) + u_scoreboard.receive_owed(2)
        + u_scoreboard.receive_owed(3) != 0)
      fail("receive credits left over after the nine-class return");
    hit("credits.return.nine_classes");
  endtask

  // Return one class at a time at its timeout. The credit adds to its class one edge after the edge that
  // samples it, the return is due once it has waited the timeout, the flit starts at the next decision, and
  // beat 7 reaches the macro 12 edges after that.
  task automatic timeout_returns();
    int timeouts [PORTS] = '{200, 100, 65, 40};
    for (int p = 0; p < port_count; p++)
      set_ctrl(p, 1'b1, 2, timeouts[p], 64);
    cycles(20);
    for (int n = 0; n < 9; n++) begin
      int index;
      longint unsigned given [PORTS];
      index = 4 * (n / 3) + n % 3;
      for (int p = 0; p < port_count; p++)
        receive_requests[index2(p)].push_back('{class_index: 4'(index), count: 4'(1 + n), edge_number: 0});
      while (!drivers_idle())
        cycles(1);
      given = receive_given_edge;
      cycles(timeouts[0] + 30);
      for (int p = 0; p < port_count; p++) begin
        longint seen, expected;
        int filled, returned;
        seen = find_field(p, index, given[p] - 8, filled, returned);
        expected = longint'(given[p]) + timeouts[p] + 14;
        if (seen < 0)
          fail($sformatf("port %0d never returned the receive credit of %s at a timeout of %0d", p, class_name(index),
                         timeouts[p]));
        if (seen != expected || returned != 1 + n || filled != 0)
          fail($sformatf("port %0d returned %0d credits of %s %0d edges after the credit, %0d expected at a timeout of %0d",
                         p, returned, class_name(index), seen - longint'(given[p]), expected - longint'(given[p]),
                         timeouts[p]));
      end
      hit($sformatf("credits.timeout.%s", class_name(index)));
    end
    $display("bench: every class returned at its timeout of 200, 100, 65 and 40 on ports 0 to 3");
    for (int p = 0; p < port_count; p++)
      set_ctrl(p, 1'b1);
  endtask

  // Credit-return fields with messages flowing

  // A credit sampled at edge s adds to its class at s+1, and the field taken by beat 7's decision at d is chosen
  // from the state after d-1. The macro captures beat 7 at d+5, so a field captured at m counts the credits
  // sampled up to m-7, and a class's age there is m-7 less the sample edge of its first credit.
  localparam int FIELD_LEAD = 7;

  function automatic int next_class(int index);
    if (index >= 10)
      return 0;
    return (index % 4 == 2) ? index + 2 : index + 1;
  endfunction

  // First class of a request from the pointer, 15 for none
  function automatic int round_robin(bit request [CLASS_SLOTS], int pointer);
    for (int step = 0; step < 16; step++) begin
      int index;
      index = (pointer + step) % 16;
      if (valid_class(index) && request[index4(index)])
        return index;
    end
    return 15;
  endfunction

  function automatic longint first_credit(int p, int index, longint unsigned after);
    for (int k = 0; k < u_scoreboard.receive_steps[index2(p)][index4(index)].size(); k++)
      if (u_scoreboard.receive_steps[index2(p)][index4(index)][k].edge_number > after)
        return longint'(u_scoreboard.receive_steps[index2(p)][index4(index)][k].edge_number);
    return -1;
  endfunction

  // Predict every field captured after edge from, up to edge to, from the credits sampled since from, at which
  // the port held none. While any class is due only the due classes take part in the round robin.
  task automatic check_fields(int p, longint unsigned from, longint unsigned to, int timeout, int threshold,
                              string what);
    longint unsigned taken [CLASS_SLOTS], restart [CLASS_SLOTS];
    int pointer, fields, due_first, turns;
    pointer = -1;
    fields = 0;
    due_first = 0;
    turns = 0;

    // Take the pointer from the last field that returned a class
    for (int k = 0; k < u_scoreboard.field_events[index2(p)].size(); k++)
      if (u_scoreboard.field_events[index2(p)][k].edge_number <= from
          && u_scoreboard.field_events[index2(p)][k].field[3:0] != 4'hf)
        pointer = next_class(int'(u_scoreboard.field_events[index2(p)][k].field[3:0]));
    if (pointer < 0)
      fail($sformatf("%s: port %0d has no field before edge %0d to take the pointer from", what, p, from));
    for (int index = 0; index < class_slots; index++) begin
      taken[index] = u_scoreboard.added_by(p, index, from);
      restart[index] = from;
    end

    for (int k = 0; k < u_scoreboard.field_events[index2(p)].size(); k++) begin
      field_event_t event_record;
      longint unsigned counted;
      int count [CLASS_SLOTS];
      bit holds [CLASS_SLOTS], due [CLASS_SLOTS];
      bit any_due;
      int pick, pick_holder;
      logic [15:0] expected;
      string state;
      event_record = u_scoreboard.field_events[index2(p)][k];
      if (event_record.edge_number <= from || event_record.edge_number > to)
        continue;
      counted = event_record.edge_number - FIELD_LEAD;
      any_due = 1'b0;
      state = "";
      for (int index = 0; index < class_slots; index++) begin
        count[index] = 0;
        holds[index] = 1'b0;
        due[index] = 1'b0;
        if (!valid_class(index))
          continue;
        count[index] = int'(u_scoreboard.added_by(p, index, counted) - taken[index]);
        holds[index] = count[index] != 0;
        if (holds[index]) begin
          longint age;
          age = longint'(counted) - first_credit(p, index, restart[index]);
          if (age > 255)
            age = 255;
          due[index] = age >= timeout || count[index] >= threshold;
          any_due |= due[index];
          state = {state, $sformatf(" %s:%0d%s", class_name(index), count[index], choose(due[index], "(due)", ""))};
        end
      end

      // Compare, then restart the returned class
      pick_holder = round_robin(holds, pointer);
      pick = any_due ? round_robin(due, pointer) : pick_holder;
      expected = (pick == 15) ? 16'h000f : {12'(count[pick]), 4'(pick)};
      if (event_record.field !== expected)
        fail($sformatf("%s: port %0d field at edge %0d is %h, %h expected (pointer at %s, held%s)", what, p,
                       event_record.edge_number, event_record.field, expected, class_name(pointer),
                       choose(state == "", " none", state)));
      fields++;
      if (pick != 15) begin
        taken[pick] += longint'(count[pick]);
        restart[pick] = counted;
        pointer = next_class(pick);
      end
      if (any_due && pick != pick_holder) begin
        due_first++;
        hit("credits.rule.due_first");
      end
      if (!any_due && pick != 15) begin
        turns++;
        hit("credits.rule.turn");
      end
    end
    if (fields == 0)
      fail($sformatf("%s: port %0d took no field between edges %0d and %0d", what, p, from, to));
    $display("bench: port %0d %s: %0d fields, %0d due classes ahead of the pointer's holder, %0d turns with none due",
             p, what, fields, due_first, turns);
  endtask

  task automatic wait_receive_returned(string what);
    int guard;
    guard = 0;
    while (u_scoreboard.receive_owed(0) + u_scoreboard.receive_owed(1) + u_scoreboard.receive_owed(2)
           + u_scoreboard.receive_owed(3) != 0 || !(receive_requests[0].size() == 0 && receive_requests[1].size() == 0
           && receive_requests[2].size() == 0 && receive_requests[3].size() == 0)) begin
      cycles(1);
      guard++;
      if (guard > 2000)
        fail($sformatf("%s: receive credits never returned", what));
    end
  endtask

  // Give one class a credit at each edge, in order from a class, and then a class its threshold
  function automatic void credit_burst(int p, int first, int classes, int count, int due_class, int threshold);
    int index;
    index = first;
    for (int n = 0; n < classes; n++) begin
      if (index != due_class)
        receive_requests[index2(p)].push_back('{class_index: 4'(index), count: 4'(count), edge_number: 0});
      index = next_class(index);
    end
    if (due_class >= 0)
      receive_requests[index2(p)].push_back('{class_index: 4'(due_class), count: 4'(threshold), edge_number: 0});
  endfunction

  // Both arms of the field's rule, with messages flowing. A class that alone is due goes ahead of the holding
  // classes, and with none due each holding class comes back in its round-robin turn.
  task automatic credit_rule_flowing();
    longint unsigned from, to;
    u_coverage.expect_bin("credits.rule.due_first");
    u_coverage.expect_bin("credits.rule.turn");
    $display("bench: credit-return fields with messages flowing");
    wait_receive_returned("fields with messages flowing");
    for (int p = 0; p < port_count; p++)
      set_ctrl(p, 1'b1, 2, 255, 12);
    start_traffic();
    for (int p = 0; p < port_count; p++)
      receive_rate[p] = 0;
    cycles(60);
    from = core_edge;

    // Holding classes below the threshold and timeout
    for (int p = 0; p < port_count; p++)
      credit_burst(p, 4 * (p % 3), 4, 1 + p, -1, 12);
    cycles(80);

    // One class at its threshold behind eight holding ones
    for (int p = 0; p < port_count; p++)
      credit_burst(p, 0, 9, 1, 4 * ((p + 1) % 3) + p % 3, 12);
    cycles(100);
    for (int p = 0; p < port_count; p++)
      credit_burst(p, 4, 9, 2, 4 * (p % 3) + 2, 15);
    wait_receive_returned("fields with messages flowing");
    to = core_edge;
    for (int p = 0; p < port_count; p++)
      check_fields(p, from, to, 255, 12, "threshold");

    // Classes that become due by age while others still hold credits
    for (int p = 0; p < port_count; p++)
      set_ctrl(p, 1'b1, 2, 20, 64);
    cycles(40);
    from = core_edge;
    for (int p = 0; p < port_count; p++)
      credit_burst(p, 4 * (p % 3), 9, 3, -1, 12);
    wait_receive_returned("fields with messages flowing");
    to = core_edge;
    for (int p = 0; p < port_count; p++)
      check_fields(p, from, to, 20, 64, "timeout");

    quiet_traffic("fields with messages flowing");
    for (int p = 0; p < port_count; p++)
      set_ctrl(p, 1'b1);
  endtask

  // Count delivered messages of one class
  function automatic int delivered_of(int p, int index, int unsigned from);
    int count;
    count = 0;
    for (int unsigned number = from; number < next_number[p]; number++)
      if (u_scoreboard.message_done(p, number)
          && class_index(u_scoreboard.messages[index2(p)][number].info.chan,
                         u_scoreboard.messages[index2(p)][number].info.class_code) == index)
        count++;
    return count;
  endfunction

  task automatic wait_count(int p, int index, int unsigned from, int count, string what, int limit = 4000);
    int guard;
    guard = 0;
    while (delivered_of(p, index, from) < count) begin
      cycles(1);
      guard++;
      if (guard > limit)
        fail($sformatf("%s: port %0d delivered %0d of %0d %s messages", what, p, delivered_of(p, index, from),
                       count, class_name(index)));
    end
  endtask

  task automatic test_credits();
    int blocked [PORTS] = '{4, 8, 1, 6};
    int flowing [PORTS] = '{5, 10, 2, 5};
    int unsigned from [PORTS], sessions [PORTS];
    lphy_model_pkg::ready_mode = lphy_model_pkg::READY_ALWAYS;
    u_partner.set_all(32, 1'b1);
    u_coverage.expect_bin("flit.credit_only");
    u_coverage.expect_bin("credits.return.nine_classes");
    u_coverage.expect_bin("credits.withheld_class");
    u_coverage.expect_bin("credits.first_cycle_after_link_up");
    u_coverage.expect_bin("credits.blocked_window");
    u_coverage.expect_bin("credits.half_pressure");
    u_coverage.expect_bin("queues.full");
    u_coverage.expect_bin("queues.refilled");
    u_coverage.expect_bin("queues.gaps");
    for (int index = 0; index < 11; index++)
      if (valid_class(index))
        u_coverage.expect_bin($sformatf("credits.timeout.%s", class_name(index)));
    power_on();

    // Return receive credits at idle ports
    $display("bench: receive credits at idle ports");
    credit_return(32, 64, 5);
    credit_return(8, 64, 1);
    credit_return(100, 64, 12);
    credit_return(255, 10, 15);
    credit_return(255, 64, 70);
    credit_return_all(20);
    timeout_returns();
    credit_rule_flowing();

    // Withhold one class until another has been delivered
    $display("bench: withheld class");
    for (int p = 0; p < port_count; p++) begin
      in_order[p] = 1'b0;
      from[p] = next_number[p];
      u_partner.set_start_credits(p, blocked[p], 0);
      u_partner.returning[p][blocked[p]] = 1'b0;
    end
    sessions = lphy_model_pkg::session;
    drops_allowed = 1'b1;
    reset_pulse(1'b0, 1'b0, 1'b1, "lane_for_credits");
    relink(sessions, 1'b1);
    drops_allowed = 1'b0;
    for (int p = 0; p < port_count; p++) begin
      from[p] = next_number[p];
      repeat (30)
        send(p, blocked[p] / 4, blocked[p] % 4, $urandom_range(5, 1), 1'($urandom_range(1)));
      repeat (60)
        send(p, flowing[p] / 4, flowing[p] % 4, $urandom_range(2, 1), 1'b1);
    end
    for (int p = 0; p < port_count; p++)
      wait_count(p, flowing[p], from[p], 60, "flowing class beside a withheld one");
    for (int p = 0; p < port_count; p++) begin
      if (delivered_of(p, blocked[p], from[p]) != 0)
        fail($sformatf("port %0d delivered a message of %s without credits", p, class_name(blocked[p])));
      u_partner.grant(p, blocked[p], 30);
    end
    for (int p = 0; p < port_count; p++)
      wait_count(p, blocked[p], from[p], 30, "withheld class after its grant");
    hit("credits.withheld_class");

    // Grant credits in the first cycle after link-up
    $display("bench: credits at link-up");
    u_partner.set_all(0, 1'b0);
    for (int p = 0; p < port_count; p++)
      u_partner.set_start_credits(p, 8 + (p % 3), 5);
    sessions = lphy_model_pkg::session;
    drops_allowed = 1'b1;
    reset_pulse(1'b0, 1'b0, 1'b1, "lane_for_link_up_credits");
    relink(sessions, 1'b1);
    drops_allowed = 1'b0;
    for (int p = 0; p < port_count; p++) begin
      from[p] = next_number[p];
      repeat (7)
        send(p, 2, p % 3, 1, 1'b1);
    end
    cycles(300);
    for (int p = 0; p < port_count; p++) begin
      if (delivered_of(p, 8 + (p % 3), from[p]) != 5)
        fail($sformatf("port %0d used %0d of the 5 credits granted at link-up", p, delivered_of(p, 8 + (p % 3), from[p])));
      u_partner.grant(p, 8 + (p % 3), 2);
    end
    for (int p = 0; p < port_count; p++)
      wait_count(p, 8 + (p % 3), from[p], 7, "credits after link-up");
    hit("credits.first_cycle_after_link_up");

    // Send past blocked classes in the window
    $display("bench: window with blocked classes");
    for (int p = 0; p < port_count; p++)
      for (int index = 0; index < class_slots; index++)
        if (valid_class(index) && index != blocked[p] && !(p == 1 && index == 9))
          u_partner.grant(p, index, 20);
    cycles(40);
    for (int p = 0; p < port_count; p++) begin
      in_order[p] = 1'b1;
      from[p] = next_number[p];
      repeat (6)
        send(p, blocked[p] / 4, blocked[p] % 4, $urandom_range(5, 1), 1'b1);
      if (p == 1)
        repeat (6)
          send(p, 2, 1, $urandom_range(5, 1), 1'b1);
    end
    while (!drivers_idle())
      cycles(1);
    cycles(40);
    for (int p = 0; p < port_count; p++) begin
      from[p] = next_number[p];
      send(p, flowing[p] / 4, flowing[p] % 4, 1, 1'b1);
    end
    for (int p = 0; p < port_count; p++) begin
      longint latency;
      wait_delivered(p, from[p], "message behind a blocked class");
      latency = u_scoreboard.latency(p, from[p]);
      $display("bench: port %0d %s message beside %s took %0d cycles", p, class_name(flowing[p]),
               choose((p == 1), "two blocked classes", "a blocked class"), latency);
      if (latency > 8)
        fail($sformatf("port %0d %s message waited %0d cycles behind blocked classes", p, class_name(flowing[p]), latency));
      u_partner.grant(p, blocked[p], 30);
      if (p == 1)
        u_partner.grant(p, 9, 30);
    end
    settle("window with blocked classes");
    hit("credits.blocked_window");

    // Fill one SRAM half with a blocked class
    $display("bench: one SRAM half under pressure");
    for (int p = 0; p < port_count; p++) begin
      in_order[p] = 1'b0;
      u_partner.returning[p][blocked[p]] = 1'b0;
      u_partner.returning[p][flowing[p]] = 1'b1;
      from[p] = next_number[p];
      repeat (40) begin
        send(p, blocked[p] / 4, blocked[p] % 4, 5, 1'b0);
        send(p, flowing[p] / 4, flowing[p] % 4, 1, 1'b1);
      end
    end
    for (int p = 0; p < port_count; p++)
      wait_count(p, flowing[p], from[p], 40, "flowing class beside blocked 5-image messages", 6000);
    for (int p = 0; p < port_count; p++)
      u_partner.grant(p, blocked[p], 40);
    u_partner.set_all(32, 1'b1);
    settle("half pressure");
    check_crossbar_credits("credits");
    hit("credits.half_pressure");

    // Start a link session with credits in every class, then use every crossbar credit
    $display("bench: messages with gaps and full queues");
    u_partner.set_all(40, 1'b1);
    sessions = lphy_model_pkg::session;
    drops_allowed = 1'b1;
    reset_pulse(1'b0, 1'b0, 1'b1, "lane_for_queues");
    relink(sessions, 1'b1);
    drops_allowed = 1'b0;
    gap_messages();
    fill_queues("full queues");
  endtask

  // Run control

  // Print port totals
  function automatic void port_totals(int p, longint unsigned sent_count, longint unsigned returns,
                                      longint unsigned abandoned);
    $display("bench: port %0d sent %0d messages, %0d credit returns, %0d cut by reset; %0d delivered",
             p, sent_count, returns, abandoned, u_scoreboard.delivered[p]);
    $display("bench: port %0d flits %0d .io, %0d cache/mem, %0d credit-only, %0d dropped; lanes %0d flits, %0d idle",
             p, u_scoreboard.flits_of_kind[p][0], u_scoreboard.flits_of_kind[p][1], u_scoreboard.credit_only_flits[p],
             u_scoreboard.dropped_flits[p], u_scoreboard.lane_flits[p], lphy_model_pkg::idle_flits[p]);
  endfunction

  function automatic void report_totals();
    port_totals(0, g_port[0].u_xbar.messages_sent, g_port[0].u_xbar.returns_seen, g_port[0].u_xbar.messages_abandoned);
    port_totals(1, g_port[1].u_xbar.messages_sent, g_port[1].u_xbar.returns_seen, g_port[1].u_xbar.messages_abandoned);
    port_totals(2, g_port[2].u_xbar.messages_sent, g_port[2].u_xbar.returns_seen, g_port[2].u_xbar.messages_abandoned);
    port_totals(3, g_port[3].u_xbar.messages_sent, g_port[3].u_xbar.returns_seen, g_port[3].u_xbar.messages_abandoned);
  endfunction

  initial begin

    // Read the run settings
    port_count = PORTS;
    class_slots = CLASS_SLOTS;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cases=%s", case_dir));
    if ($value$plusargs("ready_gap=%d", lphy_model_pkg::ready_gap))
      $display("bench: the macro takes one flit time in %0d from every port", lphy_model_pkg::ready_gap);
    if (flit_crc('0) !== flit_crc_serial('0) || flit_crc({64{32'h1234_5678}}) !== flit_crc_serial({64{32'h1234_5678}}))
      fail("CRC table differs from the bit-serial CRC");
    $display("bench: test %s, seed %0d, core_clk %0.6f ns", test_name, seed, period_ns);
    if (period_ns < 0.5 || period_ns > 20.0)
      fail($sformatf("core_clk period of %0.6f ns is out of range", period_ns));

    // Run the test
    case (test_name)
      "workload": test_workload();
      "throttle": test_throttle();
      "weights": test_weights();
      "idle_latency": test_idle_latency();
      "busy_latency": test_busy_latency();
      "cases": test_cases();
      "registers": test_registers();
      "resets": test_resets();
      "credits": test_credits();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Check the quiet bench
    check_crossbar_credits("end of run");
    u_scoreboard.final_check();
    u_coverage.report();
    report_totals();
    $display("BENCH PASS");
    $finish;
  end

  // Stop a run that hangs, by default after 53,125 core_clk cycles (50 us at 0.941176 ns)
  localparam longint WATCHDOG_CYCLES = 53125;

  initial begin
    real period;
    period = period_ns;
    void'($value$plusargs("period_ns=%f", period));
    if (!$value$plusargs("watchdog_ns=%d", watchdog_ns))
      watchdog_ns = longint'(real'(WATCHDOG_CYCLES) * period);
    #(real'(watchdog_ns));
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
  end

endmodule
