// Index of the lowest set bit

module first_set #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0]         bits,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int NIBBLES = WIDTH / 4;
  localparam int BLOCKS = NIBBLES / 4;
  localparam int BLOCK_WIDTH = $clog2(BLOCKS);

  logic [NIBBLES-1:0]      nibble_any;
  logic [NIBBLES-1:0][1:0] nibble_first;
  logic [BLOCKS-2:0]       block_any;
  logic [BLOCKS-1:0][1:0]  block_nibble;
  logic [BLOCKS-1:0][1:0]  block_offset;
  logic [BLOCK_WIDTH-1:0]  block;

  // Priority of four bits, the fourth implied
  function automatic logic [1:0] first_of_four(logic [2:0] three);
    return {!three[0] && !three[1], !three[0] && (three[1] || !three[2])};
  endfunction

  // Search each nibble, then each block of four nibbles
  always_comb begin
    for (int n = 0; n < NIBBLES; n++) begin
      nibble_any[n] = |bits[4*n +: 4];
      nibble_first[n] = first_of_four(bits[4*n +: 3]);
    end
    for (int b = 0; b < BLOCKS - 1; b++) begin
      block_any[b] = |nibble_any[4*b +: 4];
    end
    for (int b = 0; b < BLOCKS; b++) begin
      block_nibble[b] = first_of_four(nibble_any[4*b +: 3]);
      block_offset[b] = nibble_first[4*b + int'(block_nibble[b])];
    end
  end

  // Pick the first block, else the last
  if (BLOCKS == 4) begin : g_four
    assign block = first_of_four(block_any[2:0]);
  end
  else begin : g_two
    assign block = !block_any[0];
  end

  assign index = {block, block_nibble[block], block_offset[block]};

endmodule
