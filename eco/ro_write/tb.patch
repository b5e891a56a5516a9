Read-only write ECO: register test of refused writes to ID and STATUS, with cycles that the slave must not take

--- a/tb/ahb_master.sv
+++ b/tb/ahb_master.sv
@@ -11,7 +11,8 @@
   output logic [31:0] hwdata,
   input  logic        hreadyout,
   input  logic        hresp,
-  input  logic [31:0] hrdata
+  input  logic [31:0] hrdata,
+  output logic        other_wait
 );
 
   timeunit 1ns;
@@ -26,11 +27,16 @@
   localparam logic [1:0] NONSEQ = 2'b10;
   localparam int HANG_LIMIT = 400;
 
+  // Edges after a cycle that is not a transfer at which the slave must stay ready with OKAY
+  localparam int WATCH_EDGES = 2;
+
   typedef struct {
     bit          write;
     logic [11:0] address;
     logic [2:0]  size;
     logic [31:0] wdata;
+    logic [1:0]  trans;
+    bit          held;
   } transfer_t;
 
   transfer_t   requests [$];
@@ -42,6 +48,9 @@
   transfer_t   data_phase;
   int          waits = 0;
   bit          error_first = 1'b0;
+  bit          cycle_valid = 1'b0;
+  transfer_t   cycle_phase;
+  int          watch_left = 0;
   longint unsigned completed = 0;
   longint unsigned issued = 0;
 
@@ -52,6 +61,7 @@
     hwrite = 1'b0;
     hsize = 3'b010;
     hwdata = '0;
+    other_wait = 1'b0;
   end
 
   always @(posedge clk or negedge rst_n) begin
@@ -69,12 +79,19 @@
         end
         hit("ahb.abandoned_by_fab_reset");
       end
+      if (cycle_valid || watch_left != 0) begin
+        results.push_back('{rdata: '0, error: 1'b0, abandoned: 1'b1, wait_states: 0});
+        completed++;
+      end
       address_valid = 1'b0;
       data_valid = 1'b0;
       error_first = 1'b0;
       waits = 0;
+      cycle_valid = 1'b0;
+      watch_left = 0;
       hsel <= 1'b0;
       htrans <= IDLE;
+      other_wait <= 1'b0;
     end else begin
 
       // End the data phase
@@ -100,6 +117,25 @@
         fail("AHB ERROR response with no transfer");
       end
 
