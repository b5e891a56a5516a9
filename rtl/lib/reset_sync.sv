// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  logic first;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      rst_sync_n <= 1'b0;
    end else begin
      first <= 1'b1;
      rst_sync_n <= first;
    end
  end

endmodule
