// Logical-PHY macro interface

module lphy_if #(
  parameter int ENABLE_DELAY = 16
) (
  input  logic       core_clk,
  input  logic       core_rst_n,

  // Macro side
  input  logic [3:0] link_up,
  output logic [3:0] port_en,

  // Stations
  output logic [3:0] lp_link_up
);

  localparam int COUNT_WIDTH = $clog2(ENABLE_DELAY);

  logic [3:0]             link_sync;
  logic [COUNT_WIDTH-1:0] delay_count;
  logic                   enable_q;

  // Bring link state into core_clk
  sync_2ff #(.WIDTH(4)) u_link_sync (
    .clk (core_clk),
    .d   (link_up),
    .q   (link_sync)
  );

  // Count out the partitions' reset
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      delay_count <= '0;
      enable_q <= 1'b0;
    end else if (!enable_q) begin
      delay_count <= delay_count + 1'b1;
      enable_q <= (delay_count == COUNT_WIDTH'(ENABLE_DELAY - 1));
    end
  end

  // The reset gates the enables as well, so that they fall at reset
  // assertion and not at the next edge.
  assign port_en = {4{enable_q & core_rst_n}};

  // Hide a link that was up before the enables fell
  assign lp_link_up = link_sync & {4{enable_q}};

endmodule
