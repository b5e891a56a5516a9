// Look-ahead window of one channel

module window #(
  parameter int LOOKAHEAD = 5
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic [2:0]                       queued,
  output logic                             record_read,
  output logic [1:0]                       record_read_class,
  input  logic [4:0]                       record_read_index,
  input  logic [45:0]                      record_in,

  input  logic [2:0][1:0]                  take,
  input  logic [2:0]                       unblocked,
  output logic                             remove,
  output logic [1:0]                       remove_class,
  output logic [4:0]                       remove_index,
  output logic [1:0]                       release_valid,
  output logic [1:0][4:0]                  release_index,

  output logic                             holds,
  output logic [2:0]                       present,
  output logic [2:0]                       head0_valid,
  output logic [2:0]                       head0_short,
  output logic [2:0]                       head0_half,
  output logic [2:0][2:0]                  head0_images,
  output logic [2:0]                       head1_valid,
  output logic [2:0]                       head1_half,
  output logic [2:0][2:0]                  head1_images,
  output logic [2:0][LOOKAHEAD-1:0]        head0_select,
  output logic [2:0][LOOKAHEAD-1:0]        head1_select,
  output logic [LOOKAHEAD-1:0][33:0]       entry_record
);

  localparam int RANK_WIDTH = (LOOKAHEAD > 4) ? 2 : 1;
  localparam int COUNT_WIDTH = $clog2(LOOKAHEAD + 1);
  localparam int CLASS_LIMIT = (LOOKAHEAD > 3) ? LOOKAHEAD - 2 : 1;

  logic [LOOKAHEAD-1:0]                 valid;
  logic [LOOKAHEAD-1:0]                 landed;
  logic [LOOKAHEAD-1:0]                 filling;
  logic [LOOKAHEAD-1:0][1:0]            entry_class;
  logic [LOOKAHEAD-1:0][RANK_WIDTH-1:0] rank;
  logic [LOOKAHEAD-1:0]                 entry_short;

  logic [2:0][COUNT_WIDTH-1:0]          count;
  logic [COUNT_WIDTH-1:0]               total;
  logic [COUNT_WIDTH-1:0]               empty_classes;
  logic [2:0]                           first_read;
  logic [2:0]                           more_read;
  logic [2:0]                           request;
  logic [2:0]                           pointer;
  logic [2:0]                           read_pick;
  logic [LOOKAHEAD-1:0]                 free_slot;
  logic [LOOKAHEAD-1:0]                 place;
  logic                                 rotate;
  logic                                 free_seen;
  logic [RANK_WIDTH-1:0]                read_rank;
  logic [COUNT_WIDTH-1:0]               read_count;
  logic [1:0]                           read_take;
  logic [LOOKAHEAD-1:0][1:0]            entry_take;

  // Count the entries of each class, landed or still being read
  always_comb begin
    count = '0;
    total = '0;
    for (int j = 0; j < LOOKAHEAD; j++) begin
      total = total + COUNT_WIDTH'(valid[j]);
      for (int c = 0; c < 3; c++) begin
        count[c] = count[c] + COUNT_WIDTH'(valid[j] && entry_class[j] == 2'(c));
      end
    end
    empty_classes = '0;
    for (int c = 0; c < 3; c++) begin
      empty_classes = empty_classes + COUNT_WIDTH'(count[c] == '0);
    end
  end

  // Read for a class without an entry first, else for one with more messages queued. A further entry of a class never
  // takes the last free place while another class has none, so that class always finds a place.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      more_read[c] = queued[c] && count[c] != '0 && total + empty_classes < COUNT_WIDTH'(LOOKAHEAD);
    end
  end

  rr_pick #(
    .WIDTH (3)
  ) u_read_pick (
    .request (request),
    .start   (pointer),
    .grant   (read_pick)
  );

  assign record_read = |read_pick;
  assign record_read_class = {read_pick[2], read_pick[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 3'b001;
    end
    else if (record_read) begin
      pointer <= {read_pick[1:0], read_pick[2]};
    end
  end

  // Read into a free place, or by rotation at 2 places
  // With two places, two classes without link-partner credits could hold both places for good. A class that has a
  // credit and no entry then replaces one of them, and the removed message goes back to the front of its class list.
  if (LOOKAHEAD == 2) begin : g_rotation
    logic [LOOKAHEAD-1:0]      blocked;
    logic [2:0]                rotate_read;
    logic [2:0]                held;
    logic [2:0]                remove_pick;
    logic [LOOKAHEAD-1:0]      remove_entry;
    logic [LOOKAHEAD-1:0][4:0] entry_index;
    logic [LOOKAHEAD-1:0][2:0] entry_is;

    // Block an entry whose class holds no credit, the slot decision's own test
    always_comb begin
      held = '0;
      for (int j = 0; j < LOOKAHEAD; j++) begin
        for (int c = 0; c < 3; c++) begin
          entry_is[j][c] = entry_class[j] == 2'(c);
        end
        blocked[j] = !(|(entry_is[j] & unblocked));
        held = held | ({3{valid[j]}} & entry_is[j]);
      end
    end

    // Read a class without an entry only into a free place, else by rotation when every entry is blocked
    always_comb begin
      for (int c = 0; c < 3; c++) begin
        first_read[c] = queued[c] && count[c] == '0 && !(&valid);
        rotate_read[c] = queued[c] && count[c] == '0 && unblocked[c] && (&valid) && (&blocked);
      end
    end

    assign request = first_read | rotate_read;
    assign rotate = |rotate_read;

    // Remove the entry whose class comes first from the read pointer
    rr_pick #(
      .WIDTH (3)
    ) u_remove_pick (
      .request (held),
      .start   (pointer),
      .grant   (remove_pick)
    );

    always_comb begin
      for (int j = 0; j < LOOKAHEAD; j++) begin
        remove_entry[j] = valid[j] && |(remove_pick & entry_is[j]);
      end
    end

    assign place = rotate ? remove_entry : free_slot;

    // Keep the descriptor index of each entry, read in flight or landed
    always_ff @(posedge clk) begin
      for (int j = 0; j < LOOKAHEAD; j++) begin
        if (record_read && place[j]) begin
          entry_index[j] <= record_read_index;
        end
      end
    end

    // Free the descriptor of a taken entry, and send a removed entry back to its list
    always_comb begin
      remove_index = entry_index[0];
      remove_class = entry_class[0];
      for (int j = 0; j < LOOKAHEAD; j++) begin
        release_valid[j] = valid[j] && 3'(rank[j]) < 3'(entry_take[j]);
        release_index[j] = entry_index[j];
      end
      if (remove_entry[1]) begin
        remove_index = entry_index[1];
        remove_class = entry_class[1];
      end
    end

    assign remove = record_read && rotate;

    // Check the reads at 2 places
    assert property (@(posedge clk) disable iff (!rst_n) record_read && !rotate |-> !(&valid));
    assert property (@(posedge clk) disable iff (!rst_n) remove |-> $onehot(remove_entry) && (&blocked));
    assert property (@(posedge clk) disable iff (!rst_n) remove |-> take[remove_class] == 2'd0);
  end
  else begin : g_plain
    always_comb begin
      for (int c = 0; c < 3; c++) begin
        first_read[c] = queued[c] && count[c] == '0;
      end
    end

    assign request = (|first_read) ? first_read : more_read;
    assign rotate = 1'b0;
    assign place = free_slot;
    assign remove = 1'b0;
    assign remove_class = '0;
    assign remove_index = '0;
    assign release_valid = '0;
    assign release_index = '0;

    // Check that a read finds a free place
    assert property (@(posedge clk) disable iff (!rst_n) record_read |-> !(&valid));
  end

  // Place the read in the first free entry
  always_comb begin
    free_seen = 1'b0;
    for (int j = 0; j < LOOKAHEAD; j++) begin
      free_slot[j] = !valid[j] && !free_seen;
      free_seen = free_seen | !valid[j];
    end
  end

  // Rank the read behind the entries of its class that stay
  always_comb begin
    read_count = count[0];
    read_take = take[0];
    for (int c = 1; c < 3; c++) begin
      if (record_read_class == 2'(c)) begin
        read_count = count[c];
        read_take = take[c];
      end
    end
  end

  assign read_rank = RANK_WIDTH'(read_count - COUNT_WIDTH'(read_take));

  // Entries taken from the class of each entry
  always_comb begin
    for (int j = 0; j < LOOKAHEAD; j++) begin
      entry_take[j] = take[0];
      for (int c = 1; c < 3; c++) begin
        if (entry_class[j] == 2'(c)) begin
          entry_take[j] = take[c];
        end
      end
    end
  end

  // Add read entries, drop taken ones and move the rest up in their class
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      filling <= '0;
    end
    else begin
      filling <= {LOOKAHEAD{record_read}} & place;
      for (int j = 0; j < LOOKAHEAD; j++) begin
        if (record_read && place[j]) begin
          valid[j] <= 1'b1;
        end
        else if (valid[j] && 3'(rank[j]) < 3'(entry_take[j])) begin
          valid[j] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LOOKAHEAD; j++) begin
      if (record_read && place[j]) begin
        entry_class[j] <= record_read_class;
        rank[j] <= read_rank;
        landed[j] <= 1'b0;
      end
      else begin
        rank[j] <= rank[j] - RANK_WIDTH'(entry_take[j]);
        landed[j] <= landed[j] | filling[j];
      end
    end
  end

  // Land the record one edge after its read
  for (genvar j = 0; j < LOOKAHEAD; j++) begin : g_entry
    logic        entry_clk;
    logic [33:0] stored_record;
    logic        stored_short;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (filling[j]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_record <= {record_in[36:7], record_in[6], record_in[2:0]};
      stored_short <= record_in[5];
    end

    assign entry_record[j] = stored_record;
    assign entry_short[j] = stored_short;

    // Check that the record belongs to the class that was read
    assert property (@(posedge clk) disable iff (!rst_n) filling[j] |-> record_in[4:3] == entry_class[j] && record_in[45:37] == '0);
  end

  // Find the two oldest landed entries of each class
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int j = 0; j < LOOKAHEAD; j++) begin
        head0_select[c][j] = valid[j] && landed[j] && entry_class[j] == 2'(c) && rank[j] == '0;
        head1_select[c][j] = valid[j] && landed[j] && entry_class[j] == 2'(c) && rank[j] == RANK_WIDTH'(1);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      head0_valid[c] = |head0_select[c];
      head1_valid[c] = |head1_select[c];
      head0_short[c] = |(head0_select[c] & entry_short);
      head0_half[c] = 1'b0;
      head1_half[c] = 1'b0;
      head0_images[c] = '0;
      head1_images[c] = '0;
      for (int j = 0; j < LOOKAHEAD; j++) begin
        head0_half[c] = head0_half[c] | (head0_select[c][j] & entry_record[j][3]);
        head1_half[c] = head1_half[c] | (head1_select[c][j] & entry_record[j][3]);
        head0_images[c] = head0_images[c] | ({3{head0_select[c][j]}} & entry_record[j][2:0]);
        head1_images[c] = head1_images[c] | ({3{head1_select[c][j]}} & entry_record[j][2:0]);
      end
    end
  end

  assign holds = |valid;

  // A class holds an entry, landed or in flight
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      present[c] = 1'b0;
      for (int j = 0; j < LOOKAHEAD; j++) begin
        present[c] = present[c] | (valid[j] && entry_class[j] == 2'(c));
      end
    end
  end

  // Check the class limit
  assert property (@(posedge clk) disable iff (!rst_n) count[0] <= COUNT_WIDTH'(CLASS_LIMIT) && count[1] <= COUNT_WIDTH'(CLASS_LIMIT) && count[2] <= COUNT_WIDTH'(CLASS_LIMIT));

endmodule
