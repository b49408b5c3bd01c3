--- a/model/westbury_model.py
+++ b/model/westbury_model.py
@@ -26,6 +26,24 @@
     state["groups"] = 0
 
 
+# counters
+
+COUNTERS = ("killed_pixels", "groups")
+
+
+def counter_add(state, counter, amount):
+    state[counter] = (state[counter] + amount) & COUNTER_MASK
+    return state[counter]
+
+
+def counter_write(state, counter, value, landing=0):
+    """Write a counter. landing is the count made in the clock of the write, which release 1.1 adds."""
+    if counter not in COUNTERS:
+        raise ValueError("%r is not a counter" % (counter,))
+    state[counter] = (value + landing) & COUNTER_MASK
+    return state[counter]
+
+
 def setup_write(state, slot, row, words):
     state["rows"][slot][row] = tuple(words)
     if row == 0:
@@ -110,8 +128,8 @@
             mask |= 1 << lane
             lanes[lane] = values
 
-    state["killed_pixels"] = (state["killed_pixels"] + killed) & COUNTER_MASK
-    state["groups"] = (state["groups"] + 1) & COUNTER_MASK
+    counter_add(state, "killed_pixels", killed)
+    counter_add(state, "groups", 1)
 
     output = []
     for k in range(count):
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -964,6 +964,49 @@
     return records
 
 
+# Counter writes in the clock of a count. The collide case is one group of
+# C = 1 with all eight pixels covered and five of them killed, which the
+# testbench sends again for each trial. collide.trials holds one trial a line
+# in 32 hex digits, followed by an all-zero line:
+#   127:120  register address, 08 (KILLED_PIXELS) or 0C (GROUPS)
+#   119:112  clock of the count minus the access edge of the write (-1, 0 or +1)
+#   111:96   0
+#   95:64    written value
+#   63:32    the count (the group's killed pixels, or 1)
+#   31:0     counter value after the trial
+
+def case_collide():
+    rng = random.Random(0x5EED010A)
+    rows, _ = perspective_triangle(rng, 1, (103.0, 101.0), 12.0)
+
+    # 1/w = xc + yc - 203.5 kills the pixels whose centres sum to 203 or less
+    rows[2] = (fp32.ONE, fp32.ONE, bits32(-203.5))
+    records = setup_records(5, rows)
+    records.append(quad_record(5, (100, 100, 0xF), (102, 100, 0xF)))
+    return records
+
+
+def collide_trials(summary):
+    if summary["killed"] != 5 or summary["groups"] != 1:
+        raise ValueError("collide: %d killed pixels in %d groups, 5 in 1 expected"
+                         % (summary["killed"], summary["groups"]))
+    plan = [(0x08, "killed_pixels", summary["killed"], (0xFFFFFFFE, 0)),
+            (0x0C, "groups", summary["groups"], (0xFFFFFFFF, 0))]
+    lines = []
+    for address, counter, amount, written_values in plan:
+        for written in written_values:
+            for offset in (-1, 0, 1):
+                state = westbury_model.new_state()
+                if offset < 0:
+                    westbury_model.counter_add(state, counter, amount)
+                westbury_model.counter_write(state, counter, written, amount if offset == 0 else 0)
+                if offset > 0:
+                    westbury_model.counter_add(state, counter, amount)
+                lines.append("%02x%02x0000%08x%08x%08x" % (address, offset & 0xFF, written, amount,
+                                                           state[counter]))
+    return lines + ["0" * 32]
+
+
 CASES = [
     ("workload", case_workload),
     ("mixed", case_mixed),
@@ -974,6 +1017,7 @@
     ("minimum", case_minimum),
     ("reset_after", case_reset_after),
     ("arith", case_arith),
+    ("collide", case_collide),
 ]
 
 
@@ -981,9 +1025,11 @@
     os.makedirs(CASE_DIR, exist_ok=True)
     print("generating fma32 vectors")
     write_lines("fma32_vectors.hex", fma_vectors())
+    summaries = {}
     for name, builder in CASES:
         print("generating case %s" % name)
-        write_case(name, builder())
+        summaries[name] = write_case(name, builder())
+    write_lines("collide.trials", collide_trials(summaries["collide"]))
     print("done")
 
 
--- a/model/test_counters.py
+++ b/model/test_counters.py
@@ -0,0 +1,73 @@
+# Counter write tests
+
+import pytest
+
+import westbury_model
+
+LARGEST = 0xFFFFFFFF
+
+
+def state_with(counter, value):
+    state = westbury_model.new_state()
+    state[counter] = value
+    return state
+
+
+@pytest.mark.parametrize("counter", westbury_model.COUNTERS)
+def test_write_replaces_value(counter):
+    state = state_with(counter, 0x12345678)
+    assert westbury_model.counter_write(state, counter, 0x89ABCDEF) == 0x89ABCDEF
+    assert state[counter] == 0x89ABCDEF
+
+
+@pytest.mark.parametrize("counter, landing", [("killed_pixels", 5), ("killed_pixels", 8), ("groups", 1)])
+def test_write_keeps_count_of_its_clock(counter, landing):
+    state = state_with(counter, 0x12345678)
+    assert westbury_model.counter_write(state, counter, 0x100, landing) == 0x100 + landing
+
+
+@pytest.mark.parametrize("counter, landing", [("killed_pixels", 3), ("groups", 1)])
+def test_clear_loses_no_event(counter, landing):
+    state = state_with(counter, 0xDEAD)
+    assert westbury_model.counter_write(state, counter, 0, landing) == landing
+
+
+@pytest.mark.parametrize("counter, written, landing, result", [
+    ("killed_pixels", 0xFFFFFFFE, 5, 3),
+    ("killed_pixels", 0xFFFFFFF8, 8, 0),
+    ("killed_pixels", LARGEST, 0, LARGEST),
+    ("groups", LARGEST, 1, 0),
+    ("groups", 0xFFFFFFFE, 1, LARGEST),
+])
+def test_write_wraps(counter, written, landing, result):
+    state = westbury_model.new_state()
+    assert westbury_model.counter_write(state, counter, written, landing) == result
+
+
+def test_write_leaves_other_counter():
+    state = westbury_model.new_state()
+    state["groups"] = 7
+    westbury_model.counter_write(state, "killed_pixels", 40, 2)
+    assert state["groups"] == 7
+    assert state["killed_pixels"] == 42
+
+
+def test_count_before_and_after_write():
+    # a count before the write is overwritten, a count after it adds
+    state = westbury_model.new_state()
+    westbury_model.counter_add(state, "killed_pixels", 5)
+    westbury_model.counter_write(state, "killed_pixels", 0xFFFFFFFE)
+    assert state["killed_pixels"] == 0xFFFFFFFE
+    westbury_model.counter_add(state, "killed_pixels", 5)
+    assert state["killed_pixels"] == 3
+
+
+def test_add_wraps():
+    state = state_with("groups", LARGEST)
+    assert westbury_model.counter_add(state, "groups", 1) == 0
+
+
+@pytest.mark.parametrize("counter", ["control", "status", "count"])
+def test_other_names_rejected(counter):
+    with pytest.raises(ValueError):
+        westbury_model.counter_write(westbury_model.new_state(), counter, 1)
