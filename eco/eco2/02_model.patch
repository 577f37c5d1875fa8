diff --git a/model/check_model.py b/model/check_model.py
index aaf0852..b707adb 100644
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -111,6 +111,47 @@ def check_pops():
     assert not result.malformed
 
 
+# LENGTH GUARD
+def check_length_guard():
+    projector = nested_projector()
+    result = parse(projector, bytes.fromhex("1204 0801 1a00 0802"))
+    assert result.values == {1: 1, 0: 2}
+    assert not result.malformed
+
+    result = parse(projector, bytes.fromhex("1204 0801 1a01 00 0802"))
+    assert result.values == {1: 2}
+    assert result.malformed
+    assert result.passes == [2]
+
+    result = parse(projector, bytes.fromhex("1203 0801 1a01 00 0802 0803 0804 0805 0806"))
+    assert result.values == {1: 3}
+    assert result.malformed
+    assert result.passes == [3]
+
+    result = parse(projector, bytes.fromhex("1204 0801 1203 000000 0802"))
+    assert result.values == {1: 1}
+    assert result.malformed
+    assert result.passes == [3]
+
+    result = parse(projector, bytes.fromhex("1205 0801 1d000000 00 0802"))
+    assert result.values == {1: 2}
+    assert result.malformed
+
+    result = parse(projector, bytes.fromhex("0809 1208 1204 0801 1a01 00 0804"))
+    assert result.values == {0: 9}
+    assert result.malformed
+    assert result.passes == [3]
+
+    # A field after a descent in the same pass is judged before the nested message is read.
+    result = parse(projector, bytes.fromhex("1208 1204 1202 0807 1a00 0805"))
+    assert result.values == {3: zigzag(7), 0: 5}
+    assert not result.malformed
+    result = parse(projector, bytes.fromhex("1208 1204 1202 0807 1a01 00 0805"))
+    assert result.values == {}
+    assert result.malformed
+    assert result.passes == [3]
+
+
 # PASS RULE
 def check_passes():
     projector = nested_projector()
@@ -207,8 +248,8 @@ def check_batches_rule():
     assert check_batches(packets[1:] + packets[:1], rows)
 
 
-CHECKS = [check_varints, check_zigzag, check_hashing, check_pops, check_passes, check_packing, check_predicates,
-          check_absent_rule, check_configuration, check_batches_rule]
+CHECKS = [check_varints, check_zigzag, check_hashing, check_pops, check_length_guard, check_passes, check_packing,
+          check_predicates, check_absent_rule, check_configuration, check_batches_rule]
 
 
 def main():
diff --git a/model/projector_model.py b/model/projector_model.py
index 537ba73..d3a1d6b 100644
--- a/model/projector_model.py
+++ b/model/projector_model.py
@@ -138,6 +138,23 @@ def decode_field(data, start, end):
     return Field(number, wire, offset, int.from_bytes(data[offset:offset + size], "little"), offset + size)
 
 
+# The pass takes its starts before it knows of a descent, as if every field were skipped, and the length guard
+# judges all of them.
+def overrun_ahead(data, length, position, stack, lanes, window_end):
+    ends = [end for end, parent in stack]
+    while lanes < LANES and position < window_end:
+        while ends and ends[-1] == position:
+            ends.pop()
+        field = decode_field(data, position, length)
+        if field is None:
+            return False
+        if ends and field.next > ends[-1]:
+            return True
+        lanes += 1
+        position = field.next
+    return False
+
+
 def decoded_value(field, decode):
     if decode == ZIGZAG and field.wire == VARINT:
         return zigzag(field.value)
@@ -252,6 +269,7 @@ class Projector:
         stack = []                   # (end, parent state)
         stopped = False
         malformed = False
+        dry = False                  # a field ended beyond its message, so no later pass acts on a field
         unspecified = None
         passes = []
         latency_extra = None
@@ -267,6 +285,7 @@ class Projector:
                 if stopped:
                     break
                 replay = False
+                overrun = False
                 lanes = 0
                 while lanes < LANES and position < window_end:
                     while stack and stack[-1][0] == position:
@@ -275,6 +294,11 @@ class Projector:
                     if field is None:
                         stopped = malformed = True
                         break
+                    overrun = overrun or bool(stack and field.next > stack[-1][0])
+                    if dry:
+                        lanes += 1
+                        position = field.next
+                        continue
                     action, target, decode = self.lookup(state, field.number)
                     acted = action == EXTRACT or (action == DESCEND and field.wire == LENGTH)
                     if field.number > FIELD_MASK:
@@ -289,6 +313,7 @@ class Projector:
 
                     if action == DESCEND and field.wire == LENGTH:
                         replay = True
+                        overrun = overrun or overrun_ahead(data, length, field.next, stack, lanes, window_end)
                         if len(stack) == STACK_DEPTH:
                             stopped = malformed = True
                             break
@@ -302,6 +327,8 @@ class Projector:
                         latency_extra = max(latency_extra or 0, extra_before + count - 1)
                     position = field.next
 
+                if overrun:
+                    dry = malformed = True
                 if replay:
                     continue
                 if stopped or position >= window_end:
