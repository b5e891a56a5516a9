// Receive-credit driver of one port

module receive_credit_driver #(
  parameter int PORT = 0
) (
  input  logic       clk,
  output logic       valid,
  output logic [3:0] class_index,
  output logic [3:0] count
);

  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;

  localparam int SETTLE = 16;

  initial begin
    valid = 1'b0;
    class_index = 4'd0;
    count = 4'd0;
  end

  function automatic int random_class();
    int index;
    index = 4 * $urandom_range(2) + $urandom_range(2);
    return index;
  endfunction

  always @(posedge clk) begin
    receive_credit_t credit;
    bit give;
    give = 1'b0;

    // Give directed credits, each at its edge if it has one, then random ones
    if (!core_in_reset && core_edge > core_release_edge + SETTLE) begin
      if (receive_requests[PORT].size() != 0 && receive_requests[PORT][0].edge_number <= core_edge + 1) begin
        credit = receive_requests[PORT].pop_front();
        if (credit.edge_number != 0 && credit.edge_number != core_edge + 1)
          fail($sformatf("port %0d receive credit planned for edge %0d given at edge %0d", PORT,
                         credit.edge_number, core_edge + 1));
        give = 1'b1;
      end else if (receive_rate[PORT] != 0 && $urandom_range(99) < receive_rate[PORT]) begin
        credit.class_index = 4'(random_class());
        credit.count = 4'($urandom_range(15, 1));
        give = receive_pending[PORT][credit.class_index] + int'(credit.count) <= receive_limit;
      end
    end

    if (give) begin
      credit.edge_number = core_edge + 1;
      receive_given_edge[PORT] = credit.edge_number;
      receive_credits[PORT].push_back(credit);
      receive_pending[PORT][credit.class_index] += int'(credit.count);
      valid <= 1'b1;
      class_index <= credit.class_index;
      count <= credit.count;
    end else begin
      valid <= 1'b0;
      class_index <= 4'($urandom);
      count <= 4'($urandom);
    end
  end

endmodule
