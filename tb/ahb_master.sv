// AHB-Lite master

module ahb_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::fail;
  import bench_pkg::hit;
  import bench_pkg::ahb_result_t;
  import bench_pkg::choose;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam int HANG_LIMIT = 400;

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] wdata;
  } transfer_t;

  transfer_t   requests [$];
  ahb_result_t     results [$];

  bit          address_valid = 1'b0;
  bit          data_valid = 1'b0;
  transfer_t   address_phase;
  transfer_t   data_phase;
  int          waits = 0;
  bit          error_first = 1'b0;
  longint unsigned completed = 0;
  longint unsigned issued = 0;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin

      // Abandon open transfers
      if (address_valid || data_valid) begin
        if (data_valid) begin
          results.push_back('{rdata: '0, error: 1'b0, abandoned: 1'b1, wait_states: waits});
          completed++;
        end
        if (address_valid) begin
          results.push_back('{rdata: '0, error: 1'b0, abandoned: 1'b1, wait_states: 0});
          completed++;
        end
        hit("ahb.abandoned_by_fab_reset");
      end
      address_valid = 1'b0;
      data_valid = 1'b0;
      error_first = 1'b0;
      waits = 0;
      hsel <= 1'b0;
      htrans <= IDLE;
    end else begin

      // End the data phase
      if (data_valid) begin
        if (hreadyout) begin
          if (hresp && !error_first)
            fail("AHB ERROR response without its first cycle");
          if (!hresp && error_first)
            fail("AHB ERROR response ended after one cycle");
          results.push_back('{rdata: hrdata, error: hresp, abandoned: 1'b0, wait_states: waits});
          completed++;
          data_valid = 1'b0;
          error_first = 1'b0;
        end else begin
          if (error_first && !hresp)
            fail("AHB hresp fell inside an ERROR response");
          error_first = hresp;
          waits++;
          if (waits > HANG_LIMIT)
            fail($sformatf("AHB access to %h hangs", data_phase.address));
        end
      end else if (hresp && hreadyout) begin
        fail("AHB ERROR response with no transfer");
      end

      // Present the next address
      if (address_valid && hreadyout) begin
        data_phase = address_phase;
        data_valid = 1'b1;
        address_valid = 1'b0;
        waits = 0;
        hwdata <= data_phase.write ? data_phase.wdata : 32'($urandom);
      end
      if (!address_valid && requests.size() != 0) begin
        address_phase = requests.pop_front();
        address_valid = 1'b1;
      end
      if (address_valid) begin
        hsel <= 1'b1;
        haddr <= address_phase.address;
        htrans <= NONSEQ;
        hwrite <= address_phase.write;
        hsize <= address_phase.size;
      end else begin
        hsel <= 1'b0;
        haddr <= 12'($urandom);
        htrans <= IDLE;
        hwrite <= 1'($urandom);
        hsize <= 3'b010;
      end
    end
  end

  // Queue one transfer
  function automatic void post(bit write, logic [11:0] address, logic [31:0] wdata, logic [2:0] size = 3'b010);
    requests.push_back('{write: write, address: address, size: size, wdata: wdata});
    issued++;
  endfunction

  // Wait for every posted transfer
  task automatic drain();
    int guard;
    guard = 0;
    while (completed != issued) begin
      @(posedge clk);
      guard++;
      if (guard > 20 * HANG_LIMIT)
        fail("AHB master never finished its transfers");
    end
  endtask

  task automatic access(bit write, logic [11:0] address, logic [31:0] wdata, logic [2:0] size,
                        output ahb_result_t result);
    results.delete();
    post(write, address, wdata, size);
    drain();
    result = results.pop_front();
  endtask

  task automatic write(logic [11:0] address, logic [31:0] wdata);
    ahb_result_t result;
    access(1'b1, address, wdata, 3'b010, result);
    if (result.error || result.abandoned)
      fail($sformatf("AHB write of %h to %h ended with %s", wdata, address,
                     choose(result.error, "ERROR", "no response")));
  endtask

  // Retry a write that meets the core domain still in reset
  task automatic write_after_reset(logic [11:0] address, logic [31:0] wdata);
    ahb_result_t result;
    for (int attempt = 0; attempt < 50; attempt++) begin
      access(1'b1, address, wdata, 3'b010, result);
      if (!result.error && !result.abandoned)
        return;
    end
    fail($sformatf("AHB write of %h to %h still ends with ERROR long after reset", wdata, address));
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] rdata);
    ahb_result_t result;
    access(1'b0, address, '0, 3'b010, result);
    if (result.error || result.abandoned)
      fail($sformatf("AHB read of %h ended with %s", address, choose(result.error, "ERROR", "no response")));
    rdata = result.rdata;
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    read(address, value);
    if (value !== expected)
      fail($sformatf("%s at %h reads %h, expected %h", what, address, value, expected));
  endtask

endmodule
