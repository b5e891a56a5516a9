// Tile registers

module tile_regs (
  input  logic            core_clk,
  input  logic            core_rst_n,

  // Register bridge
  input  logic            reg_access,
  input  logic            reg_write,
  input  logic [9:0]      reg_addr,
  input  logic [31:0]     reg_wdata,
  output logic [31:0]     reg_rdata,

  // Link state
  input  logic [3:0]      link_up,

  // Partition status pulses
  input  logic [3:0]      sts_flit,
  input  logic [3:0][1:0] sts_filled,
  input  logic [3:0][1:0] sts_empty,
  input  logic [3:0]      sts_stall,

  // Partition configuration
  output logic [3:0]      cfg_enable,
  output logic [3:0][3:0] cfg_io_weight,
  output logic [3:0][7:0] cfg_crd_timeout,
  output logic [3:0][7:0] cfg_crd_threshold
);

  localparam logic [31:0] ID_VALUE = 32'h4241_5242;

  // Word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_SCRATCH = 10'h002;
  localparam logic [3:0] PORT_BLOCK = 4'h1;
  localparam logic [3:0] OFFSET_CTRL = 4'd0;
  localparam logic [3:0] OFFSET_FLITS = 4'd1;
  localparam logic [3:0] OFFSET_FILLED = 4'd2;
  localparam logic [3:0] OFFSET_EMPTY = 4'd3;
  localparam logic [3:0] OFFSET_STALL = 4'd4;

  logic             write_strobe;
  logic             port_block;
  logic [1:0]       port;
  logic [3:0]       offset;
  logic [3:0]       port_write;
  logic [31:0]      scratch;
  logic [3:0][31:0] flits;
  logic [3:0][31:0] filled;
  logic [3:0][31:0] empty;
  logic [3:0][31:0] stall;
  logic [31:0]      ctrl_image;
  logic [31:0]      port_rdata;

  // Decode the access
  assign write_strobe = reg_access & reg_write;
  assign port_block = (reg_addr[9:6] == PORT_BLOCK);
  assign port = reg_addr[5:4];
  assign offset = reg_addr[3:0];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      port_write[p] = write_strobe & port_block & (port == 2'(p));
    end
  end

  // Scratch
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      scratch <= '0;
    end else if (write_strobe & (reg_addr == ADDR_SCRATCH)) begin
      scratch <= reg_wdata;
    end
  end

  // Port control
  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!core_rst_n) begin
        cfg_enable[p] <= 1'b1;
        cfg_io_weight[p] <= 4'd2;
        cfg_crd_timeout[p] <= 8'd32;
        cfg_crd_threshold[p] <= 8'd64;
      end else if (port_write[p] & (offset == OFFSET_CTRL)) begin
        cfg_enable[p] <= reg_wdata[0];
        cfg_io_weight[p] <= reg_wdata[7:4];
        cfg_crd_timeout[p] <= reg_wdata[15:8];
        cfg_crd_threshold[p] <= reg_wdata[23:16];
      end
    end
  end

  // Count status pulses. A write clears the counter, and a pulse in the
  // same cycle is lost.
  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!core_rst_n | (port_write[p] & (offset == OFFSET_FLITS))) begin
        flits[p] <= '0;
      end else begin
        flits[p] <= flits[p] + 32'(sts_flit[p]);
      end

      if (!core_rst_n | (port_write[p] & (offset == OFFSET_FILLED))) begin
        filled[p] <= '0;
      end else begin
        filled[p] <= filled[p] + 32'(sts_filled[p]);
      end

      if (!core_rst_n | (port_write[p] & (offset == OFFSET_EMPTY))) begin
        empty[p] <= '0;
      end else begin
        empty[p] <= empty[p] + 32'(sts_empty[p]);
      end

      if (!core_rst_n | (port_write[p] & (offset == OFFSET_STALL))) begin
        stall[p] <= '0;
      end else begin
        stall[p] <= stall[p] + 32'(sts_stall[p]);
      end
    end
  end

  // Read back
  assign ctrl_image = {8'h00, cfg_crd_threshold[port], cfg_crd_timeout[port], cfg_io_weight[port], 3'b000, cfg_enable[port]};

  always_comb begin
    case (offset)
      OFFSET_CTRL:   port_rdata = ctrl_image;
      OFFSET_FLITS:  port_rdata = flits[port];
      OFFSET_FILLED: port_rdata = filled[port];
      OFFSET_EMPTY:  port_rdata = empty[port];
      OFFSET_STALL:  port_rdata = stall[port];
      default:       port_rdata = '0;
    endcase
  end

  always_comb begin
    if (port_block) begin
      reg_rdata = port_rdata;
    end else begin
      case (reg_addr)
        ADDR_ID:      reg_rdata = ID_VALUE;
        ADDR_STATUS:  reg_rdata = {28'h0, link_up};
        ADDR_SCRATCH: reg_rdata = scratch;
        default:      reg_rdata = '0;
      endcase
    end
  end

endmodule
