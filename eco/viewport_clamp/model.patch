--- a/model/par_model.py
+++ b/model/par_model.py
@@ -86,7 +86,7 @@
     viewport = field(header, 36, 4)
     viewport_error = int(viewport >= state.viewport_count)
     if viewport_error:
-        viewport = 0
+        viewport = max(state.viewport_count - 1, 0)
 
     lanes = 0
     for lane in range(state.attribute_count):
--- a/model/test_par_model.py
+++ b/model/test_par_model.py
@@ -316,7 +316,7 @@
 @case
 def record_viewport_error_bit():
     record = one_record(unicast(0, 1, viewport=4), viewport_count=4)
-    expect((field(record, 36, 4), field(record, 63, 1)), (0, 1), "viewport and error")
+    expect((field(record, 36, 4), field(record, 63, 1)), (3, 1), "viewport and error")
     record = one_record(unicast(0, 1, viewport=3), viewport_count=4)
     expect((field(record, 36, 4), field(record, 63, 1)), (3, 0), "viewport and error")
 
@@ -437,7 +437,7 @@
 @case
 def descriptor_viewport_error():
     fields, _ = single_output(0x42, viewport=8)
-    expect((fields["viewport"], fields["error"]), (0, 1), "viewport and error")
+    expect((fields["viewport"], fields["error"]), (7, 1), "viewport and error")
 
 
 @case
@@ -454,6 +454,93 @@
     expect(fields["flags"], 0x3001, "flags")
 
 
+# VIEWPORT CLAMP
+
+def checked_viewport(count, index):
+    record = one_record(unicast(0, 1, viewport=index), viewport_count=count)
+    return field(record, 36, 4), field(record, 63, 1)
+
+
+def expect_viewports(count, wanted):
+    for index, result in wanted.items():
+        expect(checked_viewport(count, index), result, f"count {count} index {index}")
+
+
+@case
+def clamp_count_0_gives_index_0_with_error():
+    expect_viewports(0, {0: (0, 1), 1: (0, 1), 8: (0, 1), 15: (0, 1)})
+
+
+@case
+def clamp_count_1():
+    expect_viewports(1, {0: (0, 0), 1: (0, 1), 2: (0, 1), 15: (0, 1)})
+
+
+@case
+def clamp_count_2_to_8():
+    expect_viewports(2, {1: (1, 0), 2: (1, 1), 3: (1, 1), 15: (1, 1)})
+    expect_viewports(5, {4: (4, 0), 5: (4, 1), 6: (4, 1), 15: (4, 1)})
+    expect_viewports(8, {7: (7, 0), 8: (7, 1), 9: (7, 1), 15: (7, 1)})
+
+
+@case
+def clamp_count_15():
+    expect_viewports(15, {0: (0, 0), 14: (14, 0), 15: (14, 1)})
+
+
+@case
+def clamp_count_16_never_flags():
+    expect_viewports(16, {0: (0, 0), 15: (15, 0)})
+
+
+@case
+def clamp_count_above_16_acts_as_16():
+    for count in (17, 31):
+        expect_viewports(count, {0: (0, 0), 1: (1, 0), 15: (15, 0)})
+
+
+@case
+def clamp_index_in_range_unchanged():
+    for count in (1, 2, 7, 15, 16, 17, 31):
+        wanted = {index: (index, 0) for index in range(min(count, 16))}
+        expect_viewports(count, wanted)
+
+
+@case
+def clamp_follows_state_between_primitives_of_one_batch():
+    flits = (state(viewport_count=8)
+             + unicast(0, 1, viewport=10)
+             + state(viewport_count=3)
+             + unicast(0, 2, viewport=10)
+             + unicast(0, 3, viewport=2)
+             + state(viewport_count=12)
+             + unicast(0, 4, viewport=10)
+             + state(viewport_count=0)
+             + unicast(0, 5, viewport=10, eob=1))
+    ended, current = split_link(flits)
+    expect((len(ended), len(ended[0]), current), (1, 5, []), "one batch")
+    records = [record for _, record in ended[0]]
+    expect([(field(record, 36, 4), field(record, 63, 1)) for record in records],
+           [(7, 1), (2, 1), (2, 0), (10, 0), (0, 1)], "viewport and error")
+
+
+@case
+def clamp_shows_in_raster_descriptor():
+    links = quiet()
+    links[0] = (state(viewport_count=6)
+                + unicast(1, 1, viewport=6)
+                + unicast(1, 2, viewport=15)
+                + unicast(1, 3, viewport=5)
+                + state(viewport_count=0)
+                + unicast(1, 4, viewport=3, eob=1))
+    outputs = run(links, [[], [1, 2, 3, 4], [], []])[1]
+    fields = [descriptor_fields(output.descriptor) for output in outputs]
+    expect([(entry["viewport"], entry["error"]) for entry in fields],
+           [(5, 1), (5, 1), (5, 0), (0, 1)], "descriptor bits [144:140]")
+    expect([field(output.record, 36, 4) for output in outputs],
+           [5, 5, 5, 0], "record bits [39:36]")
+
+
 # INPUT UNIT OUTCOMES
 
 @case
