Credit-return ECO: register the per-class due terms and pick among them

--- a/rtl/port/crd_return.sv
+++ b/rtl/port/crd_return.sv
@@ -25,6 +25,8 @@
   logic [8:0]       holds;
   logic [8:0]       holds_next;
   logic [8:0]       ready_next;
+  logic [8:0]       due_class;
+  logic [8:0]       request;
   logic [8:0]       pointer;
   logic [8:0]       pick;
   logic [8:0][11:0] added;
@@ -58,11 +60,13 @@
     end
   end
 
-  // Choose the class of the next field
+  // Choose the class of the next field, among the due classes while a return is due
+  assign request = due ? due_class : holds;
+
   rr_pick #(
     .WIDTH (9)
   ) u_pick (
-    .request (holds),
+    .request (request),
     .start   (pointer),
     .grant   (pick)
   );
@@ -102,12 +106,14 @@
       count <= '0;
       age <= '0;
       due <= 1'b0;
+      due_class <= '0;
       pointer <= 9'd1;
     end
     else begin
       count <= count_next;
       age <= age_next;
       due <= |ready_next;
+      due_class <= ready_next;
       if (field_take && |pick) begin
         pointer <= {pick[7:0], pick[8]};
       end
