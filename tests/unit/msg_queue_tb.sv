// Message queue unit test: full halves and a full record store

module msg_queue_tb;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic [1:0]           image_write = '0;
  logic [1:0][127:0]    image_data = '0;
  logic [1:0][5:0]      free_cell;
  logic                 record_write = 1'b0;
  logic [1:0]           record_class = '0;
  logic [36:0]          record_data = '0;
  logic [2:0]           queued;
  logic                 record_read = 1'b0;
  logic [1:0]           record_read_class = '0;
  logic [4:0]           record_read_index;
  logic [45:0]          record_out;
  logic                 remove = 1'b0;
  logic [1:0]           remove_class = '0;
  logic [4:0]           remove_index = '0;
  logic [1:0]           release_valid = '0;
  logic [1:0][4:0]      release_index = '0;
  logic [1:0]           image_read = '0;
  logic [1:0][5:0]      image_read_cell = '0;
  logic [1:0][127:0]    image_out;
  logic [1:0][1:0]      drop = '0;
  logic [1:0][1:0][5:0] drop_cell = '0;

  int unsigned failures = 0;
  int          holder [2][64];
  int          cell_of [int];
  int          record_of [int];

  always #5 clk = !clk;

  msg_queue dut (.*);

  task automatic fail(string message);
    failures++;
    $display("UNIT FAIL %s", message);
  endtask

  // Write one image into the offered cell of a half, optionally freeing another cell at the same edge
  task automatic write_image(int h, int tag, int free_tag = -1);
    @(negedge clk);
    if (holder[h][free_cell[h]] >= 0)
      fail($sformatf("half %0d offers cell %0d, which still holds image %0d, for image %0d",
                     h, free_cell[h], holder[h][free_cell[h]], tag));
    holder[h][free_cell[h]] = tag;
    cell_of[1000 * h + tag] = free_cell[h];
    image_write = '0;
    image_write[h] = 1'b1;
    image_data[h] = {4{32'(tag)}};
    image_read = '0;
    if (free_tag >= 0) begin
      image_read[h] = 1'b1;
      image_read_cell[h] = 6'(cell_of[1000 * h + free_tag]);
      holder[h][cell_of[1000 * h + free_tag]] = -1;
    end
    @(posedge clk);
    #1;
    image_write = '0;
    image_read = '0;
  endtask

  task automatic free_image(int h, int tag);
    @(negedge clk);
    image_read = '0;
    image_read[h] = 1'b1;
    image_read_cell[h] = 6'(cell_of[1000 * h + tag]);
    holder[h][cell_of[1000 * h + tag]] = -1;
    @(posedge clk);
    #1;
    image_read = '0;
  endtask

  // Read every cell that holds an image and compare its contents
  task automatic check_half(int h);
    for (int c = 0; c < 64; c++) begin
      if (holder[h][c] < 0)
        continue;
      @(negedge clk);
      image_read = '0;
      image_read[h] = 1'b1;
      image_read_cell[h] = 6'(c);
      @(posedge clk);
      #1;
      image_read = '0;
      if (image_out[h] !== {4{32'(holder[h][c])}})
        fail($sformatf("half %0d cell %0d reads %h, expected image %0d", h, c, image_out[h][31:0], holder[h][c]));
    end
    // Reading a cell frees it in the queue, so the bench forgets it too
    for (int c = 0; c < 64; c++)
      holder[h][c] = -1;
  endtask

  task automatic write_record(int tag, int free_tag = -1);
    @(negedge clk);
    record_write = 1'b1;
    record_class = 2'd0;
    record_data = 37'(tag);
    record_read = free_tag >= 0;
    record_read_class = 2'd0;
    @(posedge clk);
    #1;
    record_write = 1'b0;
    record_read = 1'b0;
  endtask

  task automatic read_record(int expected);
    @(negedge clk);
    if (!queued[0])
      fail($sformatf("no record queued where record %0d should be", expected));
    record_read = 1'b1;
    record_read_class = 2'd0;
    @(posedge clk);
    #1;
    record_read = 1'b0;
    if (record_out[36:0] !== 37'(expected))
      fail($sformatf("record read gives %0d, expected %0d", record_out[36:0], expected));
  endtask

  initial begin
    for (int h = 0; h < 2; h++)
      for (int c = 0; c < 64; c++)
        holder[h][c] = -1;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // Fill the low half, freeing a cell at the edge that takes the last free one
    $display("unit: fill the low half, free image 10 with the last write, write again");
    for (int tag = 0; tag < 63; tag++)
      write_image(0, tag);
    write_image(0, 63, 10);
    write_image(0, 64);
    check_half(0);

    // Fill the high half, then free a cell with no write at that edge
    $display("unit: fill the high half, free image 20 alone, write at the next edge");
    for (int tag = 0; tag < 64; tag++)
      write_image(1, tag);
    free_image(1, 20);
    write_image(1, 64);
    check_half(1);

    // Fill the record store, reading the oldest record with the last write
    $display("unit: fill the 32 records, read the oldest with the last write, write again");
    for (int tag = 0; tag < 31; tag++)
      write_record(100 + tag);
    write_record(131, 0);
    write_record(132);
    for (int tag = 1; tag <= 32; tag++)
      read_record(100 + tag);

    if (failures == 0)
      $display("UNIT PASS");
    else
      $fatal(1, "UNIT FAIL: %0d faults", failures);
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "UNIT FAIL: watchdog");
  end

endmodule
