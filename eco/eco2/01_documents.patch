diff --git a/doc/interface.rst b/doc/interface.rst
index 1fe0306..f98a0cc 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -59,7 +59,7 @@ A record is malformed at the first of these: a varint that runs past the record
 
 A record with a packing error commits as malformed. Where its parsing stops, and what the bytes that TKEEP marks null read as, are free.
 
-A nested message's end is taken from its length prefix and is not compared with the end of the message around it. A length prefix that runs past its enclosing message keeps its level on the nesting stack, and later fields are looked up in the wrong state. Such a record is found malformed at its end.
+Inside a nested message, the end of every field is also compared with the end of the innermost message that holds it, as that message's length prefix gave it. A field that ends exactly there is accepted. A field that ends even one byte beyond it makes the record malformed, and parsing stops at the end of the tokenizer pass that took the field rather than at the field itself. A pass takes up to LANES fields of one window, as if none of them descended (Projector specification, C2 tokenize). The fields of that pass are acted on as usual, the overrunning field and those after it included, and the later ones are looked up in the state of the message that was overrun. A descent among them is made and counts its pass, but no field inside it is acted on. A field that the pass took after a descent is judged in that pass as well, so when it overruns, none of the nested message's fields is acted on either. No field after the pass is acted on, though the record's later windows are read and PASSES counts their passes as if every field were skipped. At depth 0 the rule above for a field that ends beyond the record applies instead. The next record starts with an empty nesting stack, as every record does.
 
 Path automaton
 ~~~~~~~~~~~~~~
@@ -87,7 +87,7 @@ With fold(f) = f[7:0] ^ f[15:8] ^ f[23:16] ^ {3'b0, f[28:24]} and fold1(f) = rev
 Columns and predicates
 ~~~~~~~~~~~~~~~~~~~~~~
 
-A record has 7 value columns. A column is present in the record when an extract to it happened before any malformed point. Only columns set in COLUMN_ENABLE are staged and sent, but predicates see every column.
+A record has 7 value columns. A column is present in the record when a field was extracted to it before parsing stopped. Only columns set in COLUMN_ENABLE are staged and sent, but predicates see every column.
 
 Each of the 16 predicate slots has a 64-bit constant, a column, an operation and a signedness, and is enabled by its bit in PRED_CONTROL.
 
diff --git a/doc/specification.rst b/doc/specification.rst
index 1793d07..a6ec7b0 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -122,12 +122,21 @@ The stages ahead take a new window only in a cycle in which no lane in C3 can de
 
 The automaton loop runs from the table output, through the tag compare of both ways and the first descending lane, to the next state in the hash and the table address. It closes in one cycle because the field parts of the hash come from C1 and the chains from each lane's value offset are formed in C2 beside the table read, with each chain's field number, wire type, value offset and next start already selected, so that the table output only picks one chain.
 
-Passes are counted as follows, and PASSES adds them up. A pass takes up to LANES starts of one window. When lane i of a pass descends, the next pass is the replay, from the nested message's first byte. Otherwise, when the window holds more starts, the next pass begins at the first start not taken. A replay pass is counted even when the nested message starts in a later window and the pass issues no lane. A window with no start, or of a stopped record, takes one pass. Whether a start beyond the record's last byte, right after a full pass, takes a pass of its own is free. A descent at depth 16 takes its replay pass, which stops the record.
+Passes are counted as follows, and PASSES adds them up. A pass takes up to LANES starts of one window. When lane i of a pass descends, the next pass is the replay, from the nested message's first byte. Otherwise, when the window holds more starts, the next pass begins at the first start not taken. A replay pass is counted even when the nested message starts in a later window and the pass issues no lane. A window with no start, or of a stopped record, takes one pass. Whether a start beyond the record's last byte, right after a full pass, takes a pass of its own is free. A descent at depth 16 takes its replay pass, which stops the record. After the length guard below has found an overrun, the record's passes still take their starts, but none of them descends.
 
 The record ends at its last window once every start has been taken. Its position must then equal the record length and the stack must be empty, or the record is malformed. A start with a failed decode, a descent at depth 16, a packing error, or a start beyond the record's last byte stops the record as malformed. The stopped record issues no more lanes but still ends at its last window.
 
 A window sideband carries, with each pass, valid, record end, malformed and the stamp through C3, C4 and C5. A pass that is dropped by a descent loses its record end, which its replay carries instead.
 
+The length guard works one stage behind the lanes, so that neither loop sees it. In C3 each issued lane holds its field's end as a record position (field_end, from the adder that also gives a push its end) and the end of the top group that it saw (top_end), both kept nets that settle early from registers. A pass's fields follow one another, and a field that starts beyond a group's end cannot pop that group, so once one field of a pass ends beyond its top group every later field of the pass does too. The guard therefore compares only the last issued lane, when it lies below depth 0, and registers the result. By then the pass has acted, and a descent from it has made its replay. The flop holds until the record's end leaves C4, and meanwhile every lane in C3 belongs to that record and is stopped, so it neither extracts nor descends nor predicts a descent. When the end reaches C4 the flop marks it malformed on its way to C5 and clears, and the next record's lanes in C3 act again. The passes in between take their starts as usual, so PASSES does not depend on when the record's later windows arrive.
+
+=============== ================================= =========================================================
+Signal          Kind                              Function
+=============== ================================= =========================================================
+overrun_seen    tokenizer flop, reset to 0        Set when the last issued lane in C3 ends beyond its top group, held until the record's end leaves C4
+lane_stop       tokenizer output to every lane    overrun_seen while no record end is in C4. A lane in C3 with stop raised is not valid
+=============== ================================= =========================================================
+
 C3 and C4 lanes
 ~~~~~~~~~~~~~~~
 
