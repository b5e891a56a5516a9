Credit-return ECO: the reference model picks among the due classes

--- a/model/arb_model.py
+++ b/model/arb_model.py
@@ -519,12 +519,12 @@
                 return True
         return False
 
+    def class_due(self, index):
+        count = self.rx_credits[index]
+        return bool(count) and (self.rx_age[index] >= self.crd_timeout or count >= self.crd_threshold)
+
     def return_due(self):
-        for index in CLASS_INDICES:
-            count = self.rx_credits[index]
-            if count and (self.rx_age[index] >= self.crd_timeout or count >= self.crd_threshold):
-                return True
-        return False
+        return any(self.class_due(index) for index in CLASS_INDICES)
 
     def choose_kind(self, edge):
         io_wanted = self.wants(KIND_IO, edge)
@@ -643,14 +643,18 @@
             if self.rx_credits[index] == 0:
                 self.rx_age[index] = 0
             self.rx_credits[index] += count
+            self.record(edge, "receive", channel=index >> 2, cls=index & 3, count=count)
             if self.rx_credits[index] > RX_CREDIT_MAX:
                 raise ModelError(f"receive credits of class {index} above {RX_CREDIT_MAX}")
 
+    # While a return is due, only the due classes take part in the round robin
     def take_credit_field(self):
+        due = self.return_due()
         for step in range(16):
             index = (self.rx_pointer + step) % 16
             count = self.rx_credits[index]
-            if count:
+            if count and (not due or self.class_due(index)):
+                self.record(self.edge, "return", channel=index >> 2, cls=index & 3, count=count)
                 self.rx_credits[index] = 0
                 self.rx_age[index] = 0
                 self.rx_pointer = (index + 1) % 16
@@ -733,6 +737,7 @@
     links: list
     starts: dict
     end: int
+    receives: dict = field(default_factory=dict)
 
 
 # Edges of a timed case, counted from the case's edge 0
@@ -740,6 +745,7 @@
     cursor = 0
     beats = {}
     grants = {}
+    receives = {}
     links = []
     starts = {}
     number = 0
@@ -765,6 +771,10 @@
             if cursor in grants:
                 raise ModelError(f"{where}: second grant at edge {cursor}")
             grants[cursor] = step.values
+        elif step.kind == "credit":
+            if cursor in receives:
+                raise ModelError(f"{where}: second receive credit at edge {cursor}")
+            receives[cursor] = step.values
         elif step.kind == "linkdown":
             late = [edge for edge in grants if cursor - GRANT_BEFORE_DOWN < edge <= cursor]
             if late:
@@ -783,7 +793,7 @@
             raise ModelError(f"{where}: unknown step '{step.kind}'")
     if not link:
         raise ModelError("the case ends with the link down")
-    return Schedule(beats, grants, links, starts, cursor)
+    return Schedule(beats, grants, links, starts, cursor, receives)
 
 
 # Timed procedure of a case
@@ -822,7 +832,7 @@
             except ModelError as error:
                 raise ModelError(f"{where}: {error} at case edge {offset}")
         model.clock(beat=schedule.beats.get(offset), lp_grant=schedule.grants.get(offset),
-                    link_up=link)
+                    rx_credit=schedule.receives.get(offset), link_up=link)
 
     # The link-up edge cannot be timed from the case, so the window must be
     # still by then
