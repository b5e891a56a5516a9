// Link partner credit policy

module link_partner (
  input logic clk
);

  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;

  int unsigned start_credits [PORTS][CLASS_SLOTS] = '{default: '{default: 0}};
  bit          returning [PORTS][CLASS_SLOTS] = '{default: '{default: 1'b0}};
  int unsigned owed [PORTS][CLASS_SLOTS] = '{default: '{default: 0}};
  int unsigned return_period = 16;
  bit          link_seen [PORTS] = '{default: 1'b0};

  // Set the credits granted at link-up
  function automatic void set_start_credits(int p, int index, int unsigned count);
    start_credits[p][index] = count;
    lphy_model_pkg::link_up_grants[index2(p)].delete();
    for (int k = 0; k < class_slots; k++) begin
      int unsigned left;
      left = start_credits[p][k];
      while (left != 0) begin
        int unsigned step;
        step = (left > 15) ? 15 : left;
        lphy_model_pkg::link_up_grants[index2(p)].push_back('{class_index: 4'(k), count: 4'(step)});
        left -= step;
      end
    end
  endfunction

  function automatic void set_all(int unsigned count, bit give_back);
    for (int p = 0; p < port_count; p++)
      for (int index = 0; index < class_slots; index++)
        if (valid_class(index)) begin
          set_start_credits(p, index, count);
          returning[p][index] = give_back;
        end
  endfunction

  // Grant credits now
  function automatic void grant(int p, int index, int unsigned count);
    while (count != 0) begin
      int unsigned step;
      step = (count > 15) ? 15 : count;
      lphy_model_pkg::grant_queue[index2(p)].push_back('{class_index: 4'(index), count: 4'(step)});
      count -= step;
    end
  endfunction

  always @(posedge clk) begin
    for (int p = 0; p < port_count; p++) begin

      // Forget credits owed on a lost link
      if (link_seen[p] && !lphy_model_pkg::link_state[p]) begin
        for (int index = 0; index < class_slots; index++)
          owed[p][index] = 0;
        lphy_model_pkg::grant_queue[index2(p)].delete();
      end
      link_seen[p] = lphy_model_pkg::link_state[p];

      // Count credits used by delivered headers
      while (deliveries[index2(p)].size() != 0) begin
        delivery_t delivery;
        delivery = deliveries[index2(p)].pop_front();
        if (!delivery.dropped && returning[p][delivery.class_index])
          owed[p][delivery.class_index]++;
      end

      // Give them back
      if (core_edge % return_period == 0)
        for (int index = 0; index < class_slots; index++)
          if (owed[p][index] != 0 && lphy_model_pkg::link_state[p]) begin
            grant(p, index, owed[p][index]);
            owed[p][index] = 0;
          end
    end
  end

endmodule
