diff --git a/rtl/lane.sv b/rtl/lane.sv
index 547c148..bdb989d 100644
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -22,6 +22,7 @@ module lane
   input  logic         tag_overflow,
   output logic [7:0]   next_state,
   input  logic         kill,
+  input  logic         stop,                // the field belongs to a record that the length guard stopped
   input  logic         table_select,
   input  logic         table_write,
   input  logic         table_read,
@@ -85,6 +86,7 @@ module lane
 
   // C3 ISSUE REGISTERS
   logic        lookup_valid;
+  logic        lookup_live;
   logic [28:0] lookup_field;
   logic [1:0]  lookup_wire;
   logic [7:0]  lookup_state;
@@ -99,6 +101,8 @@ module lane
     end
   end
 
+  assign lookup_live = lookup_valid & ~stop;
+
   // Qualified by lookup_valid, so no reset
   always_ff @(posedge clk) begin
     lookup_field <= issue_field;
@@ -121,7 +125,7 @@ module lane
 
   assign descend0 = hit0 & (way0_data.action == ACTION_DESCEND);
   assign descend1 = hit1 & (way1_data.action == ACTION_DESCEND);
-  assign descend = lookup_valid & length_field & (descend0 | (~hit0 & descend1));
+  assign descend = lookup_live & length_field & (descend0 | (~hit0 & descend1));
   assign next_state = hit0 ? way0_data.target : way1_data.target;
 
   // The stages ahead of C2 stop on this early flag, because the compare above
@@ -147,7 +151,7 @@ module lane
     end
   end
 