+      // Watch the slave after a cycle that is not a transfer
+      if (watch_left != 0) begin
+        if (!hreadyout || hresp)
+          fail($sformatf("AHB %s at %h answered with hreadyout %b and hresp %b at edge %0d after it",
+                         cycle_name(cycle_phase), cycle_phase.address, hreadyout, hresp, WATCH_EDGES + 1 - watch_left));
+        watch_left--;
+        if (watch_left == 0) begin
+          results.push_back('{rdata: hrdata, error: 1'b0, abandoned: 1'b0, wait_states: 0});
+          completed++;
+        end
+      end
+
+      // End the cycle, which has no data phase to wait for
+      if (cycle_valid) begin
+        cycle_valid = 1'b0;
+        watch_left = WATCH_EDGES;
+        hwdata <= cycle_phase.wdata;
+      end
+
       // Present the next address
       if (address_valid && hreadyout) begin
         data_phase = address_phase;
@@ -108,11 +144,27 @@
         waits = 0;
         hwdata <= data_phase.write ? data_phase.wdata : 32'($urandom);
       end
-      if (!address_valid && requests.size() != 0) begin
-        address_phase = requests.pop_front();
-        address_valid = 1'b1;
+
+      // Take the next request; a cycle that is not a transfer waits for a quiet bus
+      if (!address_valid && watch_left == 0 && requests.size() != 0) begin
+        if (requests[0].trans == NONSEQ && !requests[0].held) begin
+          address_phase = requests.pop_front();
+          address_valid = 1'b1;
+        end else if (!data_valid) begin
+          cycle_phase = requests.pop_front();
+          cycle_valid = 1'b1;
+        end
       end
-      if (address_valid) begin
+
+      // Drive the bus
+      other_wait <= cycle_valid && cycle_phase.held;
+      if (cycle_valid) begin
+        hsel <= 1'b1;
+        haddr <= cycle_phase.address;
+        htrans <= cycle_phase.trans;
+        hwrite <= cycle_phase.write;
+        hsize <= 3'b010;
+      end else if (address_valid) begin
         hsel <= 1'b1;
         haddr <= address_phase.address;
         htrans <= NONSEQ;
@@ -130,7 +182,15 @@
 
   // Queue one transfer
   function automatic void post(bit write, logic [11:0] address, logic [31:0] wdata, logic [2:0] size = 3'b010);
-    requests.push_back('{write: write, address: address, size: size, wdata: wdata});
+    requests.push_back('{write: write, address: address, size: size, wdata: wdata, trans: NONSEQ, held: 1'b0});
+    issued++;
+  endfunction
+
+  // Queue one cycle that the slave must not take: IDLE or BUSY, or NONSEQ while another slave holds hready
+  // low. The NONSEQ is withdrawn after that one cycle, as a master may do after the other slave's ERROR.
+  function automatic void post_cycle(logic [1:0] trans, bit held, bit write, logic [11:0] address,
+                                     logic [31:0] wdata);
+    requests.push_back('{write: write, address: address, size: 3'b010, wdata: wdata, trans: trans, held: held});
     issued++;
   endfunction
 
@@ -154,6 +214,18 @@
     result = results.pop_front();
   endtask
 
+  function automatic string cycle_name(transfer_t cycle);
+    return $sformatf("%s %s%s", choose(cycle.trans == IDLE, "IDLE", choose(cycle.trans == NONSEQ, "NONSEQ", "BUSY")),
+                     choose(cycle.write, "write", "read"), choose(cycle.held, " with hready low", ""));
+  endfunction
+
+  // Present one cycle that is not a transfer, and wait until the slave has been watched after it
+  task automatic present(logic [1:0] trans, bit held, bit write, logic [11:0] address, logic [31:0] wdata);
+    results.delete();
+    post_cycle(trans, held, write, address, wdata);
+    drain();
+  endtask
+
   task automatic write(logic [11:0] address, logic [31:0] wdata);
     ahb_result_t result;
     access(1'b1, address, wdata, 3'b010, result);
--- a/tb/arb_tile_tb.sv
+++ b/tb/arb_tile_tb.sv
@@ -19,6 +19,12 @@
   localparam logic [11:0] OFFSET_STALL = 12'h010;
   localparam logic [31:0] ID_VALUE = 32'h4241_5242;
   localparam logic [31:0] CTRL_RESET = 32'h0040_2021;
+  localparam logic [11:0] REG_UNLISTED = 12'h00C;
+
+  // AHB transfer types
+  localparam logic [1:0] HTRANS_IDLE = 2'b00;
+  localparam logic [1:0] HTRANS_BUSY = 2'b01;
+  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
 
   localparam real RESET_NS = 40.0;
 
@@ -58,6 +64,11 @@
   logic          ahb_hreadyout;
   logic          ahb_hresp;
   logic [31:0]   ahb_hrdata;
+  logic          ahb_hready;
+  logic          ahb_other_wait;
+
+  // Another slave's wait state holds the bus's hready low
+  assign ahb_hready = ahb_hreadyout & !ahb_other_wait;
 
   logic [1023:0] lane_data;
   logic [9:0]    scan_out;
@@ -110,9 +121,10 @@
     .hwrite    (ahb_hwrite),
     .hsize     (ahb_hsize),
     .hwdata    (ahb_hwdata),
-    .hreadyout (ahb_hreadyout),
+    .hreadyout (ahb_hready),
     .hresp     (ahb_hresp),
-    .hrdata    (ahb_hrdata)
+    .hrdata    (ahb_hrdata),
+    .other_wait (ahb_other_wait)
   );
 
   flit_scoreboard u_scoreboard (
@@ -193,7 +205,7 @@
     .ahb_hwrite       (ahb_hwrite),
     .ahb_hsize        (ahb_hsize),
     .ahb_hwdata       (ahb_hwdata),
-    .ahb_hready       (ahb_hreadyout),
+    .ahb_hready       (ahb_hready),
     .ahb_hreadyout    (ahb_hreadyout),
     .ahb_hresp        (ahb_hresp),
     .ahb_hrdata       (ahb_hrdata),
@@ -1197,6 +1209,42 @@
     hit($sformatf("ahb.error.%s", what));
   endtask
 
+  // Write a read-only register, which must be refused in the address phase as an unlisted address is
+  task automatic expect_read_only_write(logic [11:0] address, logic [31:0] wdata, string name);
+    ahb_result_t refused, result;
+    u_ahb.access(1'b1, REG_UNLISTED, wdata, 3'b010, refused);
+    if (!refused.error)
+      fail($sformatf("write to the unlisted %h ended without ERROR", REG_UNLISTED));
+    u_ahb.access(1'b1, address, wdata, 3'b010, result);
+    if (!result.error)
+      fail($sformatf("write to %s ended with OKAY, expected the ERROR of a refused access", name));
+    if (result.wait_states != refused.wait_states)
+      fail($sformatf("write to %s ended with ERROR after %0d wait states, a refused access takes %0d",
+                     name, result.wait_states, refused.wait_states));
+    hit("ahb.error.read_only");
+  endtask
+
+  // Present a write that the slave must not take; the master checks that hreadyout stays high and hresp low
+  task automatic expect_not_taken(logic [1:0] trans, bit held, logic [11:0] address, logic [31:0] wdata, string what);
+    u_ahb.present(trans, held, 1'b1, address, wdata);
+    hit($sformatf("ahb.not_taken.%s", what));
+  endtask
+
+  // Run a transfer in the second cycle of a refused access's ERROR response
+  task automatic after_error(bit write, logic [11:0] address, logic [31:0] wdata, output ahb_result_t refused,
+                             output ahb_result_t result);
+    u_ahb.results.delete();
+    u_ahb.post(1'b1, REG_UNLISTED, 32'hDEAD_BEEF);
+    u_ahb.post(write, address, wdata);
+    u_ahb.drain();
+    if (u_ahb.results.size() != 2)
+      fail($sformatf("a transfer behind an ERROR gave %0d responses", u_ahb.results.size()));
+    refused = u_ahb.results[0];
+    result = u_ahb.results[1];
+    if (!refused.error)
+      fail($sformatf("write to the unlisted %h ended without ERROR", REG_UNLISTED));
+  endtask
+
   // Read the four counters of a port
   task automatic read_counters(int p, output logic [31:0] values [4]);
     u_ahb.read(port_register(p, OFFSET_FLITS), values[0]);
@@ -1228,6 +1276,14 @@
     u_coverage.expect_bin("ahb.error.core_reset");
     u_coverage.expect_bin("ahb.back_to_back");
     u_coverage.expect_bin("register.clear_against_increment");
+    u_coverage.expect_bin("ahb.error.read_only");
+    u_coverage.expect_bin("ahb.not_taken.idle");
+    u_coverage.expect_bin("ahb.not_taken.busy");
+    u_coverage.expect_bin("ahb.not_taken.hready_low");
+    u_coverage.expect_bin("ahb.after_error.read_only");
+    u_coverage.expect_bin("ahb.after_error.write");
+    u_coverage.expect_bin("ahb.after_error.read");
+    u_coverage.expect_bin("ahb.error.read_only_core_reset");
     power_on();
 
     // Check reset values
@@ -1249,10 +1305,15 @@
       u_ahb.write(REG_SCRATCH, patterns[k]);
       u_ahb.expect_read(REG_SCRATCH, patterns[k], "SCRATCH");
     end
-    u_ahb.write(REG_ID, 32'h0);
+    if ($test$plusargs("status_first")) begin
+      expect_read_only_write(REG_STATUS, 32'h0, "STATUS");
+      u_ahb.expect_read(REG_STATUS, 32'h0000_000F, "STATUS after a write");
+    end
+    expect_read_only_write(REG_ID, 32'h0, "ID");
     u_ahb.expect_read(REG_ID, ID_VALUE, "ID after a write");
-    u_ahb.write(REG_STATUS, 32'h0);
+    expect_read_only_write(REG_STATUS, 32'h0, "STATUS");
     u_ahb.expect_read(REG_STATUS, 32'h0000_000F, "STATUS after a write");
+    u_ahb.expect_read(REG_SCRATCH, patterns[5], "SCRATCH after writes to ID and STATUS");
     for (int p = 0; p < port_count; p++) begin
       logic [31:0] written;
       written = ctrl_value(1'b1, 5 + p, 17 + p, 90 + p);
@@ -1413,6 +1474,45 @@
       hit("ahb.back_to_back");
     end
 
+    // Present writes that are not transfers, or that another slave's wait state keeps from the slave
+    $display("bench: IDLE and BUSY writes, and NONSEQ writes with hready low");
+    u_ahb.write(REG_SCRATCH, 32'h5C0F_F1CE);
+    begin
+      logic [11:0] targets [3] = '{REG_ID, REG_STATUS, REG_SCRATCH};
+      foreach (targets[k]) begin
+        expect_not_taken(HTRANS_IDLE, 1'b0, targets[k], 32'h0, "idle");
+        expect_not_taken(HTRANS_BUSY, 1'b0, targets[k], 32'h0, "busy");
+        expect_not_taken(HTRANS_NONSEQ, 1'b1, targets[k], 32'h0, "hready_low");
+      end
+    end
+    u_ahb.expect_read(REG_ID, ID_VALUE, "ID after writes not taken");
+    u_ahb.expect_read(REG_STATUS, 32'h0000_000F, "STATUS after writes not taken");
+    u_ahb.expect_read(REG_SCRATCH, 32'h5C0F_F1CE, "SCRATCH after writes not taken");
+
+    // Run transfers in the second cycle of a refused access's ERROR response
+    $display("bench: transfers behind an ERROR");
+    begin
+      ahb_result_t refused, result;
+      after_error(1'b1, REG_ID, 32'h0, refused, result);
+      if (!result.error)
+        fail("write to ID behind an ERROR ended with OKAY, expected the ERROR of a refused access");
+      if (result.wait_states != refused.wait_states)
+        fail($sformatf("write to ID behind an ERROR ended after %0d wait states, a refused access takes %0d",
+                       result.wait_states, refused.wait_states));
+      u_ahb.expect_read(REG_ID, ID_VALUE, "ID after a write behind an ERROR");
+      hit("ahb.after_error.read_only");
+      after_error(1'b1, REG_SCRATCH, 32'h0FF1_CE00, refused, result);
+      if (result.error)
+        fail("write to SCRATCH behind an ERROR ended with ERROR");
+      u_ahb.expect_read(REG_SCRATCH, 32'h0FF1_CE00, "SCRATCH written behind an ERROR");
+      hit("ahb.after_error.write");
+      after_error(1'b0, REG_ID, 32'h0, refused, result);
+      if (result.error || result.rdata !== ID_VALUE)
+        fail($sformatf("read of ID behind an ERROR ended with %s and %h, expected OKAY and %h",
+                       choose(result.error, "ERROR", "OKAY"), result.rdata, ID_VALUE));
+      hit("ahb.after_error.read");
+    end
+
     // Access registers during core reset
     $display("bench: accesses during core reset");
     u_clocks.random_phase(0);
@@ -1422,6 +1522,8 @@
     expect_error(1'b0, REG_ID, 3'b010, "core_reset");
     expect_error(1'b1, REG_SCRATCH, 3'b010, "core_reset");
     expect_error(1'b0, port_register(3, OFFSET_CTRL), 3'b010, "core_reset");
+    expect_read_only_write(REG_ID, 32'h0, "ID during core reset");
+    hit("ahb.error.read_only_core_reset");
     #(RESET_NS);
     u_clocks.release_core();
     wait_links();
