--- a/tb/map_engine_tb.sv
+++ b/tb/map_engine_tb.sv
@@ -37,6 +37,7 @@
     bit        exact;
     bit [2:0]  status;
     bit [63:0] value;
+    bit        summed;
   } answer_entry;
 
   // DUT
@@ -141,6 +142,16 @@
   longint last_sum_issue [2];
   longint older_sum_issue [2];
 
+  // MAP TYPES BY ISSUE CYCLE
+  // A SUM_LOOKUP with OK is a summed read only if its map is per-CPU in its issue cycle. The answered
+  // CONFIGs give that type, each from the cycle after its own issue cycle.
+  typedef struct {
+    longint issue;
+    bit     per_cpu;
+  } type_change;
+
+  type_change type_changes [16][$];
+
   // BENCH-SIDE MAP TABLE, FOR STIMULUS ONLY
   int map_length [16];
   bit map_per_cpu [16];
@@ -154,6 +165,7 @@
   longint window_cycles;
   longint window_accepts;
   longint window_sums;
+  longint window_shared_sums;
   longint window_start_edge;
   longint window_end_edge;
   int     same_word_pairs;
@@ -165,6 +177,12 @@
   int     fa_latency_min;
   int     sr_latency_max;
   int     sr_latency_min;
+  int     shared_sum_latency_max;
+  int     shared_sum_latency_min;
+  int     shared_sum_passes;    // shared SUM_LOOKUP answered one cycle ahead of an older summed read
+  int     summed_total;
+  int     shared_sum_total;     // SUM_LOOKUPs of shared maps answered with OK
+  int     sum_type_changes;     // SUM_LOOKUPs whose map changed type between acceptance and issue
   int     status_seen [8];
   int     waits_predicted;
   longint wait_longest;
@@ -371,18 +389,24 @@
   localparam int MIXED = 8;
   localparam int DISJOINT = 9;
   localparam int NEAR_HOT = 10;
+  localparam int HOT_SHARED_SUM = 11;
 
   int hot_index;
   int hot_core;
   int bank_percpu [$];   // core * 4096 + position
   int bank_shared [$];
   int sum_positions [4];
+  int shared_sum_positions [4];
 
   function automatic bit [95:0] workload_request();
     int choice = below(1000);
     int map;
     int opcode;
     if (choice < 2) return access(OP_SUM_LOOKUP, 0, below(16), random_index(0));
+    if (choice < 12) begin
+      map = 1 + 2 * below(3);
+      return access(OP_SUM_LOOKUP, map, below(16), random_index(map));
+    end
     opcode = choice < 122 ? OP_LOOKUP : choice < 242 ? OP_UPDATE : OP_FETCH_ADD;
     choice = below(100);
     map = choice < 45 ? 0 : choice < 90 ? 1 : 2 + below(4);
@@ -402,6 +426,7 @@
       WORKLOAD: return workload_request();
       HOT_SHARED: return access(OP_FETCH_ADD, 1, below(16), hot_index);
       HOT_PERCPU: return access(OP_FETCH_ADD, 0, hot_core, hot_index);
+      HOT_SHARED_SUM: return access(below(3) == 0 ? OP_SUM_LOOKUP : OP_FETCH_ADD, 1, below(16), hot_index);
       NEAR_HOT: begin
         // one port on the hot word, the other on a word of the same bank, and now and then on the hot word
         if (port == 0 || below(4) == 0) return access(OP_FETCH_ADD, 1, below(16), hot_index);
@@ -417,12 +442,17 @@
       SUM_MIX: begin
         choice = below(100);
         if (choice < 8) return access(OP_SUM_LOOKUP, 0, below(16), sum_positions[below(4)]);
-        if (choice < 68) return access(OP_FETCH_ADD, 0, below(16), sum_positions[below(4)]);
+        if (choice < 14) return access(OP_SUM_LOOKUP, 1, below(16), shared_sum_positions[below(4)]);
+        if (choice < 66) return access(OP_FETCH_ADD, 0, below(16), sum_positions[below(4)]);
+        if (choice < 74) return access(OP_FETCH_ADD, 1, below(16), shared_sum_positions[below(4)]);
         if (choice < 83) return access(OP_FETCH_ADD, 1, below(16), random_index(1));
         if (choice < 93) return access(OP_LOOKUP, 0, below(16), sum_positions[below(4)]);
         return access(OP_UPDATE, 0, below(16), sum_positions[below(4)]);
       end
-      LOAD_MAP2: return access(below(3) == 0 ? OP_LOOKUP : OP_FETCH_ADD, 2, below(4), below(DEPTH / 4));
+      LOAD_MAP2: begin
+        choice = below(4);
+        return access(choice == 0 ? OP_LOOKUP : choice == 1 ? OP_SUM_LOOKUP : OP_FETCH_ADD, 2, below(4), below(DEPTH / 4));
+      end
       ALIAS: begin
         choice = below(100);
         if (choice < 50) begin
