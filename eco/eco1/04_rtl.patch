diff --git a/rtl/config_unit.sv b/rtl/config_unit.sv
index 054a158..1bf54e4 100644
--- a/rtl/config_unit.sv
+++ b/rtl/config_unit.sv
@@ -24,6 +24,7 @@ module config_unit
   input  logic [63:0]  table_read_data,
   output logic [6:0]   column_enable,
   output logic [15:0]  slot_enable,
+  output logic [3:0]   absent_pass,    // one bit per group of four slots
   output logic [1:0]   slot_operation [SLOTS],
   output logic         slot_signed [SLOTS],
   output logic [2:0]   slot_column [SLOTS],
@@ -198,6 +199,7 @@ module config_unit
     if (!rst_n) begin
       column_enable <= '0;
       slot_enable <= '0;
+      absent_pass <= '0;
       route <= '0;
     end else begin
       if (register_write && (command_address == REG_COLUMN_ENABLE)) begin
@@ -205,6 +207,7 @@ module config_unit
       end
       if (pred_control_write) begin
         slot_enable <= command_data[15:0];
+        absent_pass <= command_data[19:16];
       end
       if (register_write && (command_address == REG_ROUTE)) begin
         route <= command_data[11:0];
@@ -357,7 +360,7 @@ module config_unit
     case (command_address)
       REG_ID: read_value = ID_VALUE;
       REG_COLUMN_ENABLE: read_value = {57'd0, column_enable};
-      REG_PRED_CONTROL: read_value = {48'd0, slot_enable};
+      REG_PRED_CONTROL: read_value = {44'd0, absent_pass, slot_enable};
       REG_ROUTE: read_value = {52'd0, route};
       REG_COMMITTED: read_value = {32'd0, committed_count};
       REG_DISCARDED: read_value = {32'd0, discarded_count};
diff --git a/rtl/predicate_unit.sv b/rtl/predicate_unit.sv
index 0ef7ad0..7413750 100644
--- a/rtl/predicate_unit.sv
+++ b/rtl/predicate_unit.sv
@@ -15,6 +15,7 @@ module predicate_unit
   input  logic        stage5_valid,
   input  logic        stage5_end,
   input  logic [15:0] slot_enable,
+  input  logic [3:0]  absent_pass,
   input  logic [1:0]  slot_operation [SLOTS],
   input  logic        slot_signed [SLOTS],
   input  logic [2:0]  slot_column [SLOTS],
@@ -142,7 +143,18 @@ module predicate_unit
     end
   end
 
-  assign record_pass = &(slot_ok | ~slot_enable);
+  // ABSENT-FIELD RULE
+  // The term is added to null slots too, where it changes nothing, because a
+  // null slot's result is already its absent condition.
+  logic [SLOTS-1:0] slot_pass;
+
+  always_comb begin
+    for (int s = 0; s < SLOTS; s++) begin
+      slot_pass[s] = slot_ok[s] | (absent_pass[s / 4] & slot_absent[s]);
+    end
+  end
+
+  assign record_pass = &(slot_pass | ~slot_enable);
 
   // COLUMN PRESENCE
   logic [COLUMNS-1:0] present_next;
diff --git a/rtl/projector.sv b/rtl/projector.sv
index cad0739..1bb7076 100644
--- a/rtl/projector.sv
+++ b/rtl/projector.sv
@@ -346,6 +346,7 @@ module projector
   // CONFIGURATION REGISTERS
   logic [6:0]  column_enable;
   logic [15:0] slot_enable;
+  logic [3:0]  absent_pass;
   logic [1:0]  slot_operation [SLOTS];
   logic        slot_signed [SLOTS];
   logic [2:0]  slot_column [SLOTS];
@@ -369,6 +370,7 @@ module projector
     .stage5_valid    (stage5_valid),
     .stage5_end      (stage5_end),
     .slot_enable     (slot_enable),
+    .absent_pass     (absent_pass),
     .slot_operation  (slot_operation),
     .slot_signed     (slot_signed),
     .slot_column     (slot_column),
@@ -525,6 +527,7 @@ module projector
     .table_read_data (table_read_data[0]),
     .column_enable   (column_enable),
     .slot_enable     (slot_enable),
+    .absent_pass     (absent_pass),
     .slot_operation  (slot_operation),
     .slot_signed     (slot_signed),
     .slot_column     (slot_column),
