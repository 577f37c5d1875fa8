diff --git a/doc/interface.rst b/doc/interface.rst
index e572b16..1fe0306 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -102,6 +102,8 @@ Operation   Passes when
 
 A range uses two slots. The record commits when every enabled slot passes, or when it is malformed. Otherwise it is discarded and nothing of it leaves the block.
 
+The absent-field rule lets a record that lacks a compared field pass. The slots form four groups of four, and bit 16 + g of PRED_CONTROL sets the rule for slots 4g to 4g + 3. With its group's bit set, an enabled slot of operation equal, at least or at most also passes when its column is absent. A present column is still compared with the constant, and a null slot is not affected. The bits reset to 0, so until software sets them a record that lacks a compared field is discarded.
+
 Configuration packets
 ---------------------
 
@@ -127,7 +129,7 @@ Address   Name             Access Bits
 ========= ================ ====== ==============================================================
 0x0000    ID               RO     0x50524F4A00010000 with LANES in bits 7:0
 0x0001    COLUMN_ENABLE    RW     6:0 column enables
-0x0002    PRED_CONTROL     RW     15:0 slot enables; 19:16 reserved
+0x0002    PRED_CONTROL     RW     15:0 slot enables; 19:16 absent-field rule of slots 4g to 4g + 3 in bit 16 + g
 0x0003    ROUTE            RW     5:0 destination node, 11:6 source node
 0x0010+i  SLOT_CONTROL i   RW     1:0 operation, 2 signed, 6:4 column (7 never present)
 0x0020+i  SLOT_CONSTANT i  RW     63:0 constant
diff --git a/doc/specification.rst b/doc/specification.rst
index 0257134..1793d07 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -136,7 +136,7 @@ Each lane holds two table_sram ways. In C3 it compares both ways' entries with i
 C5 stage
 ~~~~~~~~
 
-The predicate unit keeps, for the record in progress, the last value's pass result for every slot and presence for every column. Each slot compares one value, the one of the last lane in lane order that carries the slot's column in that cycle. Which lane that is follows from the columns alone, so it is decoded from the C4 values and registered beside them, and the commit decision starts from the values and those selects. Slot columns change only while the pipeline is empty, so the selects never mix two configurations. The record's pass is formed in the cycle of its last values, so it includes them. The column writer sends each lane's value to bank (c + r) mod 8 at address r, where r is the record's row, after lanes with a later field win a shared column. On the record's end it writes the descriptor into bank (7 + r) mod 8 and decides commit or discard. A commit advances the row pointer at the end of the same cycle.
+The predicate unit keeps, for the record in progress, the last value's pass result for every slot and presence for every column. Each slot compares one value, the one of the last lane in lane order that carries the slot's column in that cycle. Which lane that is follows from the columns alone, so it is decoded from the C4 values and registered beside them, and the commit decision starts from the values and those selects. Slot columns change only while the pipeline is empty, so the selects never mix two configurations. The record's pass is formed in the cycle of its last values, so it includes them. A slot's column is absent when no earlier cycle of the record marked it present and no lane carries it in that cycle. The absent-field bits of PRED_CONTROL are four flops in the configuration unit, beside the slot enables and loaded by the same write, and each slot's result takes one OR more ahead of the AND over the slots. The term that it adds, the group's bit and the slot's column absent, comes from registers, so only the final OR lies on the path from the compare into the commit decision. The column writer sends each lane's value to bank (c + r) mod 8 at address r, where r is the record's row, after lanes with a later field win a shared column. On the record's end it writes the descriptor into bank (7 + r) mod 8 and decides commit or discard. A commit advances the row pointer at the end of the same cycle.
 
 Staging and crossing
 --------------------
