Credit-return ECO: directed case due_class_first

--- a/model/cases.py
+++ b/model/cases.py
@@ -14,7 +14,7 @@
 # Expected files, by the LOOKAHEAD they hold
 TARGETS = {arb_model.LOOKAHEAD: ".flits", 2: ".la2.flits"}
 
-TIMED_COMMANDS = ("wait", "grant", "linkdown", "linkup")
+TIMED_COMMANDS = ("wait", "grant", "credit", "linkdown", "linkup")
 
 
 class CaseError(Exception):
@@ -46,7 +46,7 @@
             continue
         command, arguments = words[0], words[1:]
         expected = {"port": 1, "weight": 1, "credits": 2, "msg": 4, "timed": 0,
-                    "wait": 1, "grant": 2, "linkdown": 0, "linkup": 0}
+                    "wait": 1, "grant": 2, "credit": 2, "linkdown": 0, "linkup": 0}
         if command not in expected:
             raise CaseError(f"{where}: unknown command '{command}'")
         if len(arguments) != expected[command]:
@@ -86,6 +86,10 @@
             index = class_argument(arguments[0], where)
             count = integer(arguments[1], 1, 15, "grant", where)
             settings(port)["steps"].append(arb_model.Step("grant", (index, count), line_number))
+        elif command == "credit":
+            index = class_argument(arguments[0], where)
+            count = integer(arguments[1], 1, 15, "receive credit", where)
+            settings(port)["steps"].append(arb_model.Step("credit", (index, count), line_number))
         else:
             settings(port)["steps"].append(arb_model.Step(command, (), line_number))
 
--- a/model/README.rst
+++ b/model/README.rst
@@ -69,12 +69,15 @@
 ``wait N``                   N cycles (1 to 1000) with no beat
 ``grant C N``                the partition samples a grant of N credits (1 to
                              15) of class index C at the current edge
+``credit C N``               N receive credits (1 to 15) of class index C add
+                             to their accumulator at the current edge
 ``linkdown``                 the partition samples ``lp_link_up`` low at the
                              current edge
 ``linkup``                   the link comes back
 ============================ ================================================
 
-``wait``, ``grant``, ``linkdown`` and ``linkup`` are timed commands. Each
+``wait``, ``grant``, ``credit``, ``linkdown`` and ``linkup`` are timed
+commands. Each
 message's images follow the project's test-data convention, which
 ``test_image()`` in ``arb_model.py`` implements. The message number counts
 every message of the port in send order over all channels. A case that
@@ -132,7 +135,11 @@
    on by 64 to the edge at which the partition samples ``lp_link_up`` high
    again, and the bench counts from the real edge. The next beat or grant
    comes at least 4 edges later.
-7. ``tx_ready`` stays high and no receive credits arrive.
+7. A ``credit`` adds to its accumulator at the current edge, so the
+   partition samples it on ``xb_rxcrd_*`` one edge earlier. There is at most
+   one receive credit an edge, and none arrives outside the ``credit`` lines.
+   ``cfg_crd_timeout`` is 32 and ``cfg_crd_threshold`` 64.
+8. ``tx_ready`` stays high.
 
 The real link-up comes some 85 edges after the link-down. The model refuses a
 case whose window still moves 8 or more edges after a link-down, so that the
@@ -169,6 +176,9 @@
 ``removal``   the entry that a rotation removes, with its class and message
 ``header``    the slot decision that places a header, with flit and slot
 ``grant``     a link-partner grant at the edge that samples it
+``receive``   receive credits added to their class's accumulator
+``return``    the credit-return field taken at the decision of beat 7, with
+              its class and count
 ``link_down`` the partition samples ``lp_link_up`` low
 ``link_up``   the partition samples ``lp_link_up`` high
 ============= ==============================================================
@@ -217,6 +227,10 @@
 rotation_port2                 timed, port 2: a rotation whose incoming
                                class comes first from the read pointer, and
                                one that leaves the removed class's list empty
+due_class_first                timed: class 10 reaches the threshold while
+                               eight classes hold one credit each, none due,
+                               and goes out in the first field (credit-return
+                               ECO)
 ============================== ==============================================
 
 At ``LOOKAHEAD`` 5 the timed cases make no rotation, and their flits test the
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -185,6 +185,41 @@
             assert model.queues[channel].read_pointer == moved, f"edge {edge} read pointer"
 
 
