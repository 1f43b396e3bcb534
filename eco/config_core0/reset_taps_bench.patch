--- a/tb/map_engine_tb.sv
+++ b/tb/map_engine_tb.sv
@@ -120,6 +120,7 @@
   longint first_reset_edge;
   bit     reset_handled;     // drops done for the latest reset
   longint accepts_since_reset;
+  bit     short_reset_allowed;   // set by reset_minimum alone
 
   // DRIVER
   plan_entry plan [2][$];
@@ -227,7 +228,8 @@
     else if (rst_n === 1'b1 && reset_low) begin
       reset_low = 1'b0;
       release_edge = edge_count;
-      if (edge_count - reset_edge < 3) fail($sformatf("reset held for %0d edges, under the minimum of 3", edge_count - reset_edge));
+      if (edge_count - reset_edge < 3 && !short_reset_allowed)
+        fail($sformatf("reset held for %0d edges, under the minimum of 3", edge_count - reset_edge));
     end
     if (edge_count > edge_limit) begin
       $display("BENCH FAIL watchdog: %0d edges passed in test %s", edge_count, test_name);
@@ -1870,6 +1872,7 @@
     reset_in_traffic(3 + below(6), 1'b1, WORKLOAD, 1'b0);
     reset_in_traffic(3, 1'b1, SUM_MIX, 1'b0);
     $display("resets: %0d, requests dropped %0d", resets_seen, dropped_total);
+    test_reset_minimum();
   endtask
 
   task automatic test_random_start();
@@ -1882,6 +1885,94 @@
     $display("resets: %0d, requests dropped %0d", resets_seen, dropped_total);
   endtask
 
+  // MINIMUM RESET
+  // rst_n is asynchronous, so sync1 may take a 3-edge pulse low at its middle edge alone, or at two of
+  // its edges. Each pulse meets every map valid, slice 0 full of known words, and a request held on
+  // both ports from the fall of ready.
+  localparam int HELD_MAP = 3;
+  localparam int HELD_INDEX = 200;
+
+  task automatic fill_for_reset();
+    push(0, config_request(0, 0, DEPTH, 1'b1, 1'b1));
+    push(0, config_request(1, 0, SHARED, 1'b0, 1'b1));
+    for (int m = 2; m < 16; m++) push(m % 2, config_request(m, 8 * m, 8, m % 2 == 0, 1'b1));
+    drain();
+
+    // both replicas of slice 0 and its shared stripe
+    for (int position = 0; position < DEPTH; position++) begin
+      push(0, make_request(OP_UPDATE, 0, 0, position, 64'(1000 + position)));
+      push(1, make_request(OP_UPDATE, 0, 1, position, 64'(2000 + position)));
+    end
+    for (int position = 0; position < SHARED; position += SLICES)
+      push(position / SLICES % 2, make_request(OP_UPDATE, 1, below(16), position, 64'(5000 + position)));
+    drain();
+  endtask
+
+  task automatic reset_with_held_requests(int edges);
+    int resets_before = resets_seen;
+    int held [2];
+
+    // A pulse of one or two edges stands for a 3-edge pulse whose end edges sync1 took high.
+    short_reset_allowed = edges < 3;
+    apply_reset(edges, 1'b0);
+
+    // presented from edge A + 3, where ready has fallen
+    while (resets_seen == resets_before || edge_count < reset_edge + 1) step();
+    held[0] = new_mark();
+    held[1] = new_mark();
+    push(0, config_request(HELD_MAP, 0, DEPTH, 1'b1, 1'b1), 0, 0, 1'b0, held[0]);
+    push(1, make_request(OP_UPDATE, HELD_MAP, 0, HELD_INDEX, 64'd777), 0, 0, 1'b0, held[1]);
+
+    // nothing answers before edge 154, the first answer of a request taken at edge 141
+    do begin
+      step();
+      for (int p = 0; p < 2; p++)
+        if (response_valid[p] === 1'b1 && edge_count + 1 >= reset_edge + 4)
+          fail($sformatf("rsp%0d_valid high at edge %0d after a reset of %0d edges, before any request taken after it could answer", p,
+                         edge_count + 1, edges));
+    end while (reset_low || edge_count + 1 < release_edge + READY_LOW_LAST + 13);
+    short_reset_allowed = 1'b0;
+
+    for (int p = 0; p < 2; p++) begin
+      if (!mark_edge.exists(held[p]))
+        fail($sformatf("port %0d: request held from the fall of ready not taken by edge %0d after a reset of %0d edges", p,
+                       edge_count + 1 - release_edge, edges));
+      else if (mark_edge[held[p]] != release_edge + READY_LOW_LAST + 1)
+        fail($sformatf("port %0d: request held from the fall of ready taken at edge %0d after release, not %0d (reset of %0d edges)", p,
+                       mark_edge[held[p]] - release_edge, READY_LOW_LAST + 1, edges));
+    end
+    drain();
+  endtask
+
+  // Every descriptor that no request has written since the reset is invalid, and every word reads 0
+  // except the one that the held UPDATE may have written, which the model checks.
+  task automatic read_back_cleared();
+    for (int m = 0; m < 16; m++)
+      if (m != HELD_MAP) push_expect(m % 2, access(OP_LOOKUP, m, below(16), below(8)), 0, ST_NO_MAP, '0);
+    drain();
+    push(0, config_request(0, 0, DEPTH, 1'b1, 1'b1));
+    push(0, config_request(1, 0, SHARED, 1'b0, 1'b1));
+    drain();
+
+    for (int position = 0; position < DEPTH; position++) begin
+      if (position == HELD_INDEX) push(0, access(OP_SUM_LOOKUP, 0, below(16), position));
+      else push_expect(0, access(OP_SUM_LOOKUP, 0, below(16), position), 0, ST_OK, '0);
+    end
+    for (int position = 0; position < SHARED; position++)
+      push_expect(position < SHARED / 2 + DEPTH / 2 ? 1 : 0, access(OP_LOOKUP, 1, below(16), position), 0, ST_OK, '0);
+    drain(4000);
+  endtask
+
+  task automatic test_reset_minimum();
+    initial_reset(4, 1'b0);
+    for (int edges = 1; edges <= 3; edges++) begin
+      fill_for_reset();
+      reset_with_held_requests(edges);
+      read_back_cleared();
+    end
+    $display("minimum resets: %0d resets, %0d answers checked by the bench", resets_seen, checked_answers);
+  endtask
+
   task automatic test_mixed();
     initial_reset(4, 1'b0);
     configure_standard();
@@ -1911,6 +2002,7 @@
       "deferral_chain": test_deferral_chain();
       "errors_config": test_errors_config();
       "resets": test_resets();
+      "reset_minimum": test_reset_minimum();
       "random_start": test_random_start();
       "mixed": test_mixed();
       "config_cores": test_config_cores();
@@ -2270,6 +2362,7 @@
     resets_seen = 0;
     first_reset_edge = 0;
     reset_handled = 1'b1;
+    short_reset_allowed = 1'b0;
     accepts_since_reset = 0;
     driving = 1'b0;
     exact_mode = 1'b0;
