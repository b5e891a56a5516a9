// Message queue of one channel

module msg_queue #(
  parameter int LOOKAHEAD = 5
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [1:0]              image_write,
  input  logic [1:0][127:0]       image_data,
  output logic [1:0][5:0]         free_cell,

  input  logic                    record_write,
  input  logic [1:0]              record_class,
  input  logic [36:0]             record_data,

  output logic [2:0]              queued,
  input  logic                    record_read,
  input  logic [1:0]              record_read_class,
  output logic [4:0]              record_read_index,
  output logic [45:0]             record_out,

  input  logic                    remove,
  input  logic [1:0]              remove_class,
  input  logic [4:0]              remove_index,
  input  logic [1:0]              release_valid,
  input  logic [1:0][4:0]         release_index,

  input  logic [1:0]              image_read,
  input  logic [1:0][5:0]         image_read_cell,
  output logic [1:0][127:0]       image_out,

  input  logic [1:0][1:0]         drop,
  input  logic [1:0][1:0][5:0]    drop_cell
);

  logic [1:0][63:0] cell_free;
  logic [1:0][63:0] cell_taken;
  logic [1:0][63:0] cell_released;
  logic [1:0][63:0] cell_free_next;
  logic [1:0][63:0] cell_free_after;
  logic [1:0][5:0]  first_cell;
  logic [1:0][5:0]  second_cell;
  logic [1:0][5:0]  released_cell;
  logic [1:0]       cell_left;
  logic [31:0]      record_free;
  logic [31:0]      record_taken;
  logic [31:0]      record_released;
  logic [31:0]      record_free_next;
  logic [31:0]      record_free_after;
  logic [4:0]       record_index;
  logic [4:0]       first_record;
  logic [4:0]       second_record;
  logic             record_left;
  logic [31:0][4:0] next_record;
  logic [2:0][4:0]  fetch;
  logic [2:0][4:0]  tail;
  logic [4:0]       read_index;
  logic             write_queued;
  logic [4:0]       write_tail;
  logic             push_back;
  logic [4:0]       released_record;
  logic             remove_queued;
  logic [4:0]       remove_fetch;

  // Take written cells and free read or dropped ones
  always_comb begin
    cell_taken = '0;
    cell_released = '0;
    for (int h = 0; h < 2; h++) begin
      if (image_write[h]) begin
        cell_taken[h][free_cell[h]] = 1'b1;
      end
      if (image_read[h]) begin
        cell_released[h][image_read_cell[h]] = 1'b1;
      end
      for (int p = 0; p < 2; p++) begin
        if (drop[h][p]) begin
          cell_released[h][drop_cell[h][p]] = 1'b1;
        end
      end
      cell_free_next[h] = (cell_free[h] & ~cell_taken[h]) | cell_released[h];
    end
  end

  // Keep the next free cell of each half in a register, chosen between the first free cell and the one after the
  // cell now offered. A cell freed at an edge joins the search one edge later, which keeps the late read and write
  // enables off it. When the search finds no cell, the half is full but for a cell freed at this edge, and a beat
  // already credited may need that cell at the next edge, so it is offered directly.
  for (genvar h = 0; h < 2; h++) begin : g_half
    assign cell_free_after[h] = cell_free[h] & ~(64'd1 << free_cell[h]);
    assign cell_left[h] = image_write[h] ? |cell_free_after[h] : |cell_free[h];
    assign released_cell[h] = image_read[h] ? image_read_cell[h] : (drop[h][0] ? drop_cell[h][0] : drop_cell[h][1]);

    first_set #(
      .WIDTH (64)
    ) u_first_cell (
      .bits  (cell_free[h]),
      .index (first_cell[h])
    );

    first_set #(
      .WIDTH (64)
    ) u_second_cell (
      .bits  (cell_free_after[h]),
      .index (second_cell[h])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_free <= '1;
      free_cell <= '0;
    end
    else begin
      cell_free <= cell_free_next;
      for (int h = 0; h < 2; h++) begin
        if (!cell_left[h]) begin
          free_cell[h] <= released_cell[h];
        end
        else begin
          free_cell[h] <= image_write[h] ? second_cell[h] : first_cell[h];
        end
      end
    end
  end

  // Find a free descriptor record the same way, with the record read at this edge offered when none is left
  // Pick the list entries of the classes read, written and removed
  always_comb begin
    read_index = fetch[0];
    write_queued = queued[0];
    write_tail = tail[0];
    remove_queued = queued[0];
    remove_fetch = fetch[0];
    for (int c = 1; c < 3; c++) begin
      if (record_read_class == 2'(c)) begin
        read_index = fetch[c];
      end
      if (record_class == 2'(c)) begin
        write_queued = queued[c];
        write_tail = tail[c];
      end
      if (remove_class == 2'(c)) begin
        remove_queued = queued[c];
        remove_fetch = fetch[c];
      end
    end
  end

  always_comb begin
    record_taken = '0;
    if (record_write) begin
      record_taken[record_index] = 1'b1;
    end
  end

  assign record_read_index = read_index;

  // Free a record at its read, or at 2 window places when its header is placed
  // At 2 places a window entry can be removed and go back to its list, so its record stays in use until the header
  // goes out. The crossbar's header credits come back only after the last image, so they still bound the records.
  if (LOOKAHEAD == 2) begin : g_rotation
    always_comb begin
      record_released = '0;
      for (int k = 0; k < 2; k++) begin
        if (release_valid[k]) begin
          record_released[release_index[k]] = 1'b1;
        end
      end
    end

    assign released_record = release_valid[0] ? release_index[0] : release_index[1];
    assign push_back = remove;

    // Check the records that go back or are freed
    assert property (@(posedge clk) disable iff (!rst_n) remove |-> !record_free[remove_index]);
    assert property (@(posedge clk) disable iff (!rst_n) remove |-> !(record_read && record_read_class == remove_class));
    assert property (@(posedge clk) disable iff (!rst_n) release_valid[0] |-> !record_free[release_index[0]]);
    assert property (@(posedge clk) disable iff (!rst_n) release_valid[1] |-> !record_free[release_index[1]]);
    assert property (@(posedge clk) disable iff (!rst_n) &release_valid |-> release_index[0] != release_index[1]);
  end
  else begin : g_plain
    always_comb begin
      record_released = '0;
      if (record_read) begin
        record_released[read_index] = 1'b1;
      end
    end

    assign released_record = read_index;
    assign push_back = 1'b0;
  end

  assign record_free_next = (record_free & ~record_taken) | record_released;
  assign record_free_after = record_free & ~(32'd1 << record_index);
  assign record_left = record_write ? |record_free_after : |record_free;

  first_set #(
    .WIDTH (32)
  ) u_first_record (
    .bits  (record_free),
    .index (first_record)
  );

  first_set #(
    .WIDTH (32)
  ) u_second_record (
    .bits  (record_free_after),
    .index (second_record)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_free <= '1;
      record_index <= '0;
    end
    else begin
      record_free <= record_free_next;
      if (!record_left) begin
        record_index <= released_record;
      end
      else begin
        record_index <= record_write ? second_record : first_record;
      end
    end
  end

  // Link a new record behind the last one of its class still to be read, and a removed one ahead of the first
  // A removed record whose list is empty links to the record of its class written at the same edge, if any.
  always_ff @(posedge clk) begin
    if (record_write && write_queued) begin
      next_record[write_tail] <= record_index;
    end
    if (push_back) begin
      next_record[remove_index] <= remove_queued ? remove_fetch : record_index;
    end
  end

  // Keep the first record still to be read and the last one of each class
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (record_write && record_class == 2'(c)) begin
        tail[c] <= record_index;
      end
      else if (push_back && remove_class == 2'(c) && !queued[c]) begin
        tail[c] <= remove_index;
      end
      if (push_back && remove_class == 2'(c)) begin
        fetch[c] <= remove_index;
      end
      else if (record_read && record_read_class == 2'(c) && fetch[c] != tail[c]) begin
        fetch[c] <= next_record[fetch[c]];
      end
      else if (record_write && record_class == 2'(c) && (!queued[c] || (record_read && record_read_class == 2'(c)))) begin
        fetch[c] <= record_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= '0;
    end
    else begin
      for (int c = 0; c < 3; c++) begin
        if ((record_write && record_class == 2'(c)) || (push_back && remove_class == 2'(c))) begin
          queued[c] <= 1'b1;
        end
        else if (record_read && record_read_class == 2'(c) && fetch[c] == tail[c]) begin
          queued[c] <= 1'b0;
        end
      end
    end
  end

  // Data cells, low half in SRAMs 0 and 1, high half in SRAMs 2 and 3
  sram_64x64_2p u_data0 (
    .clk   (clk),
    .ren   (image_read[0]),
    .raddr (image_read_cell[0]),
    .rdata (image_out[0][63:0]),
    .wen   (image_write[0]),
    .waddr (free_cell[0]),
    .wdata (image_data[0][63:0]),
    .wmask ('1)
  );

  sram_64x64_2p u_data1 (
    .clk   (clk),
    .ren   (image_read[0]),
    .raddr (image_read_cell[0]),
    .rdata (image_out[0][127:64]),
    .wen   (image_write[0]),
    .waddr (free_cell[0]),
    .wdata (image_data[0][127:64]),
    .wmask ('1)
  );

  sram_64x64_2p u_data2 (
    .clk   (clk),
    .ren   (image_read[1]),
    .raddr (image_read_cell[1]),
    .rdata (image_out[1][63:0]),
    .wen   (image_write[1]),
    .waddr (free_cell[1]),
    .wdata (image_data[1][63:0]),
    .wmask ('1)
  );

  sram_64x64_2p u_data3 (
    .clk   (clk),
    .ren   (image_read[1]),
    .raddr (image_read_cell[1]),
    .rdata (image_out[1][127:64]),
    .wen   (image_write[1]),
    .waddr (free_cell[1]),
    .wdata (image_data[1][127:64]),
    .wmask ('1)
  );

  // Descriptor records
  sram_32x46_2p u_record (
    .clk   (clk),
    .ren   (record_read),
    .raddr (read_index),
    .rdata (record_out),
    .wen   (record_write),
    .waddr (record_index),
    .wdata ({9'd0, record_data}),
    .wmask ('1)
  );

  // Check the free lists
  for (genvar h = 0; h < 2; h++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) image_write[h] |-> cell_free[h][free_cell[h]]);
    assert property (@(posedge clk) disable iff (!rst_n) image_read[h] |-> !cell_free[h][image_read_cell[h]]);
    assert property (@(posedge clk) disable iff (!rst_n) drop[h][0] |-> !cell_free[h][drop_cell[h][0]]);
    assert property (@(posedge clk) disable iff (!rst_n) drop[h][1] |-> !cell_free[h][drop_cell[h][1]]);
  end

  assert property (@(posedge clk) disable iff (!rst_n) record_write |-> record_free[record_index]);
  assert property (@(posedge clk) disable iff (!rst_n) record_read |-> queued[record_read_class]);

endmodule
