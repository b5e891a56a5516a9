// Two-port register file model, 64x64

module fakeregfile_64x64 (
  rclk,
  wclk,
  ren_in,
  wen_in,
  raddr_in,
  waddr_in,
  wdata_in,
  wmask_in,
  rdata_out
);

  input           rclk;
  input           wclk;
  input           ren_in;
  input           wen_in;
  input  [5:0]    raddr_in;
  input  [5:0]    waddr_in;
  input  [63:0]   wdata_in;
  input  [63:0]   wmask_in;
  output [63:0]   rdata_out;

  reg    [63:0]   rdata_out;
  reg    [63:0]   mem [0:63];
  integer         i;
  wire            waddr_known;
  wire            raddr_known;

  assign waddr_known = (^waddr_in === 1'b0) || (^waddr_in === 1'b1);
  assign raddr_known = (^raddr_in === 1'b0) || (^raddr_in === 1'b1);

  // Write the masked bits, or lose every word on an unknown enable or address
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && waddr_known) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
    else if (wen_in !== 1'b0) begin
      for (i = 0; i <= 63; i = i + 1) begin
        mem[i] <= {64{1'bx}};
      end
    end
  end

  // Read X on a collision with a write. The check takes rclk and wclk as one edge, as every instance ties them.
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && raddr_known) begin
      if (wen_in !== 1'b0 && raddr_in === waddr_in) begin
        rdata_out <= {64{1'bx}};
      end
      else begin
        rdata_out <= mem[raddr_in];
      end
    end
    else if (ren_in !== 1'b0) begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
