diff --git a/model/generate_cases.py b/model/generate_cases.py
index 8e0a6e6..3d4d95d 100644
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -739,6 +739,42 @@ def commit_discard():
     for value in (15, 14, 0, 1000):
         case.record(varint_field(1, value))
 
+    # absent columns under each group's absent-field bit, against a slot of the next group
+    for group in range(4):
+        absent_slot = 4 * group + group
+        other_slot = 4 * ((group + 1) % 4) + 3 - group
+        absent_column = group + 1
+        other_column = (group + 3) % COLUMNS
+        enables = 1 << absent_slot | 1 << other_slot
+        commands = [reg_write(COLUMN_ENABLE, 0x7F)]
+        commands += slot_setup(absent_slot, EQUAL, absent_column, 77)
+        commands += slot_setup(other_slot, AT_LEAST, other_column, 1000)
+        case.config(commands + [reg_write(PRED_CONTROL, enables)])
+        case.record(predicate_record({other_column: 1000}))
+        case.config([reg_write(PRED_CONTROL, enables | 1 << 16 + group)])
+        for values in ({other_column: 1000}, {absent_column: 77, other_column: 1001}, {absent_column: 76, other_column: 1000},
+                       {absent_column: 77}, {other_column: 999}, {}):
+            case.record(predicate_record(values))
+            case.record(filler_field(40) + predicate_record(values))
+        case.config([reg_write(PRED_CONTROL, enables | 0xF0000)])
+        case.record(predicate_record({}))
+        case.record(predicate_record({absent_column: 78}))
+
+    # absent-field bits with a slot on the discard column and with every slot enabled
+    case.config(slot_setup(12, EQUAL, 7, 0) + [reg_write(PRED_CONTROL, 1 << 12 | 1 << 19)])
+    case.record(predicate_record({0: 1}))
+    case.config([reg_write(PRED_CONTROL, 1 << 12 | 0x70000)])
+    case.record(predicate_record({0: 1}))
+    commands = []
+    for slot in range(SLOTS):
+        commands += slot_setup(slot, AT_MOST, slot % COLUMNS, 50)
+    case.config(commands + [reg_write(PRED_CONTROL, 0xFFFFF)])
+    for values in ({}, {column: 50 for column in range(COLUMNS)}, {3: 49}, {6: 51}):
+        case.record(predicate_record(values))
+    case.config([reg_write(PRED_CONTROL, 0xBFFFF)])
+    case.record(predicate_record({column: 50 for column in range(COLUMNS) if column not in (2, 3, 4)}))
+    case.record(predicate_record({column: 50 for column in range(COLUMNS) if column not in (0, 5, 6)}))
+
     # null on a present column in every slot, the column disabled and its value from every lane
     for index in range(LANES * COLUMNS):
         slot = index % SLOTS
@@ -833,6 +869,12 @@ def config_case():
     commands += [reg_read(address) for address in written + unmapped]
     case.config(commands, keep=0)
 
+    # absent-field bits of PRED_CONTROL, written alone and beside the slot enables
+    commands = []
+    for value in (0x10000, 0x20000, 0x40000, 0x80000, 0xA5A5A, 0x5FFFF, 0xFFF00000, 0):
+        commands += [reg_write(PRED_CONTROL, value), reg_read(PRED_CONTROL), reg_read(COLUMN_ENABLE)]
+    case.config(commands)
+
     # unknown opcodes change nothing
     commands = []
     for opcode in (0, 5, 6, 0x7F, 0x80, 0xFF):
diff --git a/tests/README.rst b/tests/README.rst
index 09f8ca8..1a383b5 100644
--- a/tests/README.rst
+++ b/tests/README.rst
@@ -88,7 +88,7 @@ Run
 ``+case=sustained +workload +drain=full +full_batches +figure=windows_per_kcycle`` One window per cycle with four columns, full 32-row batches, and the activity for power
 ``+case=clustered +drain=full +figure=...``                                        Windows of five to seven starts, then three sparse-column workloads, a bucket-collision workload and two workloads of strings in a descend entry's buckets, before and after a tag overflow, and the throughput figure of each
 ``+case=nested``                                                                   Descents from every lane into late offsets and the next window, sixteen levels of several fields, illegal wire types at every lane and start, PASSES exact
-``+case=commit_discard``                                                           Commit and discard on shared banks, every predicate operation, null in every slot, varints of every length
+``+case=commit_discard``                                                           Commit and discard on shared banks, every predicate operation, the absent-field rule, null in every slot, varints of every length
 ``+case=config +credit_hold=1 +reset=fabric``                                      Fabric resets behind a configuration packet's last beat with every command carried out, then remapping and response packets while the output is stalled for 2 µs
 ``+case=malformed``                                                                Every malformed rule, and a tag, length or value cut at every byte of the last beat
 ``+case=latency``                                                                  LATENCY_MAX exactly, on lone records with extra passes and descents, then the batch timeout
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 80914c9..35a290f 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -71,8 +71,8 @@ Case           Records Rows  Responses Beats PASSES Contents
 sustained      3200    3200  5         3214  3200   One-window records of four 8-byte fields, all extracted, back to back
 clustered      32480   32480 35        33496 34600  Fields averaging more than 8 bytes, with windows of 5 to 7 starts, then three workloads of 6,400 one-window records of four 8-byte fields with sparse columns, then 6,400 one-window records with skipped strings that read the bucket of another field's descend entry, then twice 3,200 one-window records with a skipped string that reads both buckets of a descend entry, before and after a ninth descend entry, each workload after a sync point
 nested         652     652   5         1805  4748   Descents at a window's first byte, 2 to 4 levels ending on one byte, replays from the next window, empty messages, descents from every lane into offsets 16 to 38, one-field messages entered from every lane at the record end, up to sixteen levels of several fields, an illegal wire type at every lane of a pass from every start offset and from every first byte of a nested message, descents from every lane whose last field runs past the record end
-commit_discard 1502    1317  15        2503  2355   Back-to-back records alternating commit and discard on columns 2 and 6, every predicate operation at its edges, null on a present but disabled column in every slot and from every lane, varints of every length and decode in every lane, values sharing one bank, headers of every size at offsets 20 to 31
-config         408     408   108       711   408    Fabric resets behind the last beat of a configuration packet, remapping between records, reads with no column and with two columns enabled, reserved and unmapped addresses, unknown opcodes
+commit_discard 1570    1342  15        2668  2451   Back-to-back records alternating commit and discard on columns 2 and 6, every predicate operation at its edges, absent compared columns under each group's absent-field bit set and clear, null on a present but disabled column in every slot and from every lane, varints of every length and decode in every lane, values sharing one bank, headers of every size at offsets 20 to 31
+config         408     408   124       735   408    Fabric resets behind the last beat of a configuration packet, remapping between records, reads with no column and with two columns enabled, reserved and unmapped addresses, the absent-field bits written and read back, unknown opcodes
 malformed      1257    1257  5         1481  1505   Every malformed rule, each followed by a good record, then a tag, length prefix or varint cut at every byte of the last beat, inside it or from the beat before, and whole values from the beat before that end at bytes 1 to 14 of the last beat
 latency        106     106   8         130   190    Records 40 idle cycles apart, with LATENCY_MAX of 7, 8, 8, 10, 9, 9 and 7, then a full batch of 32 back-to-back records and timed batches of 1 to 3 rows whose commits are 57.6 ns apart (one batch) or 83.5 ns apart (a batch each), and LATENCY_MAX of 7
 reset_core     522     522   65        830   690    Every register set, core reset in mid-traffic, every register and table entry read back, then reprogramming, then a second core reset with the router stalled and 300 records after it
