diff --git a/model/generate_cases.py b/model/generate_cases.py
index 3d4d95d..b86e2f8 100644
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -997,6 +997,71 @@ def malformed():
     bad(bytes_field(2, varint_field(1, 9) + tag(2, LENGTH) + b"\x06" + varint_field(1, 6)) + varint_field(1, 44)
         + varint_field(3, 7) + varint_field(1, 45))
 
+    # a field that ends exactly at its enclosing message's end, then one byte past it, from every lane, at several
+    # depths, in the pass of the descent and in a later window's pass, each overrun followed by a nested good record
+    def guarded(depth, ahead, field, cut, filler, trailers):
+        content = (filler_field(filler) if filler else b"") + ahead + field
+        message = tag(2, LENGTH) + varint(len(content) - cut) + content
+        for trailer in trailers[1:]:
+            message = bytes_field(2, message + trailer)
+        record = varint_field(3, 4242) + message + trailers[0] + varint_field(3, 4242)
+        first = len(record) - len(ahead + field) - sum(len(trailer) for trailer in trailers) - 3
+        return record, first
+
+    def small():
+        return varint_field(1, rng.randrange(1 << 7, 1 << 14))
+
+    for depth in (1, 2, 3, 4, 8, 15, 16):
+        for kind in ("skip", "extract", "descend", "fixed"):
+            if kind == "descend" and depth == 16:
+                continue
+            for lane in range(LANES):
+                for late in ((False, True) if depth in (1, 3, 16) else (False,)):
+                    ahead = b"".join(small() for _ in range(lane))
+                    trailers = [small() for _ in range(depth)]
+                    body = small() if kind == "descend" else rng.randbytes(rng.randrange(6))
+                    value = rng.getrandbits(64)
+
+                    # A fixed64 value has no length prefix, so its enclosing message is made one byte short instead.
+                    def build(past, filler):
+                        if kind == "fixed":
+                            return guarded(depth, ahead, fixed64_field(9, value), past, filler, trailers)
+                        number = {"skip": 9, "extract": 1, "descend": 2}[kind]
+                        field = tag(number, LENGTH) + varint(len(body) + past) + body
+                        return guarded(depth, ahead, field, 0, filler, trailers)
+
+                    # The filler puts the fields ahead of the guarded one at the first byte of a later window.
+                    filler = 0
+                    if late:
+                        filler = 2
+                        while build(0, filler)[1] % WINDOW_BYTES or build(0, filler)[1] < WINDOW_BYTES:
+                            filler += 1
+                    for past in (0, 1):
+                        record, first = build(past, filler)
+                        assert not late or first % WINDOW_BYTES == 0
+                        assert (first + len(ahead)) // WINDOW_BYTES == first // WINDOW_BYTES
+                        result = case.record(record)
+                        assert result.malformed == (past == 1)
+                        if past:
+                            case.record(chain(depth, small()) + small() + varint_field(3, 4242))
+
+    # a descent at lane i and a field at a later lane j of the same pass that ends at or one byte past the message,
+    # so that with the overrun the nested message's value is not extracted
+    for descent in range(LANES - 1):
+        for lane in range(descent + 1, LANES):
+            for past in (0, 1):
+                ahead = b"".join(small() for _ in range(descent))
+                between = b"".join(small() for _ in range(lane - descent - 1))
+                body = rng.randbytes(rng.randrange(4))
+                content = ahead + bytes_field(2, varint_field(1, rng.randrange(1 << 14))) + between
+                content += tag(9, LENGTH) + varint(len(body) + past) + body
+                key = varint_field(3, 4242)
+                message = bytes_field(2, content)
+                assert len(key + message) <= WINDOW_BYTES
+                result = case.record(key + message + small() + key)
+                assert result.malformed == (past == 1)
+                assert (2 in result.values) == (past == 0)
+
     # wire types, field zero, length limit
     for wire in (3, 4, 6, 7):
         bad(head + tag(9, wire) + bytes(9))
