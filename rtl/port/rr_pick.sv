// Round-robin pick

module rr_pick #(
  parameter int WIDTH = 3
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] start,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] at_or_after;
  logic [WIDTH-1:0] upper;
  logic [WIDTH-1:0] upper_first;
  logic [WIDTH-1:0] lower_first;
  logic             seen;
  logic             upper_found;
  logic             lower_found;

  // Mask the requests ahead of the one-hot start
  always_comb begin
    seen = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      seen = seen | start[i];
      at_or_after[i] = seen;
    end
  end

  assign upper = request & at_or_after;

  // Take the first request at or after the start, else the first of all
  always_comb begin
    upper_found = 1'b0;
    lower_found = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      upper_first[i] = upper[i] & ~upper_found;
      lower_first[i] = request[i] & ~lower_found;
      upper_found = upper_found | upper[i];
      lower_found = lower_found | request[i];
    end
  end

  assign grant = upper_found ? upper_first : lower_first;

endmodule
