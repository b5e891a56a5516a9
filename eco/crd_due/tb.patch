Credit-return ECO: case folder plusarg, timed receive credits and field rule checks

--- a/tb/arb_tile_tb.sv
+++ b/tb/arb_tile_tb.sv
@@ -67,6 +67,7 @@
   int unsigned   seed = 1;
   real           period_ns = 0.941176;
   longint unsigned watchdog_ns = 50000;
+  string         case_dir = "tests/cases";
 
   clock_reset_gen u_clocks (
     .core_clk   (core_clk),
@@ -794,7 +795,7 @@
   // Directed cases
 
   string case_names [$] = '{"blocked_class", "cache_alone", "cell_refill", "continue_across_io", "credit_to_removed",
-                            "four_ports", "full_records_rotation", "half_rule", "io_alone", "linkdown_removal",
+                            "due_class_first", "four_ports", "full_records_rotation", "half_rule", "io_alone", "linkdown_removal",
                             "mem_alone", "one_class_headers", "removal_join", "removal_read_in_flight",
                             "rotation_port2", "rotation_third_flows", "slot0_short", "two_channel_headers", "two_classes_blocked",
                             "weight_0", "weight_1", "weight_2", "weight_4", "write_then_header",
@@ -809,7 +810,11 @@
   localparam int CAPTURE_DELAY = 5;
   localparam int START_LEAD = 8;
 
-  typedef enum int {STEP_MSG, STEP_WAIT, STEP_GRANT, STEP_LINKDOWN, STEP_LINKUP} step_kind_t;
+  // The port samples a receive credit one edge before the case edge that counts it, because it registers the
+  // crossbar's credit before adding it to its class
+  localparam int RECEIVE_LEAD = 1;
+
+  typedef enum int {STEP_MSG, STEP_WAIT, STEP_GRANT, STEP_CREDIT, STEP_LINKDOWN, STEP_LINKUP} step_kind_t;
 
   typedef struct {
     step_kind_t kind;
@@ -878,6 +883,9 @@
         STEP_GRANT:
           lphy_model_pkg::timed_grants[index2(p)].push_back('{edge_number: longint'(cursor) + base - GRANT_LEAD,
                                                               class_index: 4'(step.a), count: 4'(step.b)});
+        STEP_CREDIT:
+          receive_requests[index2(p)].push_back('{class_index: 4'(step.a), count: 4'(step.b),
+                                                  edge_number: longint'(cursor) + base - RECEIVE_LEAD});
         STEP_LINKDOWN: begin
           longint unsigned fall;
 
@@ -933,7 +941,7 @@
         credits[p][index] = 0;
     end
     timed = 1'b0;
-    path = {"tests/cases/", name, ".case"};
+    path = {case_dir, "/", name, ".case"};
     file = $fopen(path, "r");
     if (file == 0)
       fail($sformatf("cannot open %s", path));
@@ -957,7 +965,7 @@
         count = 1;
       else if (command == "port" || command == "weight" || command == "wait")
         count = $sscanf(text, "%s %d", command, a);
-      else if (command == "credits" || command == "grant")
+      else if (command == "credits" || command == "grant" || command == "credit")
         count = $sscanf(text, "%s %d %d", command, a, b);
       else if (command == "msg")
         count = $sscanf(text, "%s %d %d %d %d", command, a, b, c, d);
@@ -975,6 +983,8 @@
         case_steps[index2(port)].push_back('{kind: STEP_WAIT, a: a, b: 0, c: 0, d: 0});
       else if (command == "grant" && count == 3 && timed && valid_class(a) && b > 0 && b < 16)
         case_steps[index2(port)].push_back('{kind: STEP_GRANT, a: a, b: b, c: 0, d: 0});
+      else if (command == "credit" && count == 3 && timed && valid_class(a) && b > 0 && b < 16)
+        case_steps[index2(port)].push_back('{kind: STEP_CREDIT, a: a, b: b, c: 0, d: 0});
       else if (command == "linkdown" && timed)
         case_steps[index2(port)].push_back('{kind: STEP_LINKDOWN, a: 0, b: 0, c: 0, d: 0});
       else if (command == "linkup" && timed)
@@ -988,9 +998,9 @@
 
     // Read the expected flits of this LOOKAHEAD
     if (LOOKAHEAD == 5)
-      path = {"tests/cases/", name, ".flits"};
+      path = {case_dir, "/", name, ".flits"};
     else if (LOOKAHEAD == 2)
-      path = {"tests/cases/", name, ".la2.flits"};
+      path = {case_dir, "/", name, ".la2.flits"};
     else
       fail($sformatf("no expected flits at LOOKAHEAD %0d", LOOKAHEAD));
     file = $fopen(path, "r");
@@ -1752,6 +1762,198 @@
       set_ctrl(p, 1'b1);
   endtask
 
+  // Credit-return fields with messages flowing
+
+  // A credit sampled at edge s adds to its class at s+1, and the field taken by beat 7's decision at d is chosen
+  // from the state after d-1. The macro captures beat 7 at d+5, so a field captured at m counts the credits
+  // sampled up to m-7, and a class's age there is m-7 less the sample edge of its first credit.
+  localparam int FIELD_LEAD = 7;
+
+  function automatic int next_class(int index);
+    if (index >= 10)
+      return 0;
+    return (index % 4 == 2) ? index + 2 : index + 1;
+  endfunction
+
+  // First class of a request from the pointer, 15 for none
+  function automatic int round_robin(bit request [CLASS_SLOTS], int pointer);
+    for (int step = 0; step < 16; step++) begin
+      int index;
+      index = (pointer + step) % 16;
+      if (valid_class(index) && request[index4(index)])
+        return index;
+    end
+    return 15;
+  endfunction
+
+  function automatic longint first_credit(int p, int index, longint unsigned after);
+    for (int k = 0; k < u_scoreboard.receive_steps[index2(p)][index4(index)].size(); k++)
+      if (u_scoreboard.receive_steps[index2(p)][index4(index)][k].edge_number > after)
+        return longint'(u_scoreboard.receive_steps[index2(p)][index4(index)][k].edge_number);
+    return -1;
+  endfunction
+
+  // Predict every field captured after edge from, up to edge to, from the credits sampled since from, at which
+  // the port held none. While any class is due only the due classes take part in the round robin.
+  task automatic check_fields(int p, longint unsigned from, longint unsigned to, int timeout, int threshold,
+                              string what);
+    longint unsigned taken [CLASS_SLOTS], restart [CLASS_SLOTS];
+    int pointer, fields, due_first, turns;
+    pointer = -1;
+    fields = 0;
+    due_first = 0;
+    turns = 0;
+
+    // Take the pointer from the last field that returned a class
+    for (int k = 0; k < u_scoreboard.field_events[index2(p)].size(); k++)
+      if (u_scoreboard.field_events[index2(p)][k].edge_number <= from
+          && u_scoreboard.field_events[index2(p)][k].field[3:0] != 4'hf)
+        pointer = next_class(int'(u_scoreboard.field_events[index2(p)][k].field[3:0]));
+    if (pointer < 0)
+      fail($sformatf("%s: port %0d has no field before edge %0d to take the pointer from", what, p, from));
+    for (int index = 0; index < class_slots; index++) begin
+      taken[index] = u_scoreboard.added_by(p, index, from);
+      restart[index] = from;
+    end
+
+    for (int k = 0; k < u_scoreboard.field_events[index2(p)].size(); k++) begin
+      field_event_t event_record;
+      longint unsigned counted;
+      int count [CLASS_SLOTS];
+      bit holds [CLASS_SLOTS], due [CLASS_SLOTS];
+      bit any_due;
+      int pick, pick_holder;
+      logic [15:0] expected;
+      string state;
+      event_record = u_scoreboard.field_events[index2(p)][k];
+      if (event_record.edge_number <= from || event_record.edge_number > to)
+        continue;
+      counted = event_record.edge_number - FIELD_LEAD;
+      any_due = 1'b0;
+      state = "";
+      for (int index = 0; index < class_slots; index++) begin
+        count[index] = 0;
+        holds[index] = 1'b0;
+        due[index] = 1'b0;
+        if (!valid_class(index))
+          continue;
+        count[index] = int'(u_scoreboard.added_by(p, index, counted) - taken[index]);
+        holds[index] = count[index] != 0;
+        if (holds[index]) begin
+          longint age;
+          age = longint'(counted) - first_credit(p, index, restart[index]);
+          if (age > 255)
+            age = 255;
+          due[index] = age >= timeout || count[index] >= threshold;
+          any_due |= due[index];
+          state = {state, $sformatf(" %s:%0d%s", class_name(index), count[index], choose(due[index], "(due)", ""))};
+        end
+      end
+
+      // Compare, then restart the returned class
+      pick_holder = round_robin(holds, pointer);
+      pick = any_due ? round_robin(due, pointer) : pick_holder;
+      expected = (pick == 15) ? 16'h000f : {12'(count[pick]), 4'(pick)};
+      if (event_record.field !== expected)
+        fail($sformatf("%s: port %0d field at edge %0d is %h, %h expected (pointer at %s, held%s)", what, p,
+                       event_record.edge_number, event_record.field, expected, class_name(pointer),
+                       choose(state == "", " none", state)));
+      fields++;
+      if (pick != 15) begin
+        taken[pick] += longint'(count[pick]);
+        restart[pick] = counted;
+        pointer = next_class(pick);
+      end
+      if (any_due && pick != pick_holder) begin
+        due_first++;
+        hit("credits.rule.due_first");
+      end
+      if (!any_due && pick != 15) begin
+        turns++;
+        hit("credits.rule.turn");
+      end
+    end
+    if (fields == 0)
+      fail($sformatf("%s: port %0d took no field between edges %0d and %0d", what, p, from, to));
+    $display("bench: port %0d %s: %0d fields, %0d due classes ahead of the pointer's holder, %0d turns with none due",
+             p, what, fields, due_first, turns);
+  endtask
+
+  task automatic wait_receive_returned(string what);
+    int guard;
+    guard = 0;
+    while (u_scoreboard.receive_owed(0) + u_scoreboard.receive_owed(1) + u_scoreboard.receive_owed(2)
+           + u_scoreboard.receive_owed(3) != 0 || !(receive_requests[0].size() == 0 && receive_requests[1].size() == 0
+           && receive_requests[2].size() == 0 && receive_requests[3].size() == 0)) begin
+      cycles(1);
+      guard++;
+      if (guard > 2000)
+        fail($sformatf("%s: receive credits never returned", what));
+    end
+  endtask
+
+  // Give one class a credit at each edge, in order from a class, and then a class its threshold
+  function automatic void credit_burst(int p, int first, int classes, int count, int due_class, int threshold);
+    int index;
+    index = first;
+    for (int n = 0; n < classes; n++) begin
+      if (index != due_class)
+        receive_requests[index2(p)].push_back('{class_index: 4'(index), count: 4'(count), edge_number: 0});
+      index = next_class(index);
+    end
+    if (due_class >= 0)
+      receive_requests[index2(p)].push_back('{class_index: 4'(due_class), count: 4'(threshold), edge_number: 0});
+  endfunction
+
+  // Both arms of the field's rule, with messages flowing. A class that alone is due goes ahead of the holding
+  // classes, and with none due each holding class comes back in its round-robin turn.
+  task automatic credit_rule_flowing();
+    longint unsigned from, to;
+    u_coverage.expect_bin("credits.rule.due_first");
+    u_coverage.expect_bin("credits.rule.turn");
+    $display("bench: credit-return fields with messages flowing");
+    wait_receive_returned("fields with messages flowing");
+    for (int p = 0; p < port_count; p++)
+      set_ctrl(p, 1'b1, 2, 255, 12);
+    start_traffic();
+    for (int p = 0; p < port_count; p++)
+      receive_rate[p] = 0;
+    cycles(60);
+    from = core_edge;
+
+    // Holding classes below the threshold and timeout
+    for (int p = 0; p < port_count; p++)
+      credit_burst(p, 4 * (p % 3), 4, 1 + p, -1, 12);
+    cycles(80);
+
+    // One class at its threshold behind eight holding ones
+    for (int p = 0; p < port_count; p++)
+      credit_burst(p, 0, 9, 1, 4 * ((p + 1) % 3) + p % 3, 12);
+    cycles(100);
+    for (int p = 0; p < port_count; p++)
+      credit_burst(p, 4, 9, 2, 4 * (p % 3) + 2, 15);
+    wait_receive_returned("fields with messages flowing");
+    to = core_edge;
+    for (int p = 0; p < port_count; p++)
+      check_fields(p, from, to, 255, 12, "threshold");
+
+    // Classes that become due by age while others still hold credits
+    for (int p = 0; p < port_count; p++)
+      set_ctrl(p, 1'b1, 2, 20, 64);
+    cycles(40);
+    from = core_edge;
+    for (int p = 0; p < port_count; p++)
+      credit_burst(p, 4 * (p % 3), 9, 3, -1, 12);
+    wait_receive_returned("fields with messages flowing");
+    to = core_edge;
+    for (int p = 0; p < port_count; p++)
+      check_fields(p, from, to, 20, 64, "timeout");
+
+    quiet_traffic("fields with messages flowing");
+    for (int p = 0; p < port_count; p++)
+      set_ctrl(p, 1'b1);
+  endtask
+
   // Count delivered messages of one class
   function automatic int delivered_of(int p, int index, int unsigned from);
     int count;
@@ -1805,6 +2007,7 @@
     credit_return(255, 64, 70);
     credit_return_all(20);
     timeout_returns();
+    credit_rule_flowing();
 
     // Withhold one class until another has been delivered
     $display("bench: withheld class");
@@ -1961,6 +2164,7 @@
     if ($value$plusargs("seed=%d", seed))
       void'($urandom(seed));
     void'($value$plusargs("period_ns=%f", period_ns));
+    void'($value$plusargs("cases=%s", case_dir));
     if (flit_crc('0) !== flit_crc_serial('0) || flit_crc({64{32'h1234_5678}}) !== flit_crc_serial({64{32'h1234_5678}}))
       fail("CRC table differs from the bit-serial CRC");
     $display("bench: test %s, seed %0d, core_clk %0.6f ns", test_name, seed, period_ns);
--- a/tb/receive_credit_driver.sv
+++ b/tb/receive_credit_driver.sv
@@ -33,10 +33,13 @@
     bit give;
     give = 1'b0;
 
-    // Give directed credits, then random ones
+    // Give directed credits, each at its edge if it has one, then random ones
     if (!core_in_reset && core_edge > core_release_edge + SETTLE) begin
-      if (receive_requests[PORT].size() != 0) begin
+      if (receive_requests[PORT].size() != 0 && receive_requests[PORT][0].edge_number <= core_edge + 1) begin
         credit = receive_requests[PORT].pop_front();
+        if (credit.edge_number != 0 && credit.edge_number != core_edge + 1)
+          fail($sformatf("port %0d receive credit planned for edge %0d given at edge %0d", PORT,
+                         credit.edge_number, core_edge + 1));
         give = 1'b1;
       end else if (receive_rate[PORT] != 0 && $urandom_range(99) < receive_rate[PORT]) begin
         credit.class_index = 4'(random_class());
