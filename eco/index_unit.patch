--- a/rtl/top_index_unit.sv
+++ b/rtl/top_index_unit.sv
@@ -19,7 +19,7 @@
   output logic                  op_valid,
   output logic [2:0]            op_status,
   output logic                  op_spine,      // OK operation that uses a bank
-  output logic                  op_sum,        // OK SUM_LOOKUP
+  output logic                  op_sum,        // OK SUM_LOOKUP of a per-CPU map
   output logic                  op_config,
   output logic [SLICES-1:0]     op_slices,
   output logic [BANKS-1:0]      op_banks,
@@ -86,6 +86,7 @@
   logic                 is_bad;
   logic                 is_config;
   logic                 is_sum;
+  logic                 summed;
   logic [12:0]          config_end;
   logic [12:0]          config_limit;
   logic                 config_reject;
@@ -130,6 +131,9 @@
   assign is_config = opcode == OP_CONFIG;
   assign is_sum = opcode == OP_SUM_LOOKUP;
 
+  // A SUM_LOOKUP of a shared map is read as a LOOKUP of its word.
+  assign summed = is_sum & desc_per_cpu;
+
   always_comb begin
     if (is_bad) begin
       status = ST_BAD_OPCODE;
@@ -137,8 +141,6 @@
       status = config_reject ? ST_CONFIG_REJECTED : ST_OK;
     end else if (!desc_valid) begin
       status = ST_NO_MAP;
-    end else if (is_sum && !desc_per_cpu) begin
-      status = ST_NOT_PERCPU;
     end else if (index >= desc_length) begin
       status = ST_RANGE;
     end else begin
@@ -167,7 +169,7 @@
 
   always_comb begin
     slices = '0;
-    if (is_sum) begin
+    if (summed) begin
       slices = '1;
     end else begin
       slices[slice] = 1'b1;
@@ -194,7 +196,7 @@
   assign second_bank = add_mod(index_low, rotate(base_low, REPLICA_BANK_STEP));
   assign shared_bank = add_mod(index_high, shared_base);
   assign first_bank = shared ? shared_bank : private_bank;
-  assign banks = first_bank | (is_sum ? second_bank : '0);
+  assign banks = first_bank | (summed ? second_bank : '0);
 
   // STAGE-2 REGISTER
   assign load = (take & head_valid) | reread;
@@ -222,7 +224,7 @@
     held_request <= source;
     op_status <= status;
     op_spine <= spine;
-    op_sum <= spine & is_sum;
+    op_sum <= spine & summed;
     op_config <= is_config;
     op_slices <= slices;
     op_banks <= banks;
@@ -231,7 +233,8 @@
     op_region <= region;
   end
 
-  assign op_kind = held_request[REQ_OPCODE_LO+1:REQ_OPCODE_LO];
+  assign op_kind = (held_request[REQ_OPCODE_LO+1:REQ_OPCODE_LO] == KIND_SUM && !op_sum) ? KIND_LOOKUP
+                                                                                  : held_request[REQ_OPCODE_LO+1:REQ_OPCODE_LO];
   assign op_map = held_request[REQ_MAP_HI:REQ_MAP_LO];
   assign op_core = held_request[REQ_CORE_HI:REQ_CORE_LO];
   assign op_tag = held_request[REQ_TAG_HI:REQ_TAG_LO];