+# Rule 9, restated from the state after the previous edge: while any class is
+# due the field's class is chosen round robin over the due classes, otherwise
+# over the classes that hold any
+class CreditRules:
+    def __init__(self):
+        self.fields = 0
+        self.due_first = 0
+        self.turns = 0
+
+    def before(self, model):
+        self.taking = model.flit is not None and model.beat == arb_model.BEATS - 1
+        self.counts = list(model.rx_credits)
+        self.pointer = model.rx_pointer
+        self.holders = [index for index in arb_model.CLASS_INDICES if model.rx_credits[index]]
+        self.due = [index for index in self.holders
+                    if model.rx_age[index] >= model.crd_timeout or model.rx_credits[index] >= model.crd_threshold]
+        self.flit = model.flit
+
+    def first_from_pointer(self, request):
+        later = [index for index in request if index >= self.pointer]
+        return (later or request or [arb_model.NO_CLASS])[0]
+
+    def after(self, model):
+        if not self.taking:
+            return
+        index = self.first_from_pointer(self.due or self.holders)
+        count = self.counts[index] if index != arb_model.NO_CLASS else 0
+        assert self.flit.credit_field == index | (count << 4), f"edge {model.edge} credit field"
+        self.fields += 1
+        if self.due and index != self.first_from_pointer(self.holders):
+            self.due_first += 1
+        if self.holders and not self.due:
+            self.turns += 1
+
+
 # Random traffic
 class RandomRun:
     def __init__(self, seed, cycles, lookahead=arb_model.LOOKAHEAD, grant_rate=0.15):
@@ -196,6 +231,7 @@
             crd_timeout=rng.choice([4, 16, 32]), crd_threshold=rng.choice([8, 64]))
         self.grant_rate = grant_rate
         self.rule_check = RotationRules() if lookahead == 2 else None
+        self.credit_check = CreditRules()
         self.crossbar = arb_model.CrossbarCredits()
         self.classes = rng.sample(arb_model.CLASS_INDICES, rng.randint(2, 9))
         self.load = rng.choice([0.3, 0.6, 1.0])
@@ -252,7 +288,9 @@
     def step(self, **inputs):
         if self.rule_check is not None:
             self.rule_check.before(self.model)
+        self.credit_check.before(self.model)
         self.model.clock(**inputs)
+        self.credit_check.after(self.model)
         if self.rule_check is not None:
             self.rule_check.after(self.model)
 
@@ -404,6 +442,21 @@
     assert len(model.messages) > 100
 
 
+# Both arms of rule 9 are met in random traffic, and a due class often goes
+# ahead of a holding class that the pointer reaches first
+def test_credit_field_rule_in_random_traffic():
+    fields = due_first = turns = 0
+    for seed in range(8):
+        run = RandomRun(300 + seed, cycles=2000)
+        run.run()
+        fields += run.credit_check.fields
+        due_first += run.credit_check.due_first
+        turns += run.credit_check.turns
+    print(f"{fields} credit fields, {due_first} with a due class ahead of the pointer's holder, "
+          f"{turns} with none due")
+    assert due_first >= 10 and turns > 100
+
+
 # A rotation at r never removes the entry read at r-1, because that read moved
 # the read pointer past its class, so the other entry comes first
 def test_rotation_never_removes_newest_read():
@@ -472,7 +525,7 @@
 
 @pytest.mark.parametrize("line", [
     "msg 0 0 6 1", "msg 3 0 1 1", "credits 3 4", "weight 16", "port 4", "send 0 0 1 1", "msg 0 0 1",
-    "wait 3", "grant 0 1", "linkdown",
+    "wait 3", "grant 0 1", "credit 0 1", "linkdown",
 ])
 def test_case_parser_rejects(tmp_path, line):
     (tmp_path / "bad.case").write_text(f"credits 0 4\n{line}\n")
@@ -486,6 +539,10 @@
     "timed\ngrant 3 1",
     "timed\ngrant 0 16",
     "timed\ngrant 0 1\ngrant 1 1",
+    "timed\ncredit 3 1",
+    "timed\ncredit 0 16",
+    "timed\ncredit 0 0",
+    "timed\ncredit 0 1\ncredit 1 1",
     "timed\nlinkup",
     "timed\nlinkdown",
     "timed\nlinkdown\nmsg 0 0 1 1\nlinkup",
@@ -542,9 +599,13 @@
 
 
 def check_partial(model):
+    returns = [event.index | (event.count << 4) for event in model.events if event.kind == "return"]
+    fields = [int.from_bytes(flit.data[240:242], "little") for flit in model.flits]
+    assert [field for field in fields if field != arb_model.NO_CLASS] == returns
+    if not any(event.kind == "receive" for event in model.events):
+        assert not returns
     for flit in model.flits:
         assert flit.data is not None
