Read-only write ECO: refuse a write to ID or STATUS in the address phase

--- a/rtl/tile/ahb_slave.sv
+++ b/rtl/tile/ahb_slave.sv
@@ -51,7 +51,7 @@
   assign global_reg = (ahb_haddr[11:4] == 8'h00) & (ahb_haddr[3:2] != 2'd3);
   assign port_reg = (ahb_haddr[11:8] == 4'h1) & (ahb_haddr[5:2] <= 4'd4);
   assign listed = (ahb_haddr[1:0] == 2'b00) & (global_reg | port_reg);
-  assign refused = !listed | (ahb_hsize != 3'b010) | core_in_reset;
+  assign refused = !listed | (ahb_hsize != 3'b010) | core_in_reset | (ahb_hwrite & (ahb_haddr[11:3] == 0));
 
   // Next state
   always_comb begin
