// Flit datapath

module flit_datapath (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        beat_valid,
  input  logic [2:0]                  beat_index,
  input  logic                        beat_kind,
  input  logic [2:0]                  continued,
  input  logic [1:0]                  slot_valid,
  input  logic [1:0][1:0]             slot_chan,
  input  logic [1:0]                  slot_half,
  input  logic [1:0][5:0]             slot_cell,

  output logic [2:0][1:0]             image_read,
  output logic [2:0][1:0][5:0]        image_read_cell,
  input  logic [2:0][1:0][127:0]      image_out,

  input  logic                        field_take,
  input  logic [15:0]                 field,

  output logic                        tx_valid,
  output logic                        tx_sof,
  output logic [255:0]                tx_data
);

  localparam logic [63:0] POLY = 64'h42f0e1eba9ea3693;

  // All ones taken back over 112 zero bits
  localparam logic [63:0] CRC_START = 64'h09f642f6fe376a56;

  logic [2:0][1:0]    a_hit;
  logic [2:0][1:0]    b_hit;
  logic               read_valid;
  logic [2:0]         read_beat;
  logic               read_kind;
  logic [2:0]         read_continued;
  logic [5:0]         a_source;
  logic [5:0]         b_source;
  logic [127:0]       a_image;
  logic [127:0]       b_image;
  logic [255:0]       beat_next;
  logic               beat_clk;
  logic [255:0]       beat_data;
  logic               beat_loaded;
  logic               beat_first;
  logic               beat_last;
  logic [15:0]        field_hold;
  logic               tx_clk;
  logic               tx_loaded;
  logic [63:0]        crc_state;
  logic [63:0]        crc_start;
  logic [63:0]        crc_tail;
  logic [63:0]        tail_part;
  logic [63:0]        tail_next;
  logic [63:0]        crc;

  // Read the cells of both slots
  always_comb begin
    for (int q = 0; q < 3; q++) begin
      for (int h = 0; h < 2; h++) begin
        a_hit[q][h] = slot_valid[0] && slot_chan[0] == 2'(q) && slot_half[0] == 1'(h);
        b_hit[q][h] = slot_valid[1] && slot_chan[1] == 2'(q) && slot_half[1] == 1'(h);
        image_read[q][h] = a_hit[q][h] | b_hit[q][h];
        image_read_cell[q][h] = a_hit[q][h] ? slot_cell[0] : slot_cell[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end
    else begin
      read_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_beat <= beat_index;
    read_kind <= beat_kind;
    read_continued <= continued;
    a_source <= a_hit;
    b_source <= b_hit;
  end

  // Mux the slots into the beat
  always_comb begin
    a_image = '0;
    b_image = '0;
    for (int s = 0; s < 6; s++) begin
      a_image = a_image | ({128{a_source[s]}} & image_out[s / 2][s % 2]);
      b_image = b_image | ({128{b_source[s]}} & image_out[s / 2][s % 2]);
    end
  end

  // Put the flit header ahead of the 14-byte slot 0, and the credit field after slot 14
  always_comb begin
    beat_next[127:0] = a_image;
    beat_next[255:128] = b_image;
    if (read_beat == 3'd0) begin
      beat_next[127:0] = {a_image[111:0], 11'd0, read_continued, read_kind ? 2'd2 : 2'd1};
    end
    if (read_beat == 3'd7) begin
      beat_next[255:128] = {112'd0, field_hold};
    end
  end

  // Hold the credit field from the decision of beat 7 until the beat is assembled
  always_ff @(posedge clk) begin
    if (field_take) begin
      field_hold <= field;
    end
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= beat_next;
    beat_first <= read_beat == 3'd0;
    beat_last <= read_beat == 3'd7;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_loaded <= 1'b0;
    end
    else begin
      beat_loaded <= read_valid;
    end
  end

  // Step the CRC bit by bit, with the state in bits 319:256 and the stream from bit 0
  function automatic logic [63:0] crc_step(logic [319:0] state_and_bits);
    logic [63:0] value;
    logic        feedback;
    value = state_and_bits[319:256];
    for (int i = 0; i < 256; i++) begin
      feedback = value[63] ^ state_and_bits[i];
      value = {value[62:0], 1'b0} ^ ({64{feedback}} & POLY);
    end
    return value;
  endfunction

  // Find which state and stream bits feed each CRC bit
  function automatic logic [63:0][319:0] crc_masks();
    logic [63:0][319:0] masks;
    logic [63:0]        column;
    for (int j = 0; j < 320; j++) begin
      column = crc_step(320'(1) << j);
      for (int k = 0; k < 64; k++) begin
        masks[k][j] = column[k];
      end
    end
    return masks;
  endfunction

  // The bit-serial loop is unrolled at elaboration, which leaves each CRC bit the parity of a masked word.
  // Synthesis builds a parity as a balanced tree, where the loop written as logic became a chain about 100 gates deep.
  localparam logic [63:0][319:0] CRC_MASKS = crc_masks();

  // Run the CRC 112 bits behind the beat, so that beat 7 ends exactly at byte 241 and every beat steps 256 bits.
  // The last 112 bits of a beat go in with the first 144 of the next, and their share of the CRC is found a cycle
  // early, while the beat is in the beat register.
  always_comb begin
    for (int k = 0; k < 64; k++) begin
      tail_next[k] = ^(beat_data[255:144] & CRC_MASKS[k][111:0]);
    end
  end

  assign crc_start = beat_first ? CRC_START : crc_state;
  assign tail_part = beat_first ? 64'd0 : crc_tail;

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      crc[k] = ^(crc_start & CRC_MASKS[k][319:256]) ^ tail_part[k] ^ ^(beat_data[143:0] & CRC_MASKS[k][255:112]);
    end
  end

  // Register the flit beat
  clock_gate u_tx_gate (
    .clk         (clk),
    .enable      (beat_loaded),
    .test_enable (scan_en),
    .gated_clk   (tx_clk)
  );

  always_ff @(posedge tx_clk) begin
    tx_data <= beat_last ? {beat_data[255:208], crc, beat_data[143:0]} : beat_data;
    tx_sof <= beat_first;
    crc_state <= crc;
    crc_tail <= tail_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_loaded <= 1'b0;
    end
    else begin
      tx_loaded <= beat_loaded;
    end
  end

  assign tx_valid = tx_loaded & rst_n;

  // Check that a beat never reads one half of a queue twice
  for (genvar q = 0; q < 3; q++) begin : g_check
    for (genvar h = 0; h < 2; h++) begin : g_half
      assert property (@(posedge clk) disable iff (!rst_n) !(a_hit[q][h] && b_hit[q][h]));
    end
  end

endmodule