-        assert int.from_bytes(flit.data[240:242], "little") == arb_model.NO_CLASS
         for slot, entry in enumerate(flit.slots):
             if slot == 0 and entry is not None:
                 assert entry[0].short and entry[1] == 0
@@ -864,3 +925,28 @@
           f"{len(gaps_2)} at 2 with {waiting_2} left")
     assert gaps_5 == []
     assert len(gaps_2) > 50 and set(gaps_2) == {9} and waiting_2 > 20
+
+
+# The class that reaches the threshold goes out in the flit that its due
+# return starts, ahead of eight holding classes from the pointer at class 0
+def test_due_class_first():
+    model = case_models("due_class_first")[0]
+    receives = case_events(model, "receive")
+    returns = case_events(model, "return")
+    reached = max(edge(model, event) for event in receives if event.index == 10)
+    held = {event.index for event in receives if event.index != 10}
+    print(f"class 10 at the threshold at case edge {reached}, returns",
+          [(edge(model, event), event.index, event.count) for event in returns])
+    assert sorted(held) == [0, 1, 2, 4, 5, 6, 8, 9]
+    assert sum(event.count for event in receives if event.index == 10) == model.crd_threshold
+    assert max(edge(model, event) for event in receives if event.index != 10) - reached < model.crd_timeout
+    first = model.flits[0]
+    assert first.start - model.origin == reached + 1 and not any(first.slots)
+    assert (returns[0].index, returns[0].count) == (10, 64)
+    assert edge(model, returns[0]) == first.start - model.origin + arb_model.BEATS - 1
+    assert [event.index for event in returns[1:]] == [0, 1, 2, 4, 5, 6, 8, 9]
+
+    # The others go once their timeout makes them due
+    for event in returns[1:]:
+        given = [receive for receive in receives if receive.index == event.index][0]
+        assert edge(model, event) - edge(model, given) > model.crd_timeout
--- /dev/null
+++ b/tests/cases/due_class_first.case
@@ -0,0 +1,32 @@
+# Eight classes each hold one receive credit, none of them due, with the
+# pointer at class 0. Class 10 then reaches the threshold of 64 at case edge
+# 12, and the flit that starts because its return is due carries class 10.
+# The released rule returns class 0 in that flit and class 10 in the ninth.
+timed
+credit 0 1
+wait 1
+credit 1 1
+wait 1
+credit 2 1
+wait 1
+credit 4 1
+wait 1
+credit 5 1
+wait 1
+credit 6 1
+wait 1
+credit 8 1
+wait 1
+credit 9 1
+wait 1
+
+# Class 10 in lots of up to 15
+credit 10 15
+wait 1
+credit 10 15
+wait 1
+credit 10 15
+wait 1
+credit 10 15
+wait 1
+credit 10 4
--- /dev/null
+++ b/tests/cases/due_class_first.flits
@@ -0,0 +1,19 @@
+# Generated by model/cases.py from due_class_first.case. Do not edit.
+flit 0 0 0200000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000a04febcc9a0178d3000
+flit 0 1 0200000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000001000b99aa7e969843200
+flit 0 2 0200000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000001100930d39a0538fbdb0
+flit 0 3 02000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000012002cd168cdf4017558
+flit 0 4 02000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000014003a2435af5236698d
+flit 0 5 020000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000150010b3abe6683de63d
+flit 0 6 0200000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000001600af6ffa8bcfb32ed5
+flit 0 7 0200000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000001800b1de1b9e812de7e7
+flit 0 8 02000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000019009b4985d7bb266857
+start 0 0 13
+start 0 1 33
+start 0 2 41
+start 0 3 49
+start 0 4 57
+start 0 5 65
+start 0 6 73
+start 0 7 81
+start 0 8 89
--- /dev/null
+++ b/tests/cases/due_class_first.la2.flits
@@ -0,0 +1,19 @@
+# Generated by model/cases.py from due_class_first.case at LOOKAHEAD 2. Do not edit.
+flit 0 0 0200000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000a04febcc9a0178d3000
+flit 0 1 0200000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000001000b99aa7e969843200
+flit 0 2 0200000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000001100930d39a0538fbdb0
+flit 0 3 02000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000012002cd168cdf4017558
+flit 0 4 02000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000014003a2435af5236698d
+flit 0 5 020000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000150010b3abe6683de63d
+flit 0 6 0200000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000001600af6ffa8bcfb32ed5
+flit 0 7 0200000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000001800b1de1b9e812de7e7
+flit 0 8 02000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000019009b4985d7bb266857
+start 0 0 13
+start 0 1 33
+start 0 2 41
+start 0 3 49
+start 0 4 57
+start 0 5 65
+start 0 6 73
+start 0 7 81
+start 0 8 89
