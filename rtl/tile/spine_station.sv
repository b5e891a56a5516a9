// Spine station

module spine_station (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // Partition side
  input  logic         port_tx_valid,
  input  logic         port_tx_sof,
  input  logic [255:0] port_tx_data,
  output logic         port_tx_ready,
  output logic         port_lp_link_up,
  output logic         port_lp_crd_valid,
  output logic [3:0]   port_lp_crd_class,
  output logic [3:0]   port_lp_crd_count,

  // Macro side
  output logic         phy_tx_valid,
  output logic         phy_tx_sof,
  output logic [255:0] phy_tx_data,
  input  logic         phy_tx_ready,
  input  logic         phy_link_up,
  input  logic         phy_crd_valid,
  input  logic [3:0]   phy_crd_class,
  input  logic [3:0]   phy_crd_count
);

  logic valid_q;
  logic data_clk;

  // Forward control
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid_q <= 1'b0;
      phy_tx_sof <= 1'b0;
    end else begin
      valid_q <= port_tx_valid;
      phy_tx_sof <= port_tx_sof;
    end
  end

  // The synchronous reset takes one edge, so the reset also gates the
  // registered valid to keep the macro from capturing a beat after reset
  // assertion.
  assign phy_tx_valid = valid_q & core_rst_n;

  // Forward data, clocked only with a beat
  clock_gate u_data_gate (
    .clk         (core_clk),
    .enable      (port_tx_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    phy_tx_data <= port_tx_data;
  end

  // Return control
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      port_tx_ready <= 1'b0;
      port_lp_link_up <= 1'b0;
      port_lp_crd_valid <= 1'b0;
    end else begin
      port_tx_ready <= phy_tx_ready;
      port_lp_link_up <= phy_link_up;
      port_lp_crd_valid <= phy_crd_valid;
    end
  end

  // Return credit fields
  always_ff @(posedge core_clk) begin
    port_lp_crd_class <= phy_crd_class;
    port_lp_crd_count <= phy_crd_count;
  end

endmodule
