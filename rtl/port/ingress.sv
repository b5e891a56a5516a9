// Crossbar ingress

module ingress (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    xb_valid,
  output logic                    xb_ready,
  input  logic [1:0]              xb_chan,
  input  logic                    xb_sop,
  input  logic [5:0]              xb_desc,
  input  logic [255:0]            xb_data,

  output logic [2:0][1:0]         image_write,
  output logic [1:0][127:0]       image_data,
  input  logic [2:0][1:0][5:0]    free_cell,
  output logic [2:0]              record_write,
  output logic [1:0]              record_class,
  output logic [36:0]             record_data
);

  logic            ready;
  logic            accept;
  logic            data_clk;
  logic            beat_valid;
  logic [1:0]      beat_chan;
  logic            beat_sop;
  logic [5:0]      beat_desc;
  logic [255:0]    beat_data;

  logic [2:0]      next_half;
  logic [1:0]      message_beat;
  logic [2:0]      message_images;
  logic [1:0]      message_class;
  logic            message_short;
  logic            message_half;
  logic [3:0][5:0] message_cells;

  logic [1:0]      beat_index;
  logic [2:0]      images;
  logic [1:0]      image_class;
  logic            short_form;
  logic            first_half;
  logic            odd_image;
  logic            last_beat;
  logic            queue_half;
  logic [1:0][5:0] queue_cell;
  logic [5:0]      even_cell;
  logic [5:0]      odd_cell;
  logic [4:0][5:0] cells;

  // Accept beats one edge after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end
    else begin
      ready <= 1'b1;
    end
  end

  assign xb_ready = ready & rst_n;
  assign accept = xb_valid & xb_ready;

  // Register the beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end
    else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    beat_chan <= xb_chan;
    beat_sop <= xb_sop;
    beat_desc <= xb_desc;
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    beat_data <= xb_data;
  end

  // Take the message fields from the first beat
  always_comb begin
    queue_half = next_half[0];
    for (int q = 1; q < 3; q++) begin
      if (beat_chan == 2'(q)) begin
        queue_half = next_half[q];
      end
    end
  end

  always_comb begin
    beat_index = beat_sop ? 2'd0 : message_beat;
    images = beat_sop ? beat_desc[2:0] : message_images;
    image_class = beat_sop ? beat_desc[4:3] : message_class;
    short_form = beat_sop ? beat_desc[5] : message_short;
    first_half = beat_sop ? queue_half : message_half;
  end

  assign odd_image = images > {beat_index, 1'b1};
  assign last_beat = images <= {beat_index, 1'b0} + 3'd2;

  // Write image 2k to the message's first half and image 2k+1 to the other
  always_comb begin
    image_write = '0;
    queue_cell = free_cell[0];
    for (int q = 0; q < 3; q++) begin
      if (beat_chan == 2'(q)) begin
        image_write[q][first_half] = beat_valid;
        image_write[q][!first_half] = beat_valid & odd_image;
        queue_cell = free_cell[q];
      end
    end
  end

  assign image_data[0] = first_half ? beat_data[255:128] : beat_data[127:0];
  assign image_data[1] = first_half ? beat_data[127:0] : beat_data[255:128];
  assign even_cell = queue_cell[first_half];
  assign odd_cell = queue_cell[!first_half];

  // Collect the cell of every image
  always_comb begin
    cells[4] = even_cell;
    for (int i = 0; i < 4; i++) begin
      if (2'(i / 2) != beat_index) begin
        cells[i] = message_cells[i];
      end
      else if (i % 2 == 0) begin
        cells[i] = even_cell;
      end
      else begin
        cells[i] = odd_cell;
      end
    end
  end

  // Track the message across its beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_beat <= '0;
    end
    else if (beat_valid) begin
      message_beat <= last_beat ? 2'd0 : beat_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      message_images <= images;
      message_class <= image_class;
      message_short <= short_form;
      message_half <= first_half;
      message_cells <= cells[3:0];
    end
  end

  // Alternate the halves of each queue image by image
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_half <= '0;
    end
    else begin
      for (int q = 0; q < 3; q++) begin
        if (beat_valid && beat_chan == 2'(q)) begin
          next_half[q] <= odd_image ? first_half : !first_half;
        end
      end
    end
  end

  // Write the descriptor record with the last beat
  always_comb begin
    record_write = '0;
    for (int q = 0; q < 3; q++) begin
      record_write[q] = beat_valid && last_beat && beat_chan == 2'(q);
    end
  end

  assign record_class = image_class;
  assign record_data = {cells[4], cells[3], cells[2], cells[1], cells[0], first_half, short_form, image_class, images};

  // Check the beat sequence
  assert property (@(posedge clk) disable iff (!rst_n) beat_valid && beat_sop |-> message_beat == 2'd0);
  assert property (@(posedge clk) disable iff (!rst_n) beat_valid && !beat_sop |-> message_beat != 2'd0);
  assert property (@(posedge clk) disable iff (!rst_n) beat_valid && beat_sop |-> beat_desc[2:0] inside {[3'd1:3'd5]} && beat_desc[4:3] != 2'd3);
  assert property (@(posedge clk) disable iff (!rst_n) beat_valid |-> beat_chan != 2'd3);

endmodule
