// Flit kind and slot arbiter

module slot_arbiter #(
  parameter int LOOKAHEAD = 5
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic                                   lp_link_up,
  input  logic                                   lp_crd_valid,
  input  logic [3:0]                             lp_crd_class,
  input  logic [3:0]                             lp_crd_count,
  input  logic                                   tx_ready,
  input  logic                                   cfg_enable,
  input  logic [3:0]                             cfg_io_weight,
  input  logic                                   crd_due,

  input  logic                                   window_holds,
  input  logic [2:0][2:0]                        window_present,
  input  logic [2:0][2:0]                        queued,
  input  logic [2:0][2:0]                        head0_valid,
  input  logic [2:0][2:0]                        head0_short,
  input  logic [2:0][2:0]                        head0_half,
  input  logic [2:0][2:0][2:0]                   head0_images,
  input  logic [2:0][2:0]                        head1_valid,
  input  logic [2:0][2:0]                        head1_half,
  input  logic [2:0][2:0][2:0]                   head1_images,
  input  logic [2:0][2:0][LOOKAHEAD-1:0]         head0_select,
  input  logic [2:0][2:0][LOOKAHEAD-1:0]         head1_select,
  input  logic [2:0][LOOKAHEAD-1:0][33:0]        entry_record,
  output logic [2:0][2:0][1:0]                   take,
  output logic [2:0][2:0]                        unblocked,

  output logic                                   field_take,
  output logic                                   beat_valid,
  output logic [2:0]                             beat_index,
  output logic                                   beat_kind,
  output logic [2:0]                             continued,
  output logic [1:0]                             slot_valid,
  output logic [1:0][1:0]                        slot_chan,
  output logic [1:0]                             slot_half,
  output logic [1:0][5:0]                        slot_cell,

  output logic [2:0][1:0][1:0]                   drop,
  output logic [2:0][1:0][1:0][5:0]              drop_cell,

  output logic [1:0]                             xb_crd_valid,
  output logic [3:0]                             xb_crd_chan,
  output logic [3:0]                             xb_crd_class,
  output logic [5:0]                             xb_crd_images,

  output logic                                   sts_flit,
  output logic [1:0]                             sts_filled,
  output logic [1:0]                             sts_empty,
  output logic                                   sts_stall
);

  // Flit state
  logic [2:0]                beat;
  logic                      kind;
  logic [3:0]                io_sent;
  logic [3:0]                io_sent_next;
  logic                      io_first;
  logic                      link;
  logic                      link_fall;
  logic                      drop_wait;
  logic                      drop_now;
  logic [2:0][2:0][7:0]      credit;
  logic [2:0][2:0]           credit_one;
  logic [2:0][2:0]           credit_two;
  logic [2:0]                io_pointer;
  logic [5:0]                cm_pointer;

  // Open message of each kind
  logic [1:0]                open_valid;
  logic [1:0]                open_live;
  logic [1:0][1:0]           open_chan;
  logic [1:0][1:0]           open_class;
  logic [1:0][1:0]           open_cost;
  logic [1:0][2:0]           open_left;
  logic [1:0]                open_half;
  logic [1:0][3:0][5:0]      open_cells;

  // Finished messages of the last decision
  logic [1:0]                finish_valid;
  logic [1:0][1:0]           finish_chan;
  logic [1:0][1:0]           finish_class;
  logic [1:0][1:0]           finish_cost;

  // Boundary choice
  logic                      boundary;
  logic [2:0][2:0]           waiting;
  logic                      chain;
  logic                      io_wanted;
  logic                      cm_wanted;
  logic                      start;
  logic                      start_cm;
  logic                      kind_now;
  logic                      decide;
  logic                      holding;

  // Decisions of both kinds
  logic                      io_a_image;
  logic                      io_a_continue;
  logic [2:0]                io_a_pick;
  logic                      io_a_half;
  logic [1:0]                io_a_chan;
  logic                      io_a_finish;
  logic                      io_b_image;
  logic                      io_b_continue;
  logic [2:0]                io_b_pick;
  logic                      io_b_half;
  logic [1:0]                io_b_chan;
  logic                      io_b_finish;
  logic [2:0]                io_left;
  logic [2:0]                io_pointer_next;
  logic                      cm_a_image;
  logic                      cm_a_continue;
  logic [5:0]                cm_a_pick;
  logic                      cm_a_half;
  logic [1:0]                cm_a_chan;
  logic                      cm_a_finish;
  logic                      cm_b_image;
  logic                      cm_b_continue;
  logic [5:0]                cm_b_pick;
  logic                      cm_b_half;
  logic [1:0]                cm_b_chan;
  logic                      cm_b_finish;
  logic [2:0]                cm_left;
  logic [5:0]                cm_pointer_next;

  // Decision of the chosen kind
  logic                      a_image;
  logic                      a_continue;
  logic                      a_skip;
  logic                      a_new;
  logic                      a_half;
  logic [1:0]                a_chan;
  logic                      a_finish;
  logic                      b_image;
  logic                      b_continue;
  logic                      b_new;
  logic                      b_half;
  logic [1:0]                b_chan;
  logic                      b_finish;
  logic [2:0]                left;
  logic [8:0]                a_take;
  logic [8:0]                b_take;
  logic [1:0]                a_class;
  logic [1:0]                b_class;
  logic [2:0][LOOKAHEAD-1:0] a_entry;
  logic [2:0][LOOKAHEAD-1:0] b_entry;
  logic [33:0]               a_record;
  logic [33:0]               b_record;
  logic [1:0]                a_cost;
  logic [1:0]                b_cost;
  logic                      open_load;
  logic                      live;
  logic [1:0]                live_chan;
  logic [1:0]                live_class;
  logic [1:0]                live_cost;
  logic [2:0]                live_left;
  logic [1:0][5:0]           live_cells;
  logic [5:0]                a_cell;
  logic [5:0]                b_cell;
  logic [1:0]                filled;

  // Credit levels
  always_comb begin
    for (int ch = 0; ch < 3; ch++) begin
      for (int c = 0; c < 3; c++) begin
        credit_one[ch][c] = credit[ch][c] != 8'd0;
        credit_two[ch][c] = credit[ch][c][7:1] != 7'd0;
      end
    end
  end

  assign unblocked = credit_one;

  // Hold back an open message from the link-down edge until it is dropped
  assign open_live = open_valid & {2{!drop_wait && !drop_now}};

  // Decide an .io beat
  beat_decide #(
    .CLASSES (3)
  ) u_io_decide (
    .beat         (beat),
    .open_valid   (open_live[0]),
    .open_chan    (open_chan[0]),
    .open_left    (open_left[0]),
    .open_half    (open_half[0]),
    .class_chan   ({2'd0, 2'd0, 2'd0}),
    .head0_valid  (head0_valid[0]),
    .head0_short  (head0_short[0]),
    .head0_half   (head0_half[0]),
    .head0_images (head0_images[0]),
    .head1_valid  (head1_valid[0]),
    .head1_half   (head1_half[0]),
    .head1_images (head1_images[0]),
    .credit_one   (credit_one[0]),
    .credit_two   (credit_two[0]),
    .pointer      (io_pointer),
    .a_image      (io_a_image),
    .a_continue   (io_a_continue),
    .a_pick       (io_a_pick),
    .a_half       (io_a_half),
    .a_chan       (io_a_chan),
    .a_finish     (io_a_finish),
    .b_image      (io_b_image),
    .b_continue   (io_b_continue),
    .b_pick       (io_b_pick),
    .b_half       (io_b_half),
    .b_chan       (io_b_chan),
    .b_finish     (io_b_finish),
    .left         (io_left),
    .pointer_next (io_pointer_next)
  );

  // Decide a cache/mem beat
  beat_decide #(
    .CLASSES (6)
  ) u_cm_decide (
    .beat         (beat),
    .open_valid   (open_live[1]),
    .open_chan    (open_chan[1]),
    .open_left    (open_left[1]),
    .open_half    (open_half[1]),
    .class_chan   ({2'd2, 2'd2, 2'd2, 2'd1, 2'd1, 2'd1}),
    .head0_valid  ({head0_valid[2], head0_valid[1]}),
    .head0_short  ({head0_short[2], head0_short[1]}),
    .head0_half   ({head0_half[2], head0_half[1]}),
    .head0_images ({head0_images[2], head0_images[1]}),
    .head1_valid  ({head1_valid[2], head1_valid[1]}),
    .head1_half   ({head1_half[2], head1_half[1]}),
    .head1_images ({head1_images[2], head1_images[1]}),
    .credit_one   ({credit_one[2], credit_one[1]}),
    .credit_two   ({credit_two[2], credit_two[1]}),
    .pointer      (cm_pointer),
    .a_image      (cm_a_image),
    .a_continue   (cm_a_continue),
    .a_pick       (cm_a_pick),
    .a_half       (cm_a_half),
    .a_chan       (cm_a_chan),
    .a_finish     (cm_a_finish),
    .b_image      (cm_b_image),
    .b_continue   (cm_b_continue),
    .b_pick       (cm_b_pick),
    .b_half       (cm_b_half),
    .b_chan       (cm_b_chan),
    .b_finish     (cm_b_finish),
    .left         (cm_left),
    .pointer_next (cm_pointer_next)
  );

  // Choose the kind at a flit boundary. A class is waiting while it holds a link-partner credit and a message whose
  // header is not placed, queued or in the window (landed or in flight). On a chain of flits a waiting class wants its
  // kind; a flit that starts a chain needs a landed entry.
  assign boundary = beat == 3'd0;
  assign waiting = (queued | window_present) & credit_one;
  assign io_wanted = open_live[0] || |(head0_valid[0] & credit_one[0]) || (chain && |waiting[0]);
  assign cm_wanted = open_live[1] || |(head0_valid[1] & credit_one[1]) || |(head0_valid[2] & credit_one[2])
                     || (chain && (|waiting[1] || |waiting[2])) || crd_due;
  assign start = boundary && tx_ready && lp_link_up && cfg_enable && (io_wanted || cm_wanted);
  assign start_cm = cm_wanted && (!io_wanted || !io_first);
  assign kind_now = boundary ? start_cm : kind;
  assign decide = start || !boundary;

  // Take the credit field at the decision of beat 7, so the return is no longer due at the next boundary
  assign field_take = beat == 3'd7;

  // Take the decision of the chosen kind
  always_comb begin
    if (kind_now) begin
      a_image = cm_a_image;
      a_continue = cm_a_continue;
      a_half = cm_a_half;
      a_chan = cm_a_chan;
      a_finish = cm_a_finish;
      b_image = cm_b_image;
      b_continue = cm_b_continue;
      b_half = cm_b_half;
      b_chan = cm_b_chan;
      b_finish = cm_b_finish;
      left = cm_left;
      a_take = {cm_a_pick, 3'd0};
      b_take = {cm_b_pick, 3'd0};
    end
    else begin
      a_image = io_a_image;
      a_continue = io_a_continue;
      a_half = io_a_half;
      a_chan = io_a_chan;
      a_finish = io_a_finish;
      b_image = io_b_image;
      b_continue = io_b_continue;
      b_half = io_b_half;
      b_chan = io_b_chan;
      b_finish = io_b_finish;
      left = io_left;
      a_take = {6'd0, io_a_pick};
      b_take = {6'd0, io_b_pick};
    end
    if (!decide) begin
      a_take = '0;
      b_take = '0;
    end
  end

  assign a_new = |a_take;
  assign b_new = |b_take;
  assign a_class = {a_take[2] | a_take[5] | a_take[8], a_take[1] | a_take[4] | a_take[7]};
  assign b_class = {b_take[2] | b_take[5] | b_take[8], b_take[1] | b_take[4] | b_take[7]};

  // Remove the started messages from the windows
  always_comb begin
    for (int ch = 0; ch < 3; ch++) begin
      for (int c = 0; c < 3; c++) begin
        take[ch][c] = {a_take[3*ch+c] & b_take[3*ch+c], a_take[3*ch+c] ^ b_take[3*ch+c]};
      end
    end
  end

  // Select the records of the started messages
  always_comb begin
    a_record = '0;
    b_record = '0;
    for (int ch = 0; ch < 3; ch++) begin
      for (int j = 0; j < LOOKAHEAD; j++) begin
        a_entry[ch][j] = 1'b0;
        b_entry[ch][j] = 1'b0;
        for (int c = 0; c < 3; c++) begin
          a_entry[ch][j] = a_entry[ch][j] | (a_take[3*ch+c] & head0_select[ch][c][j]);
          b_entry[ch][j] = b_entry[ch][j] | (b_take[3*ch+c] & (a_take[3*ch+c] ? head1_select[ch][c][j] : head0_select[ch][c][j]));
        end
        a_record = a_record | ({34{a_entry[ch][j]}} & entry_record[ch][j]);
        b_record = b_record | ({34{b_entry[ch][j]}} & entry_record[ch][j]);
      end
    end
  end

  assign a_cost = 2'(({1'b0, a_record[2:0]} + 4'd1) >> 1);
  assign b_cost = 2'(({1'b0, b_record[2:0]} + 4'd1) >> 1);

  // Open message of the chosen kind
  always_comb begin
    live = open_live[kind_now];
    live_chan = open_chan[kind_now];
    live_class = open_class[kind_now];
    live_cost = open_cost[kind_now];
    live_left = open_left[kind_now];
    live_cells = open_cells[kind_now][1:0];
  end

  assign a_skip = live && boundary;

  // Cells to read
  assign a_cell = a_continue ? live_cells[0] : a_record[9:4];

  always_comb begin
    if (b_continue && a_skip) begin
      b_cell = live_cells[0];
    end
    else if (b_continue && a_continue) begin
      b_cell = live_cells[1];
    end
    else if (b_continue) begin
      b_cell = a_record[15:10];
    end
    else begin
      b_cell = b_record[9:4];
    end
  end

  assign open_load = (a_new || b_new) && left != 3'd0;

  // Advance the flit. The chain starts at the decision of beat 7 and lasts over boundaries without a start while a
  // class is waiting.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
      kind <= 1'b0;
      chain <= 1'b0;
    end
    else begin
      chain <= (beat == 3'd7) || (boundary && !start && chain && |waiting);
      if (decide) begin
        beat <= beat + 3'd1;
      end
      if (start) begin
        kind <= start_cm;
      end
    end
  end

  // Count the .io flits since the last cache/mem flit, and compare with the weight a cycle ahead
  always_comb begin
    io_sent_next = io_sent;
    if (start && start_cm) begin
      io_sent_next = '0;
    end
    else if (start && io_sent != 4'hf) begin
      io_sent_next = io_sent + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      io_sent <= '0;
      io_first <= cfg_io_weight != 4'd0;
    end
    else begin
      io_sent <= io_sent_next;
      io_first <= io_sent_next < cfg_io_weight;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      io_pointer <= 3'b001;
      cm_pointer <= 6'b000001;
    end
    else if (decide && kind_now) begin
      cm_pointer <= cm_pointer_next;
    end
    else if (decide) begin
      io_pointer <= io_pointer_next;
    end
  end

  // Clear the link-partner credits on the link-down edge, else count grants and starts
  assign link_fall = link && !lp_link_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link <= 1'b0;
      drop_wait <= 1'b0;
      drop_now <= 1'b0;
    end
    else begin
      link <= lp_link_up;
      drop_wait <= link_fall;
      drop_now <= drop_wait;
    end
  end

  always_ff @(posedge clk) begin
    for (int ch = 0; ch < 3; ch++) begin
      for (int c = 0; c < 3; c++) begin
        if (!rst_n || link_fall) begin
          credit[ch][c] <= '0;
        end
        else if (lp_crd_valid && lp_crd_class == {2'(ch), 2'(c)}) begin
          credit[ch][c] <= credit[ch][c] + {4'd0, lp_crd_count} - {6'd0, take[ch][c]};
        end
        else begin
          credit[ch][c] <= credit[ch][c] - {6'd0, take[ch][c]};
        end
      end
    end
  end

  // Keep the open message of each kind, and a held-back one until its drop
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (!rst_n) begin
        open_valid[k] <= 1'b0;
      end
      else if (decide && kind_now == 1'(k) && (open_load || open_live[k])) begin
        open_valid[k] <= left != 3'd0;
      end
      else if (drop_now) begin
        open_valid[k] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (decide && kind_now == 1'(k) && b_new) begin
        open_chan[k] <= b_chan;
        open_class[k] <= b_class;
        open_cost[k] <= b_cost;
        open_half[k] <= !b_half;
        open_cells[k] <= b_record[33:10];
        open_left[k] <= left;
      end
      else if (decide && kind_now == 1'(k) && a_new) begin
        open_chan[k] <= a_chan;
        open_class[k] <= a_class;
        open_cost[k] <= a_cost;
        open_half[k] <= b_continue ? a_half : !a_half;
        open_cells[k] <= b_continue ? {6'd0, a_record[33:16]} : a_record[33:10];
        open_left[k] <= left;
      end
      else if (decide && kind_now == 1'(k) && open_live[k]) begin
        open_half[k] <= (a_continue ^ b_continue) ? !open_half[k] : open_half[k];
        if (a_continue && b_continue) begin
          open_cells[k] <= {12'd0, open_cells[k][3:2]};
        end
        else if (a_continue || b_continue) begin
          open_cells[k] <= {6'd0, open_cells[k][3:1]};
        end
        open_left[k] <= left;
      end
    end
  end

  // Register the decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      slot_valid <= '0;
      finish_valid <= '0;
    end
    else begin
      beat_valid <= decide;
      slot_valid <= {decide & b_image, decide & a_image};
      finish_valid <= {decide & b_finish, decide & a_finish};
    end
  end

  always_ff @(posedge clk) begin
    beat_index <= beat;
    beat_kind <= kind_now;
    continued <= a_skip ? live_left : 3'd0;
    slot_chan <= {b_chan, a_chan};
    slot_half <= {b_half, a_half};
    slot_cell <= {b_cell, a_cell};
  end

  // Note which messages end in this beat
  always_ff @(posedge clk) begin
    if (a_continue) begin
      finish_chan[0] <= live_chan;
      finish_class[0] <= live_class;
      finish_cost[0] <= live_cost;
    end
    else begin
      finish_chan[0] <= a_chan;
      finish_class[0] <= a_class;
      finish_cost[0] <= a_cost;
    end
    if (b_new) begin
      finish_chan[1] <= b_chan;
      finish_class[1] <= b_class;
      finish_cost[1] <= b_cost;
    end
    else if (a_new) begin
      finish_chan[1] <= a_chan;
      finish_class[1] <= a_class;
      finish_cost[1] <= a_cost;
    end
    else begin
      finish_chan[1] <= live_chan;
      finish_class[1] <= live_class;
      finish_cost[1] <= live_cost;
    end
  end

  // Return crossbar credits after the last read of a message. Dropped messages return theirs two edges after the
  // link-down edge, when both lanes are free because no decision since that edge can start or continue a message.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xb_crd_valid <= '0;
    end
    else if (drop_now) begin
      xb_crd_valid <= open_valid;
    end
    else begin
      xb_crd_valid <= {finish_valid[0] & finish_valid[1], finish_valid[0] | finish_valid[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (drop_now) begin
      xb_crd_chan <= {open_chan[1], open_chan[0]};
      xb_crd_class <= {open_class[1], open_class[0]};
      xb_crd_images <= {open_cost[1], 1'b0, open_cost[0], 1'b0};
    end
    else if (finish_valid[0]) begin
      xb_crd_chan <= {finish_chan[1], finish_chan[0]};
      xb_crd_class <= {finish_class[1], finish_class[0]};
      xb_crd_images <= {finish_cost[1], 1'b0, finish_cost[0], 1'b0};
    end
    else begin
      xb_crd_chan <= {finish_chan[1], finish_chan[1]};
      xb_crd_class <= {finish_class[1], finish_class[1]};
      xb_crd_images <= {finish_cost[1], 1'b0, finish_cost[1], 1'b0};
    end
  end

  // Free the cells that a dropped message still holds
  always_comb begin
    drop = '0;
    drop_cell = '0;
    for (int k = 0; k < 2; k++) begin
      for (int q = 0; q < 3; q++) begin
        if (drop_now && open_valid[k] && open_chan[k] == 2'(q)) begin
          drop[q][open_half[k]][0] = 1'b1;
          drop[q][open_half[k]][1] = open_left[k] >= 3'd3;
          drop[q][!open_half[k]][0] = open_left[k] >= 3'd2;
          drop[q][!open_half[k]][1] = open_left[k] >= 3'd4;
          drop_cell[q][open_half[k]][0] = open_cells[k][0];
          drop_cell[q][open_half[k]][1] = open_cells[k][2];
          drop_cell[q][!open_half[k]][0] = open_cells[k][1];
          drop_cell[q][!open_half[k]][1] = open_cells[k][3];
        end
      end
    end
  end

  // Status pulses
  assign holding = window_holds || |queued || |open_valid;
  assign filled = {1'b0, a_image} + {1'b0, b_image};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_flit <= 1'b0;
      sts_filled <= '0;
      sts_empty <= '0;
      sts_stall <= 1'b0;
    end
    else begin
      sts_flit <= start;
      sts_filled <= decide ? filled : 2'd0;
      sts_empty <= decide ? ((beat == 3'd7) ? 2'd1 : 2'd2) - filled : 2'd0;
      sts_stall <= boundary && !start && holding;
    end
  end

  // Check credits and return lanes
  for (genvar ch = 0; ch < 3; ch++) begin : g_check
    for (genvar c = 0; c < 3; c++) begin : g_class
      assert property (@(posedge clk) disable iff (!rst_n) {6'd0, take[ch][c]} <= credit[ch][c]);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) drop_now |-> finish_valid == 2'b00);
  assert property (@(posedge clk) disable iff (!rst_n) link_fall |-> !drop_wait && !drop_now);

endmodule
