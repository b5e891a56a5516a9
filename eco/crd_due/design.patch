Credit-return ECO: the bench reads the copy's cases

--- a/designs/arb_port.json
+++ b/designs/arb_port.json
@@ -63,7 +63,7 @@
       "+test=throttle",
       "+test=idle_latency",
       "+test=busy_latency",
-      "+test=cases",
+      "+test=cases +cases=tests/cases",
       "+test=registers",
       "+test=resets +verilator+rand+reset+2 +verilator+seed+11",
       "+test=credits",
--- a/design.json
+++ b/design.json
@@ -83,7 +83,7 @@
       "+test=throttle",
       "+test=idle_latency",
       "+test=busy_latency",
-      "+test=cases",
+      "+test=cases +cases=tests/cases",
       "+test=registers",
       "+test=resets +verilator+rand+reset+2 +verilator+seed+11",
       "+test=credits",
