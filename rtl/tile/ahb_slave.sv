// AHB-Lite register slave

module ahb_slave (
  input  logic        fab_clk,
  input  logic        fab_rst_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // SEQ and NONSEQ are served alike.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // Register bridge
  output logic        bridge_request,
  output logic        bridge_write,
  output logic [9:0]  bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_done,
  input  logic        bridge_error,
  input  logic [31:0] bridge_rdata,
  input  logic        core_in_reset
);

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t state;
  state_t state_next;
  logic   hreadyout_q;
  logic   transfer;
  logic   global_reg;
  logic   port_reg;
  logic   listed;
  logic   refused;

  // Decode the address phase
  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign global_reg = (ahb_haddr[11:4] == 8'h00) & (ahb_haddr[3:2] != 2'd3);
  assign port_reg = (ahb_haddr[11:8] == 4'h1) & (ahb_haddr[5:2] <= 4'd4);
  assign listed = (ahb_haddr[1:0] == 2'b00) & (global_reg | port_reg);
  assign refused = !listed | (ahb_hsize != 3'b010) | core_in_reset;

  // Next state
  always_comb begin
    state_next = state;
    case (state)
      IDLE,
      ERROR_LAST: begin
        if (transfer) begin
          state_next = refused ? ERROR_FIRST : BUSY;
        end else begin
          state_next = IDLE;
        end
      end
      BUSY: begin
        if (bridge_done) begin
          state_next = bridge_error ? ERROR_FIRST : IDLE;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_LAST;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Registered response
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      state <= IDLE;
      hreadyout_q <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      state <= state_next;
      hreadyout_q <= (state_next == IDLE) | (state_next == ERROR_LAST);
      ahb_hresp <= (state_next == ERROR_FIRST) | (state_next == ERROR_LAST);
    end
  end

  // The synchronous reset takes one edge, so the reset also gates ready to
  // refuse a transfer from the moment it is asserted.
  assign ahb_hreadyout = hreadyout_q & fab_rst_n;

  // Keep the address phase for the bridge
  always_ff @(posedge fab_clk) begin
    if (transfer & hreadyout_q) begin
      bridge_write <= ahb_hwrite;
      bridge_addr <= ahb_haddr[11:2];
    end
  end

  assign bridge_request = (state == BUSY);
  assign bridge_wdata = ahb_hwdata;
  assign ahb_hrdata = bridge_rdata;

endmodule
