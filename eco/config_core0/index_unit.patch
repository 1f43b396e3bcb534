--- a/rtl/top_index_unit.sv
+++ b/rtl/top_index_unit.sv
@@ -90,6 +90,7 @@
   logic [12:0]          config_end;
   logic [12:0]          config_limit;
   logic                 config_reject;
+  logic                 foreign_core;
   logic [2:0]           status;
   logic                 spine;
   logic                 shared;
@@ -126,6 +127,10 @@
   assign config_limit = operand[CFG_PER_CPU] ? 13'(REPLICA_DEPTH) : 13'(SHARED_DEPTH);
   assign config_reject = operand[CFG_VALID] & ((operand[CFG_LENGTH_HI:CFG_LENGTH_LO] == '0) | (config_end > config_limit));
 
+  // Release 1.4: only core 0, the control core, writes the table. The core
+  // field is the stage's source, the request that this cycle loads.
+  assign foreign_core = core != 4'd0;
+
   // STATUS
   assign is_bad = opcode > OP_CONFIG;
   assign is_config = opcode == OP_CONFIG;
@@ -138,7 +143,7 @@
     if (is_bad) begin
       status = ST_BAD_OPCODE;
     end else if (is_config) begin
-      status = config_reject ? ST_CONFIG_REJECTED : ST_OK;
+      status = (config_reject | foreign_core) ? ST_CONFIG_REJECTED : ST_OK;
     end else if (!desc_valid) begin
       status = ST_NO_MAP;
     end else if (index >= desc_length) begin