-  assign may_descend = lookup_valid & length_field & (tag_overflow | (tag_match != '0));
+  assign may_descend = lookup_live & length_field & (tag_overflow | (tag_match != '0));
 
   // C3 EXTRACT DECISION
   logic       extract0;
@@ -160,7 +164,7 @@ module lane
   assign extract1 = hit1 & (way1_data.action == ACTION_EXTRACT);
   assign lookup_column = hit0 ? way0_data.target[2:0] : way1_data.target[2:0];
   assign lookup_decode = hit0 ? way0_data.decode : way1_data.decode;
-  assign extract_load = lookup_valid & ~kill & (extract0 | (~hit0 & extract1)) & (lookup_column != 3'd7);
+  assign extract_load = lookup_live & ~kill & (extract0 | (~hit0 & extract1)) & (lookup_column != 3'd7);
 
   // C3 VALUE BYTE SELECT
   // The shift runs from the largest step down and each step keeps only the
@@ -266,6 +270,6 @@ module lane
     end
   end
 
-  assign busy = lookup_valid | extract_valid | value_valid;
+  assign busy = lookup_live | extract_valid | value_valid;
 
 endmodule
diff --git a/rtl/projector.sv b/rtl/projector.sv
index 1bb7076..ba9ebe1 100644
--- a/rtl/projector.sv
+++ b/rtl/projector.sv
@@ -211,6 +211,7 @@ module projector
   logic              lane_descend [LANES];
   logic [7:0]        lane_next_state [LANES];
   logic              lane_kill [LANES];
+  logic              lane_stop;
   logic              stage5_valid;
   logic              stage5_end;
   logic              stage5_malformed;
@@ -251,6 +252,7 @@ module projector
     .lane_descend      (lane_descend),
     .lane_next_state   (lane_next_state),
     .lane_kill         (lane_kill),
+    .lane_stop         (lane_stop),
     .stage5_valid      (stage5_valid),
     .stage5_end        (stage5_end),
     .stage5_malformed  (stage5_malformed),
@@ -327,6 +329,7 @@ module projector
       .tag_overflow      (tag_overflow),
       .next_state        (lane_next_state[lane_index]),
       .kill              (lane_kill[lane_index]),
+      .stop              (lane_stop),
       .table_select      (table_select),
       .table_write       (table_write),
       .table_read        (table_read),
diff --git a/rtl/window_tokenizer.sv b/rtl/window_tokenizer.sv
index 0726a4e..7ca9e9c 100644
--- a/rtl/window_tokenizer.sv
+++ b/rtl/window_tokenizer.sv
@@ -33,6 +33,7 @@ module window_tokenizer
   input  logic           lane_descend [LANES],
   input  logic [7:0]     lane_next_state [LANES],
   output logic           lane_kill [LANES],
+  output logic           lane_stop,             // the lanes in C3 belong to a record that the length guard stopped
   output logic           stage5_valid,
   output logic           stage5_end,
   output logic           stage5_malformed,
@@ -391,6 +392,7 @@ module window_tokenizer
   logic              push_full [LANES];
   logic              push_merge [LANES];
   logic [24:0]       push_end [LANES];
+  logic [24:0]       lane_top_end [LANES];
   logic [4:0]        push_depth [LANES];
 
   for (genvar j = 0; j < LANES; j++) begin : g_replay
@@ -447,6 +449,7 @@ module window_tokenizer
     assign push_full[j] = depth[4];
     assign field_end = {kept_window + lane_next[j][24:5], lane_next[j][4:0]};
     assign push_end[j] = field_end;
+    assign lane_top_end[j] = top_end;
     assign push_merge[j] = ~lane_count[j][0] & (top_end == push_end[j]);
     assign parent = push_merge[j] ? view_parent[0] : lane_state[j];
     assign below = push_merge[j] ? lane_count[j] >> 1 : lane_count[j];
@@ -944,6 +947,7 @@ module window_tokenizer
   logic       stage4_end;
   logic       stage4_malformed;
   logic [7:0] stage4_stamp;
+  logic       overrun_seen;        // set by the length guard until the record's end has left C4
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -970,11 +974,51 @@ module window_tokenizer
       stage4_stamp <= stage3_stamp;
       stage5_valid <= stage4_valid;
       stage5_end <= stage4_end;
-      stage5_malformed <= stage4_malformed;
+      stage5_malformed <= stage4_malformed | overrun_seen;
       stage5_stamp <= stage4_stamp;
     end
   end
 
+  // LENGTH GUARD
+  // The fields of a pass follow one another, and none of them can pop a group
+  // that an earlier one ran past, so once a field ends beyond its top group
+  // every later field of the pass does too. Only the last issued lane is
+  // compared, from registers and kept nets, into a flop of its own, which
+  // keeps the compare off the tokenizer and automaton loops. The flop holds
+  // until the record's end has left C4, where it marks the record malformed,
+  // and until then every lane in C3 belongs to that record and is stopped.
+  logic [LANES-1:0] last_lane;
+  logic [24:0]      last_field_end;
+  logic [24:0]      last_top_end;
+  logic             last_nested;
+  logic             overrun;
+
+  always_comb begin
+    for (int j = 0; j < LANES - 1; j++) begin
+      last_lane[j] = lane_valid[j] & ~lane_valid[j + 1];
+    end
+    last_lane[LANES - 1] = lane_valid[LANES - 1];
+    last_field_end = '0;
+    last_top_end = '0;
+    last_nested = 1'b0;
+    for (int j = 0; j < LANES; j++) begin
+      last_field_end = last_field_end | ({25{last_lane[j]}} & push_end[j]);
+      last_top_end = last_top_end | ({25{last_lane[j]}} & lane_top_end[j]);
+      last_nested = last_nested | (last_lane[j] & ~lane_count[j][0]);
+    end
+  end
+
+  assign overrun = last_nested & (last_field_end > last_top_end);
+  assign lane_stop = overrun_seen & ~stage4_end;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      overrun_seen <= 1'b0;
+    end else begin
+      overrun_seen <= overrun | lane_stop;
+    end
+  end
+
   assign busy = kept_more | stage3_valid | stage4_valid | stage5_valid;
 
   // CHECKS
