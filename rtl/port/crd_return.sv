// Receive credit return

module crd_return (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        xb_rxcrd_valid,
  input  logic [3:0]  xb_rxcrd_class,
  input  logic [3:0]  xb_rxcrd_count,
  input  logic [7:0]  cfg_crd_timeout,
  input  logic [7:0]  cfg_crd_threshold,

  output logic        due,
  input  logic        field_take,
  output logic [15:0] field
);

  logic             grant_valid;
  logic [3:0]       grant_class;
  logic [3:0]       grant_count;
  logic [8:0][11:0] count;
  logic [8:0][7:0]  age;
  logic [8:0][11:0] count_next;
  logic [8:0][7:0]  age_next;
  logic [8:0]       holds;
  logic [8:0]       holds_next;
  logic [8:0]       ready_next;
  logic [8:0]       due_class;
  logic [8:0]       request;
  logic [8:0]       pointer;
  logic [8:0]       pick;
  logic [8:0][11:0] added;
  logic [11:0]      field_count;
  logic [3:0]       field_class;

  // Classes in order 0, 1, 2, 4, 5, 6, 8, 9, 10
  function automatic logic [3:0] class_index(int n);
    return 4'((n / 3) * 4 + n % 3);
  endfunction

  // Register the crossbar's credits before use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
    end
    else begin
      grant_valid <= xb_rxcrd_valid;
    end
  end

  always_ff @(posedge clk) begin
    grant_class <= xb_rxcrd_class;
    grant_count <= xb_rxcrd_count;
  end

  always_comb begin
    for (int n = 0; n < 9; n++) begin
      holds[n] = count[n] != 12'd0;
      added[n] = (grant_valid && grant_class == class_index(n)) ? {8'd0, grant_count} : 12'd0;
    end
  end

  // Choose the class of the next field, among the due classes while a return is due
  assign request = due ? due_class : holds;

  rr_pick #(
    .WIDTH (9)
  ) u_pick (
    .request (request),
    .start   (pointer),
    .grant   (pick)
  );

  always_comb begin
    field_count = '0;
    field_class = 4'hf;
    for (int n = 0; n < 9; n++) begin
      if (pick[n]) begin
        field_count = count[n];
        field_class = class_index(n);
      end
    end
  end

  assign field = {field_count, field_class};

  // Accumulate, and restart a class once its field is sent
  always_comb begin
    for (int n = 0; n < 9; n++) begin
      if (field_take && pick[n]) begin
        count_next[n] = added[n];
        age_next[n] = '0;
      end
      else begin
        count_next[n] = count[n] + added[n];
        age_next[n] = (holds[n] && age[n] != 8'hff) ? age[n] + 8'd1 : age[n];
      end
      holds_next[n] = count_next[n] != 12'd0;
      ready_next[n] = holds_next[n] && (age_next[n] >= cfg_crd_timeout || count_next[n] >= {4'd0, cfg_crd_threshold});
    end
  end

  // Judge the return due from the next state, so the arbiter sees a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      age <= '0;
      due <= 1'b0;
      due_class <= '0;
      pointer <= 9'd1;
    end
    else begin
      count <= count_next;
      age <= age_next;
      due <= |ready_next;
      due_class <= ready_next;
      if (field_take && |pick) begin
        pointer <= {pick[7:0], pick[8]};
      end
    end
  end

endmodule
