--- a/tb/map_ref_model.sv
+++ b/tb/map_ref_model.sv
@@ -110,15 +110,17 @@
     // STATUS
     function bit [2:0] status_of(map_request request);
       if (request.opcode > OP_CONFIG) return ST_BAD_OPCODE;
-      if (request.opcode == OP_CONFIG) return config_status(request.operand);
+      if (request.opcode == OP_CONFIG) return config_status(request.core, request.operand);
       if (!valid[request.map]) return ST_NO_MAP;
       if (request.index >= length[request.map]) return ST_RANGE;
       return ST_OK;
     endfunction
 
-    function bit [2:0] config_status(bit [63:0] operand);
+    // Cores 1 to 15 may not write the table, whatever the operand
+    function bit [2:0] config_status(bit [3:0] core, bit [63:0] operand);
       int unsigned new_base = operand[CFG_BASE_HI:CFG_BASE_LO];
       int unsigned new_length = operand[CFG_LENGTH_HI:CFG_LENGTH_LO];
+      if (core != 0) return ST_CONFIG_REJECTED;
       if (!operand[CFG_VALID]) return ST_OK;
       if (new_length == 0 || new_base + new_length > capacity(operand[CFG_PER_CPU])) return ST_CONFIG_REJECTED;
       return ST_OK;