@@ -436,7 +466,11 @@
         choice = below(1000);
         if (choice < 10) return make_request(5 + below(3), below(16), below(16), below(4096), random64());
         if (choice < 25) return config_request(6 + below(2), below(DEPTH), 1 + below(DEPTH), 1'b1, below(8) != 0);
-        if (choice < 30) return config_request(8, below(SHARED), 1 + below(SHARED), 1'b0, 1'b1);
+        if (choice < 30) begin
+          // map 8 turns between shared and per-CPU under the SUM_LOOKUPs below
+          if (below(2) == 0) return config_request(8, below(DEPTH), 1 + below(DEPTH), 1'b1, 1'b1);
+          return config_request(8, below(SHARED), 1 + below(SHARED), 1'b0, 1'b1);
+        end
         if (choice < 70) return access(OP_SUM_LOOKUP, below(9), below(16), below(300));
         map = below(9);
         return access(below(4) == 0 ? OP_LOOKUP : 1 + below(2), map, below(16), below(8) == 0 ? below(4096) : random_index(map));
@@ -451,10 +485,37 @@
     endcase
   endfunction
 
+  // MAP TYPE AT ISSUE
+  function automatic void note_type(int map, longint issue, bit per_cpu);
+    type_change change;
+    change.issue = issue;
+    change.per_cpu = per_cpu;
+    type_changes[map].push_back(change);
+    while (type_changes[map].size() > 1 && type_changes[map][1].issue < issue - RING) void'(type_changes[map].pop_front());
+  endfunction
+
+  function automatic bit per_cpu_at(int map, longint cycle);
+    bit per_cpu = 1'b0;
+    for (int k = 0; k < type_changes[map].size(); k++) begin
+      if (type_changes[map][k].issue < cycle) per_cpu = type_changes[map][k].per_cpu;
+    end
+    return per_cpu;
+  endfunction
+
+  // A SUM_LOOKUP answered with OK at edge n issued at n - 12 if its map was per-CPU then, or at n - 10
+  // if it was shared then. Where a CONFIG changed the type in cycle n - 12 or n - 11, only one of the
+  // two can hold, because nothing issues beside a CONFIG or in the cycle after it. A type that fits
+  // neither is caught when the cycle is checked.
+  function automatic bit answered_summed(map_request request, bit [2:0] status, longint n);
+    if (request.opcode != OP_SUM_LOOKUP || status != ST_OK) return 1'b0;
+    if (per_cpu_at(request.map, n - 12) == per_cpu_at(request.map, n - 10)) return per_cpu_at(request.map, n - 12);
+    return per_cpu_at(request.map, n - 11);
+  endfunction
+
   // RESPONSE CHECKS
-  function automatic void record_answer(int port, flight_entry flight, longint response_edge, bit [2:0] status, bit [63:0] value);
+  function automatic void record_answer(int port, flight_entry flight, longint response_edge, bit [2:0] status, bit [63:0] value,
+                                        bit summed);
     map_request request = unpack_request(flight.data);
-    bit summed = request.opcode == OP_SUM_LOOKUP && status == ST_OK;
     longint issue = response_edge - (summed ? 12 : 10);
     int slot = int'(issue % RING);
     answer_entry answer;
@@ -470,6 +531,7 @@
     answer.exact = flight.exact;
     answer.status = status;
     answer.value = value;
+    answer.summed = summed;
     if (ring_cycle[slot] != issue) begin
       if (ring_count[slot] != 0) fail($sformatf("bench ring slot for issue cycle %0d was not processed", ring_cycle[slot]));
       ring_cycle[slot] = issue;
@@ -492,6 +554,11 @@
     flight_entry flight;
     map_request request;
     int position;
+    bit summed;
+
+    // status 3 stays reserved
+    if (status == ST_NOT_PERCPU)
+      fail($sformatf("port %0d: reserved status 3 returned at edge %0d with tag %0d and value 0x%016h", port, n, tag, word[63:0]));
 
     if (sum_due_edge[port] == n && tag != sum_due_tag[port]) begin
       fail($sformatf("port %0d: SUM_LOOKUP tag %0d was due at edge %0d, one edge after the request behind it, but tag %0d came",
@@ -506,6 +573,9 @@
 
     flight = in_flight[port][tag];
     request = unpack_request(flight.data);
+    summed = answered_summed(request, status, n);
+    if (request.opcode == OP_CONFIG && status == ST_OK)
+      note_type(request.map, n - 10, request.operand[CFG_VALID] & request.operand[CFG_PER_CPU]);
     if (core != request.core) fail($sformatf("port %0d tag %0d: core %0d, expected %0d", port, tag, core, request.core));
     if (flight.latency > 0 && n - flight.accept_edge != flight.latency)
       fail($sformatf("port %0d %s accepted at edge %0d answered at %0d, expected %0d (latency %0d, expected %0d)", port,
@@ -513,20 +583,23 @@
                      flight.latency));
 
     // Issue order with its one exception: the answer of a non-summed request may pass an older
-    // SUM_LOOKUP that issued one cycle earlier, which must then answer in the next edge.
+    // summed read that issued one cycle earlier, which must then answer in the next edge. A SUM_LOOKUP
+    // of a shared map is no summed read, so nothing passes it.
     position = -1;
     foreach (flight_order[port][i]) if (flight_order[port][i] == tag) position = i;
     if (sum_due_edge[port] == n) begin
-      if (status != ST_OK || request.opcode != OP_SUM_LOOKUP)
-        fail($sformatf("port %0d tag %0d: SUM_LOOKUP due at edge %0d answered with status %s", port, tag, n, status_name(status)));
+      if (!summed)
+        fail($sformatf("port %0d tag %0d: summed read due at edge %0d answered with status %s%s", port, tag, n, status_name(status),
+                       status == ST_OK ? " as a SUM_LOOKUP of a shared map" : ""));
       sum_due_edge[port] = -1;
     end
     else if (position == 1) begin
       map_request older = unpack_request(in_flight[port][flight_order[port][0]].data);
-      if (older.opcode == OP_SUM_LOOKUP && !(request.opcode == OP_SUM_LOOKUP && status == ST_OK)) begin
+      if (older.opcode == OP_SUM_LOOKUP && per_cpu_at(older.map, n - 11) && !summed) begin
         sum_due_edge[port] = n + 1;
         sum_due_tag[port] = flight_order[port][0];
         slot_exceptions++;
+        if (request.opcode == OP_SUM_LOOKUP) shared_sum_passes++;
       end
       else fail($sformatf("port %0d tag %0d answered at edge %0d ahead of older tag %0d (%s): two responses claim one slot or order is lost",
                           port, tag, n, flight_order[port][0], describe(older)));
@@ -535,7 +608,7 @@
       fail($sformatf("port %0d tag %0d answered at edge %0d ahead of %0d older requests (oldest tag %0d): responses lost or out of order",
                      port, tag, n, position, flight_order[port][0]));
 
-    record_answer(port, flight, n, status, word[63:0]);
+    record_answer(port, flight, n, status, word[63:0], summed);
     in_flight[port].delete(tag);
     if (position >= 0) flight_order[port].delete(position);
   endfunction
@@ -621,6 +694,7 @@
     map_request requests [];
     map_result observed [];
     map_result expected [];
+    bit summed_at_issue [];
     int order [];
     int kept;
     int sums;
@@ -646,6 +720,7 @@
 
     requests = new[count];
     observed = new[count];
+    summed_at_issue = new[count];
     sums = 0;
     configs = 0;
     for (int i = 0; i < count; i++) begin
@@ -653,7 +728,17 @@
       requests[i] = unpack_request(answer.data);
       observed[i].status = answer.status;
       observed[i].value = answer.value;
-      if (requests[i].opcode == OP_SUM_LOOKUP && answer.status == ST_OK) sums++;
+      summed_at_issue[i] = model.summed(requests[i]);
+      if (answer.summed != summed_at_issue[i])
+        fail($sformatf("port %0d %s answered at edge %0d as a %s read, but its map is %s in issue cycle %0d", answer.port,
+                       describe(requests[i]), answer.response_edge, answer.summed ? "summed" : "non-summed",
+                       model.per_cpu[requests[i].map] ? "per-CPU" : "shared", cycle));
+      if (summed_at_issue[i]) sums++;
+      if (requests[i].opcode == OP_SUM_LOOKUP && answer.status == ST_OK) begin
+        if (summed_at_issue[i]) summed_total++;
+        else shared_sum_total++;
+        if (per_cpu_at(requests[i].map, answer.accept_edge) != model.per_cpu[requests[i].map]) sum_type_changes++;
+      end
       if (requests[i].opcode == OP_CONFIG) configs++;
       for (int j = 0; j < i; j++)
         if (ring[slot][j].port == answer.port)
@@ -699,7 +784,7 @@
     for (int i = 0; i < count; i++) begin
       answer_entry answer = ring[slot][i];
       int p = answer.port;
-      bit summed = requests[i].opcode == OP_SUM_LOOKUP && answer.status == ST_OK;
+      bit summed = answer.summed;
       int latency = int'(answer.response_edge - answer.accept_edge);
       longint arrival = answer.accept_edge + 3;
       if (answer.seq <= last_seq[p])
@@ -722,6 +807,10 @@
           if (latency > sr_latency_max) sr_latency_max = latency;
           if (latency < sr_latency_min) sr_latency_min = latency;
         end
+        if (cycle == answer.accept_edge + 3 && requests[i].opcode == OP_SUM_LOOKUP && answer.status == ST_OK && !summed) begin
+          if (latency > shared_sum_latency_max) shared_sum_latency_max = latency;
+          if (latency < shared_sum_latency_min) shared_sum_latency_min = latency;
+        end
       end
 
       // A request reaches the issue stage 3 edges after acceptance, or one cycle after the request ahead of it issued.
@@ -749,7 +838,8 @@
       foreach (flight_order[p][i]) begin
         flight_entry flight = in_flight[p][flight_order[p][i]];
         map_request request = unpack_request(flight.data);
-        if (flight.exact && flight.accept_edge + (request.opcode == OP_SUM_LOOKUP ? 15 : 13) <= reset_edge + 3)
+        bit summed = request.opcode == OP_SUM_LOOKUP && per_cpu_at(request.map, flight.accept_edge + 3);
+        if (flight.exact && flight.accept_edge + (summed ? 15 : 13) <= reset_edge + 3)
           fail($sformatf("port %0d %s accepted at edge %0d: no response by edge %0d, reset sampled at %0d", p, describe(request),
                          flight.accept_edge, reset_edge + 3, reset_edge));
         dropped_total++;
@@ -759,6 +849,7 @@
       sum_due_edge[p] = -1;
     end
     clear_marks.push_back(reset_edge - 6);
+    for (int m = 0; m < 16; m++) note_type(m, reset_edge, 1'b0);
   endfunction
 
   // ONE CYCLE
@@ -832,7 +923,10 @@
         accepts_since_reset++;
         if (window_open) begin
           window_accepts++;
-          if (flight.data[REQ_OPCODE_HI:REQ_OPCODE_LO] == OP_SUM_LOOKUP) window_sums++;
+          if (flight.data[REQ_OPCODE_HI:REQ_OPCODE_LO] == OP_SUM_LOOKUP) begin
+            if (map_per_cpu[flight.data[REQ_MAP_HI:REQ_MAP_LO]]) window_sums++;
+            else window_shared_sums++;
+          end
         end
       end
     end
@@ -985,12 +1079,16 @@
     $display("FIGURE ops_per_cycle %0.4f", rate);
     $display("FIGURE steady_start_ns %0.1f", real'(window_start_edge) * period_ns);
     $display("FIGURE steady_end_ns %0.1f", real'(window_end_edge) * period_ns);
-    $display("steady window: %0d requests in %0d cycles, %0d SUM_LOOKUP", window_accepts, window_cycles, window_sums);
+    $display("steady window: %0d requests in %0d cycles, %0d summed reads, %0d SUM_LOOKUP of shared maps", window_accepts,
+             window_cycles, window_sums, window_shared_sums);
     if (rate < 1.984) fail($sformatf("throughput %0.4f operations per cycle, under 1.984", rate));
-    if (real'(window_sums) > 0.003 * real'(window_accepts)) fail("bench sent too many SUM_LOOKUPs in the steady window");
+    if (real'(window_sums) > 0.003 * real'(window_accepts)) fail("bench sent too many summed reads in the steady window");
+    if (window_shared_sums == 0) fail("no SUM_LOOKUP of a shared map in the steady window");
   endtask
 
   task automatic test_latency();
+    int cycle;
+    int index;
     initial_reset(4, 1'b0);
     configure_standard();
     run_cycles(20);
@@ -1031,14 +1129,55 @@
     push(0, access(OP_LOOKUP, 0, 12, below(DEPTH)));
     push(0, access(OP_LOOKUP, 0, 13, below(DEPTH)));
     drain();
+
+    // SUM_LOOKUPs of shared maps, the farthest pair first, then the windows and out of range
+    for (int s = SLICES - 1; s >= 0; s--) push(s % 2, access(OP_SUM_LOOKUP, 1, below(16), SLICES * below(SHARED / SLICES) + s), 16);
+    push(0, access(OP_SUM_LOOKUP, 3, below(16), below(300)), 16);
+    push(1, access(OP_SUM_LOOKUP, 5, below(16), below(48)), 16);
+    push(0, access(OP_SUM_LOOKUP, 5, below(16), 48), 16);
+    push(1, access(OP_SUM_LOOKUP, 3, below(16), 300 + below(100)), 16);
+    drain();
+
+    // a shared SUM_LOOKUP one cycle behind a summed read on its port, which it passes, and two cycles
+    // behind, where it waits a cycle; then a summed read right behind a shared one
+    for (int k = 0; k < 4; k++) begin
+      push(k % 2, access(OP_SUM_LOOKUP, 0, below(16), below(DEPTH)), 20);
+      if (k >= 2) push(k % 2, access(OP_LOOKUP, 0, 12 + below(4), below(DEPTH)));
+      push(k % 2, access(OP_SUM_LOOKUP, 1, below(16), below(SHARED)));
+      push(k % 2, access(OP_FETCH_ADD, 1, below(16), below(SHARED)));
+      drain();
+      push(k % 2, access(OP_SUM_LOOKUP, 1 + 2 * below(3), below(16), below(48)), 20);
+      push(k % 2, access(OP_SUM_LOOKUP, 0, below(16), below(DEPTH)));
+      push(k % 2, access(OP_LOOKUP, 1, below(16), below(SHARED)));
+      drain();
+    end
+
+    // one cycle on both ports: shared beside summed, two shared, shared beside a write of its word
+    cycle = 0;
+    for (int k = 0; k < 4; k++) begin
+      index = below(SHARED);
+      place(cycle, k % 2, access(OP_SUM_LOOKUP, 1, below(16), below(SHARED)));
+      place(cycle, 1 - k % 2, access(OP_SUM_LOOKUP, 0, below(16), below(DEPTH)));
+      place(cycle + 16, 0, access(OP_SUM_LOOKUP, 1, below(16), index));
+      place(cycle + 16, 1, access(OP_SUM_LOOKUP, 1, below(16), k < 2 ? index : below(SHARED)));
+      place(cycle + 32, k % 2, access(OP_SUM_LOOKUP, 1, below(16), index));
+      place(cycle + 32, 1 - k % 2, access(k < 2 ? OP_FETCH_ADD : OP_UPDATE, 1, below(16), index));
+      cycle += 48;
+    end
+    push_schedule();
+    drain();
     exact_mode = 1'b0;
 
     $display("FIGURE fa_latency_cycles %0d", fa_latency_max);
     $display("FIGURE sr_latency_cycles %0d", sr_latency_max);
-    $display("latency: FETCH_ADD %0d to %0d, SUM_LOOKUP %0d to %0d, %0d predicted waits", fa_latency_min, fa_latency_max,
-             sr_latency_min, sr_latency_max, waits_predicted);
+    $display("FIGURE shared_sum_latency_cycles %0d", shared_sum_latency_max);
+    $display("latency: FETCH_ADD %0d to %0d, summed read %0d to %0d, shared SUM_LOOKUP %0d to %0d, %0d predicted waits",
+             fa_latency_min, fa_latency_max, sr_latency_min, sr_latency_max, shared_sum_latency_min, shared_sum_latency_max,
+             waits_predicted);
     if (fa_latency_min != 13 || fa_latency_max != 13) fail($sformatf("FETCH_ADD latency %0d to %0d, not 13", fa_latency_min, fa_latency_max));
-    if (sr_latency_min != 15 || sr_latency_max != 15) fail($sformatf("SUM_LOOKUP latency %0d to %0d, not 15", sr_latency_min, sr_latency_max));
+    if (sr_latency_min != 15 || sr_latency_max != 15) fail($sformatf("summed read latency %0d to %0d, not 15", sr_latency_min, sr_latency_max));
+    if (shared_sum_latency_min != 13 || shared_sum_latency_max != 13)
+      fail($sformatf("shared SUM_LOOKUP latency %0d to %0d, not 13", shared_sum_latency_min, shared_sum_latency_max));
     if (fa_latency_max > 16 || sr_latency_max > 19) fail("latency over its limit of 16 or 19");
     if (waits_predicted == 0) fail("no SUM_LOOKUP slot wait was exercised");
   endtask
@@ -1055,6 +1194,13 @@
     drain();
     push(0, access(OP_LOOKUP, 1, 0, hot_index));
 
+    // FETCH_ADDs and SUM_LOOKUPs of one shared word from both ports
+    hot_index = below(SHARED);
+    traffic[0] = HOT_SHARED_SUM;
+    traffic[1] = HOT_SHARED_SUM;
+    run_cycles(200);
+    drain();
+
     hot_core = below(16);
     hot_index = below(DEPTH);
     traffic[0] = HOT_PERCPU;
@@ -1095,6 +1241,16 @@
       drain();
     end
 
+    // FETCH_ADDs and SUM_LOOKUPs of one shared word back to back on one port
+    for (int k = 0; k < 8; k++) begin
+      int index = below(SHARED);
+      int map = k < 4 ? 1 : 3;
+      if (map == 3) index = below(300);
+      for (int j = 0; j < 6; j++)
+        push(k % 2, make_request(j % 2 == 1 ? OP_SUM_LOOKUP : OP_FETCH_ADD, map, below(16), index, 64'(j + 1)), j == 0 ? 2 : 0);
+      drain();
+    end
+
     // UPDATE on port 1, then a SUM_LOOKUP of its word two cycles later beside a LOOKUP in one of its banks.
     // Each pass flips priority once, so every other SUM_LOOKUP is the deferred one.
     for (int k = 0; k < 8; k++) begin
@@ -1232,6 +1388,52 @@
     end
     push_schedule();
     drain(4000);
+
+    // SUM_LOOKUP of a shared word at distances 1 to 3 behind a FETCH_ADD of it, across ports and on
+    // one port, and a FETCH_ADD in the cycle after one
+    cycle = 0;
+    for (int k = 0; k < 64; k++) begin
+      slice = order[k] / BANKS;
+      bank = order[k] % BANKS;
+      first = bank_word(slice, bank, 2);
+      for (int across = 0; across < 2; across++)
+        for (int port = 0; port < 2; port++)
+          for (int distance = 1; distance <= 3; distance++) begin
+            place(cycle, port, word_access(OP_FETCH_ADD, first));
+            place(cycle + distance, across == 1 ? 1 - port : port, word_access(OP_SUM_LOOKUP, first));
+            cycle += distance + 1;
+          end
+      place(cycle, k % 2, word_access(OP_SUM_LOOKUP, first));
+      place(cycle + 1, 1 - k % 2, word_access(OP_FETCH_ADD, first));
+      cycle += 2;
+    end
+    push_schedule();
+    drain(4000);
+
+    // A shared SUM_LOOKUP uses its own bank alone. A same-word pair reserves bank X, and in the next
+    // cycle a shared SUM_LOOKUP meets a request of the other port to X, which is deferred, so neither
+    // waits. X runs over the other banks of the SUM_LOOKUP's slice and over its bank in the other slices.
+    cycle = 0;
+    for (int k = 0; k < 64; k++) begin
+      int sum_port = k % 2;
+      slice = order[k] / BANKS;
+      bank = order[k] % BANKS;
+      first = bank_word(slice, bank, 2);
+      for (int j = 0; j < BANKS + SLICES; j++) begin
+        int other_slice = j < BANKS ? slice : j - BANKS;
+        int other_bank = j < BANKS ? j : bank;
+        if (other_slice == slice && other_bank == bank) continue;
+        other = bank_word(other_slice, other_bank, below(3));
+        place(cycle, 0, word_access(OP_FETCH_ADD, other));
+        place(cycle, 1, word_access(OP_FETCH_ADD, other));
+        place(cycle + 1, sum_port, word_access(OP_SUM_LOOKUP, first));
+        place(cycle + 1, 1 - sum_port, word_access(OP_LOOKUP, other));
+        sum_port = 1 - sum_port;
+        cycle += 3;
+      end
+    end
+    push_schedule();
+    drain(4000);
     exact_mode = 1'b0;
   endtask
 
@@ -1278,19 +1480,22 @@
     drain(6000);
   endtask
 
-  // SUM_LOOKUP of every position of map 0 reads all sixteen replicas, and map 1 is the whole shared region.
+  // SUM_LOOKUP of every position of map 0 reads all sixteen replicas, and map 1 is the whole shared region,
+  // read by LOOKUP and SUM_LOOKUP in turn.
   task automatic read_back_all();
     for (int position = 0; position < DEPTH; position++) push(0, access(OP_SUM_LOOKUP, 0, below(16), position));
     for (int position = 0; position < SHARED; position++)
-      push(position < SHARED / 2 + DEPTH / 2 ? 1 : 0, access(OP_LOOKUP, 1, below(16), position));
+      push(position < SHARED / 2 + DEPTH / 2 ? 1 : 0, access(position % 2 == 0 ? OP_LOOKUP : OP_SUM_LOOKUP, 1, below(16), position));
     drain(4000);
   endtask
 
   task automatic test_sum_mix();
     int position;
+    int shared_position;
     initial_reset(4, 1'b0);
     configure_standard();
     for (int k = 0; k < 4; k++) sum_positions[k] = below(DEPTH);
+    for (int k = 0; k < 4; k++) shared_sum_positions[k] = below(SHARED);
 
     traffic[0] = SUM_MIX;
     traffic[1] = SUM_MIX;
@@ -1326,9 +1531,44 @@
     end
     drain();
 
-    $display("summed reads: %0d answers ahead of an older SUM_LOOKUP, %0d SUM_LOOKUP and write pairs in one issue cycle, %0d same-word pairs",
-             slot_exceptions, sum_write_pairs, same_word_pairs);
-    if (slot_exceptions == 0) fail("no non-summed request answered one cycle ahead of a SUM_LOOKUP");
+    // shared SUM_LOOKUP right behind a summed read on its port, and requests right behind it,
+    // alone and on both ports at once
+    for (int k = 0; k < 6; k++) begin
+      int port = k % 2;
+      position = sum_positions[below(4)];
+      shared_position = shared_sum_positions[below(4)];
+      push(port, access(OP_SUM_LOOKUP, 0, 0, position), 6);
+      push(port, access(OP_SUM_LOOKUP, 1, below(16), shared_position));
+      push(port, access(OP_FETCH_ADD, 1, below(16), shared_position));
+      push(port, access(OP_SUM_LOOKUP, 1, below(16), shared_position));
+      push(port, access(OP_LOOKUP, 1, below(16), shared_position));
+      push(port, access(OP_SUM_LOOKUP, 0, 0, position));
+    end
+    drain();
+    for (int k = 0; k < 6; k++) begin
+      position = sum_positions[below(4)];
+      shared_position = shared_sum_positions[below(4)];
+      for (int p = 0; p < 2; p++) begin
+        push(p, access(OP_SUM_LOOKUP, p == k % 2 ? 0 : 1, 0, p == k % 2 ? position : shared_position), 6);
+        push(p, access(OP_SUM_LOOKUP, 1, below(16), shared_position));
+        push(p, access(p == 0 ? OP_UPDATE : OP_FETCH_ADD, 1, below(16), shared_position), k % 3);
+      end
+    end
+    drain();
+
+    // shared SUM_LOOKUP on one port against writes to its word on the other
+    for (int k = 0; k < 12; k++) begin
+      shared_position = shared_sum_positions[below(4)];
+      push(k % 2, access(OP_SUM_LOOKUP, 1, below(16), shared_position), 5);
+      push(1 - k % 2, access(OP_FETCH_ADD, 1, below(16), shared_position), 5);
+      push(1 - k % 2, access(OP_UPDATE, 1, below(16), shared_position));
+    end
+    drain();
+
+    $display("summed reads: %0d answers ahead of an older summed read (%0d of them shared SUM_LOOKUPs), %0d SUM_LOOKUP and write pairs in one issue cycle, %0d same-word pairs",
+             slot_exceptions, shared_sum_passes, sum_write_pairs, same_word_pairs);
+    if (slot_exceptions == 0) fail("no non-summed request answered one cycle ahead of a summed read");
+    if (shared_sum_passes == 0) fail("no shared SUM_LOOKUP answered one cycle ahead of a summed read");
   endtask
 
   task automatic test_errors_config();
@@ -1356,6 +1596,10 @@
       push(p, access(OP_SUM_LOOKUP, 1, 2, 3), 2);
       push(p, access(OP_SUM_LOOKUP, 1, 2, 4095), 2);
       push(p, access(OP_SUM_LOOKUP, 11, 2, 4095), 2);
+      push(p, access(OP_SUM_LOOKUP, 5, 2, 47), 2);
+      push(p, access(OP_SUM_LOOKUP, 5, 2, 48), 2);
+      push(p, access(OP_SUM_LOOKUP, 3, 2, 299), 2);
+      push(p, access(OP_SUM_LOOKUP, 3, 2, 300), 2);
       push(p, access(OP_FETCH_ADD, 4, 2, 6), 2);
       push(p, access(OP_UPDATE, 4, 2, 4095), 2);
       push(p, access(OP_SUM_LOOKUP, 4, 2, 6), 2);
@@ -1374,15 +1618,17 @@
       push(p, config_request(11, SHARED - 1, 1, 1'b0, 1'b1), 2);
       push(p, access(OP_UPDATE, 11, 9, 0), 2);
       push(p, access(OP_UPDATE, 11, 9, 1), 2);
+      push(p, access(OP_SUM_LOOKUP, 11, 9, 0), 2);
+      push(p, access(OP_SUM_LOOKUP, 11, 9, 1), 2);
       push(p, config_request(10, 0, 0, 1'b1, 1'b0), 2);
       push(p, access(OP_LOOKUP, 10, 0, 0), 2);
       push(p, config_request(10, 0, 0, 1'b0, 1'b0), 2);
       drain();
     end
     for (int code = 0; code < 6; code++)
-      if (status_seen[code] == 0) fail($sformatf("status %s never returned", status_name(3'(code))));
-    $display("status codes: OK %0d, RANGE %0d, NO_MAP %0d, NOT_PERCPU %0d, BAD_OPCODE %0d, CONFIG_REJECTED %0d", status_seen[0],
-             status_seen[1], status_seen[2], status_seen[3], status_seen[4], status_seen[5]);
+      if (code != ST_NOT_PERCPU && status_seen[code] == 0) fail($sformatf("status %s never returned", status_name(3'(code))));
+    $display("status codes: OK %0d, RANGE %0d, NO_MAP %0d, BAD_OPCODE %0d, CONFIG_REJECTED %0d", status_seen[0], status_seen[1],
+             status_seen[2], status_seen[4], status_seen[5]);
 
     // CONFIG two cycles behind a SUM_LOOKUP of its own port, the other port idle
     for (int k = 0; k < 4; k++) begin
@@ -1431,20 +1677,46 @@
       drain();
     end
 
-    // CONFIG under full load on the other port, then the rewritten map from both ports
+    // CONFIG turning map 15 between shared and per-CPU, with a SUM_LOOKUP of it one or two cycles behind
+    // on its port and a request one cycle behind on the other. The one accepted a cycle after the CONFIG
+    // is read again after it, and both issue in the same cycle, as summed reads or LOOKUPs by the new type.
+    for (int k = 0; k < 8; k++) begin
+      int port = k % 2;
+      int base_shared = below(SHARED - 32);
+      int base_percpu = below(DEPTH - 32);
+      int behind = k / 4;
+      per_cpu = k / 2 % 2;
+      index = below(32);
+      core = below(16);
+      push(port, config_request(15, per_cpu ? base_shared : base_percpu, 32, !per_cpu, 1'b1));
+      push(port, make_request(OP_UPDATE, 1, core, base_shared + index, random64()));
+      push(1 - port, make_request(OP_UPDATE, 0, core, base_percpu + index, random64()));
+      push(1 - port, make_request(OP_UPDATE, 0, (core + 7) % 16, base_percpu + index, random64()));
+      drain();
+      push(port, config_request(15, per_cpu ? base_percpu : base_shared, 32, per_cpu, 1'b1), 2, 13);
+      push(port, access(OP_SUM_LOOKUP, 15, core, index), behind, (per_cpu ? 16 : 14) - behind);
+      push(1 - port, access(per_cpu ? OP_FETCH_ADD : OP_SUM_LOOKUP, 15, (core + 7) % 16, index), 3, 14);
+      drain();
+    end
+
+    // CONFIG under full load on the other port, then the rewritten map from both ports.
+    // SUM_LOOKUPs right behind each CONFIG wait with it at the index stage.
     for (int p = 0; p < 2; p++) begin
       traffic[1 - p] = LOAD_MAP2;
       run_cycles(40);
       push(p, config_request(2, 30, DEPTH / 4, 1'b1, 1'b1));
+      push(p, access(OP_SUM_LOOKUP, 2, below(4), below(DEPTH / 4)));
       for (int k = 0; k < 8; k++) push(p, access(below(2) == 0 ? OP_LOOKUP : OP_FETCH_ADD, 2, below(4), below(DEPTH / 4)));
       run_cycles(40);
       push(p, config_request(2, 700, DEPTH / 4, 1'b0, 1'b1));
+      push(p, access(OP_SUM_LOOKUP, 2, below(4), below(DEPTH / 4)));
       for (int k = 0; k < 8; k++) push(p, access(OP_FETCH_ADD, 2, below(4), below(DEPTH / 4)));
       run_cycles(40);
       push(p, config_request(2, 0, 0, 1'b0, 1'b0));
       push(p, access(OP_LOOKUP, 2, 0, 0));
       run_cycles(30);
       push(p, config_request(2, DEPTH / 4 + 32, DEPTH / 4, 1'b1, 1'b1));
+      push(p, access(OP_SUM_LOOKUP, 2, below(4), below(DEPTH / 4)));
       run_cycles(30);
       traffic[1 - p] = IDLE;
       drain();
@@ -1547,6 +1819,7 @@
     initial_reset(4, 1'b0);
     configure_standard();
     for (int k = 0; k < 4; k++) sum_positions[k] = below(DEPTH);
+    for (int k = 0; k < 4; k++) shared_sum_positions[k] = below(SHARED);
     traffic[0] = MIXED;
     traffic[1] = SUM_MIX;
     run_cycles(600);
@@ -1557,7 +1830,7 @@
     traffic[1] = MIXED;
     run_cycles(600);
     drain();
-    $display("mixed: %0d same-word pairs, %0d resolved port 1 first, %0d answers ahead of a SUM_LOOKUP", same_word_pairs,
+    $display("mixed: %0d same-word pairs, %0d resolved port 1 first, %0d answers ahead of a summed read", same_word_pairs,
              reversed_pairs, slot_exceptions);
   endtask
 
@@ -1612,6 +1885,7 @@
     window_cycles = 0;
     window_accepts = 0;
     window_sums = 0;
+    window_shared_sums = 0;
     window_start_edge = 0;
     window_end_edge = 0;
     same_word_pairs = 0;
@@ -1623,6 +1897,12 @@
     fa_latency_min = 1000;
     sr_latency_max = 0;
     sr_latency_min = 1000;
+    shared_sum_latency_max = 0;
+    shared_sum_latency_min = 1000;
+    shared_sum_passes = 0;
+    summed_total = 0;
+    shared_sum_total = 0;
+    sum_type_changes = 0;
     waits_predicted = 0;
     wait_longest = 0;
     hot_index = 0;
@@ -1659,6 +1939,8 @@
       if (ring_count[s] != 0) fail($sformatf("answers of issue cycle %0d were never checked", ring_cycle[s]));
     $display("%0d requests accepted, %0d answered, %0d dropped by reset, %0d edges, longest wait at the issue stage %0d cycles",
              accepted_total, answered_total, dropped_total, edge_count, wait_longest);
+    $display("SUM_LOOKUP with OK: %0d summed reads, %0d of shared maps, %0d of maps that changed type between acceptance and issue",
+             summed_total, shared_sum_total, sum_type_changes);
     if (READ_CHECK) begin
       $display("SRAM reads: %0d for operations, %0d for sweep rows, %0d of dropped requests beside a reset", reads_for_operations,
                reads_for_sweep, reads_beside_reset);
--- a/tb/map_ref_model.sv
+++ b/tb/map_ref_model.sv
@@ -112,7 +112,6 @@
       if (request.opcode > OP_CONFIG) return ST_BAD_OPCODE;
       if (request.opcode == OP_CONFIG) return config_status(request.operand);
       if (!valid[request.map]) return ST_NO_MAP;
-      if (request.opcode == OP_SUM_LOOKUP && !per_cpu[request.map]) return ST_NOT_PERCPU;
       if (request.index >= length[request.map]) return ST_RANGE;
       return ST_OK;
     endfunction
@@ -125,6 +124,11 @@
       return ST_OK;
     endfunction
 
+    // A SUM_LOOKUP of a shared map is a LOOKUP of its word, so only one of a per-CPU map is a summed read.
+    function bit summed(map_request request);
+      return request.opcode == OP_SUM_LOOKUP && status_of(request) == ST_OK && per_cpu[request.map];
+    endfunction
+
     // Flat word address of an OK non-summed operation
     function int address_of(map_request request);
       int position = int'(base[request.map]) + int'(request.index);
@@ -137,7 +141,7 @@
       addresses.delete();
       writes = request.opcode == OP_UPDATE || request.opcode == OP_FETCH_ADD;
       if (status_of(request) != ST_OK || request.opcode == OP_CONFIG) return;
-      if (request.opcode == OP_SUM_LOOKUP) begin
+      if (summed(request)) begin
         int position = int'(base[request.map]) + int'(request.index);
         for (int c = 0; c < CORES; c++) addresses.push_back(c * DEPTH + position);
       end
@@ -197,7 +201,9 @@
         end
         OP_SUM_LOOKUP: begin
           int position = int'(base[request.map]) + int'(request.index);
-          for (int c = 0; c < CORES; c++) result.value += words[c * DEPTH + position];
+          if (per_cpu[request.map])
+            for (int c = 0; c < CORES; c++) result.value += words[c * DEPTH + position];
+          else result.value = words[address_of(request)];
         end
         default: begin
           address = address_of(request);