diff --git a/tests/README.rst b/tests/README.rst
index 1a383b5..50ab43e 100644
--- a/tests/README.rst
+++ b/tests/README.rst
@@ -90,7 +90,7 @@ Run
 ``+case=nested``                                                                   Descents from every lane into late offsets and the next window, sixteen levels of several fields, illegal wire types at every lane and start, PASSES exact
 ``+case=commit_discard``                                                           Commit and discard on shared banks, every predicate operation, the absent-field rule, null in every slot, varints of every length
 ``+case=config +credit_hold=1 +reset=fabric``                                      Fabric resets behind a configuration packet's last beat with every command carried out, then remapping and response packets while the output is stalled for 2 µs
-``+case=malformed``                                                                Every malformed rule, and a tag, length or value cut at every byte of the last beat
+``+case=malformed``                                                                Every malformed rule, the length guard from every lane and after a descent, and a tag, length or value cut at every byte of the last beat
 ``+case=latency``                                                                  LATENCY_MAX exactly, on lone records with extra passes and descents, then the batch timeout
 ``+case=reset_core +reset=core +reset_at=packet``                                  Core reset in a flit burst, the packet ended by an error tail, every register read back, then reprogramming, then a core reset with the router stalled past the clear walk
 ``+case=reset_core +reset=core +seed=2``                                           Core reset with records in the pipeline and the framer idle, then the stalled core reset at another phase
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 35a290f..d4c1f11 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -73,7 +73,7 @@ clustered      32480   32480 35        33496 34600  Fields averaging more than 8
 nested         652     652   5         1805  4748   Descents at a window's first byte, 2 to 4 levels ending on one byte, replays from the next window, empty messages, descents from every lane into offsets 16 to 38, one-field messages entered from every lane at the record end, up to sixteen levels of several fields, an illegal wire type at every lane of a pass from every start offset and from every first byte of a nested message, descents from every lane whose last field runs past the record end
 commit_discard 1570    1342  15        2668  2451   Back-to-back records alternating commit and discard on columns 2 and 6, every predicate operation at its edges, absent compared columns under each group's absent-field bit set and clear, null on a present but disabled column in every slot and from every lane, varints of every length and decode in every lane, values sharing one bank, headers of every size at offsets 20 to 31
 config         408     408   124       735   408    Fabric resets behind the last beat of a configuration packet, remapping between records, reads with no column and with two columns enabled, reserved and unmapped addresses, the absent-field bits written and read back, unknown opcodes
-malformed      1257    1257  5         1481  1505   Every malformed rule, each followed by a good record, then a tag, length prefix or varint cut at every byte of the last beat, inside it or from the beat before, and whole values from the beat before that end at bytes 1 to 14 of the last beat
+malformed      1725    1725  5         2333  5746   Every malformed rule, each followed by a good record, fields that end exactly at and one byte past their enclosing message from every lane at depths 1 to 16 and after a descent in the same pass, then a tag, length prefix or varint cut at every byte of the last beat, inside it or from the beat before, and whole values from the beat before that end at bytes 1 to 14 of the last beat
 latency        106     106   8         130   190    Records 40 idle cycles apart, with LATENCY_MAX of 7, 8, 8, 10, 9, 9 and 7, then a full batch of 32 back-to-back records and timed batches of 1 to 3 rows whose commits are 57.6 ns apart (one batch) or 83.5 ns apart (a batch each), and LATENCY_MAX of 7
 reset_core     522     522   65        830   690    Every register set, core reset in mid-traffic, every register and table entry read back, then reprogramming, then a second core reset with the router stalled and 300 records after it
 reset_fabric   122     122   71        303   n/a    Fabric resets while a beat is offered within 470 ps of its edge, as a record's last beat and as a first beat, and behind a configuration packet that waits behind a record's last beat, then every register set, fabric reset in mid-traffic, every register and table entry read back
