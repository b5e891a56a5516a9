// Register bridge from fab_clk to core_clk

module reg_bridge (
  // Fabric side
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        fab_request,
  input  logic        fab_write,
  input  logic [9:0]  fab_addr,
  input  logic [31:0] fab_wdata,
  output logic        fab_done,
  output logic        fab_error,
  output logic [31:0] fab_rdata,
  output logic        fab_core_in_reset,

  // Core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        reg_access,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  // Fabric side state
  logic        req_q;
  logic        ack_sync;
  logic        core_ready;
  logic        hold_write;
  logic [9:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        start;

  // Core side state
  logic        req_sync;
  logic        ack_q;
  logic [31:0] core_rdata;

  // Bring ack and the core reset into fab_clk
  sync_2ff u_ack_sync (
    .clk (fab_clk),
    .d   (ack_q),
    .q   (ack_sync)
  );

  sync_2ff u_core_ready_sync (
    .clk (fab_clk),
    .d   (core_rst_n),
    .q   (core_ready)
  );

  assign fab_core_in_reset = !core_ready;

  // Open a request once the previous ack has fallen
  assign start = fab_request & !req_q & !ack_sync & core_ready;

  // Finish on ack, or with an error while the core is in reset
  assign fab_done = fab_request & ((req_q & ack_sync) | !core_ready);
  assign fab_error = !(req_q & ack_sync);

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      req_q <= 1'b0;
    end else if (start) begin
      req_q <= 1'b1;
    end else if (fab_done) begin
      req_q <= 1'b0;
    end
  end

  // Hold the access while the request is open
  always_ff @(posedge fab_clk) begin
    if (start) begin
      hold_write <= fab_write;
      hold_addr <= fab_addr;
      hold_wdata <= fab_wdata;
    end
  end

  // Take the read data with the ack
  always_ff @(posedge fab_clk) begin
    if (req_q & ack_sync) begin
      fab_rdata <= core_rdata;
    end
  end

  // Bring the request into core_clk
  sync_2ff u_req_sync (
    .clk (core_clk),
    .d   (req_q),
    .q   (req_sync)
  );

  // Sample the held access once the synchronized request is seen
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reg_access <= 1'b0;
    end else begin
      reg_access <= req_sync & !ack_q & !reg_access;
    end
  end

  always_ff @(posedge core_clk) begin
    if (req_sync & !ack_q & !reg_access) begin
      reg_write <= hold_write;
      reg_addr <= hold_addr;
      reg_wdata <= hold_wdata;
    end
  end

  // Raise ack after the access, drop it when the request falls
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ack_q <= 1'b0;
    end else if (reg_access) begin
      ack_q <= 1'b1;
    end else if (!req_sync) begin
      ack_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reg_access) begin
      core_rdata <= reg_rdata;
    end
  end

`ifndef SYNTHESIS
  // Handshake checks
  property held_while_open;
    @(posedge fab_clk) disable iff (!fab_rst_n)
      req_q & $past(req_q) |-> $stable(hold_addr) & $stable(hold_wdata) & $stable(hold_write);
  endproperty

  property one_access_at_a_time;
    @(posedge fab_clk) disable iff (!fab_rst_n)
      $rose(req_q) |-> !$past(ack_sync);
  endproperty

  property ack_after_access;
    @(posedge core_clk) disable iff (!core_rst_n)
      $rose(ack_q) |-> $past(reg_access);
  endproperty

  assert property (held_while_open);
  assert property (one_access_at_a_time);
  assert property (ack_after_access);
`endif

endmodule
