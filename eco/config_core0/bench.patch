--- a/tb/map_engine_tb.sv
+++ b/tb/map_engine_tb.sv
@@ -18,6 +18,10 @@
     bit        exact;     // no contention: the issue cycle is predicted
     int        latency;   // required response edge less acceptance edge, 0 for none
     bit        at_ready;  // must be accepted at the edge at which ready rises after release
+    int        mark;      // acceptance edge kept under this number, 0 for none
+    bit        checked;   // answer must be want_status and want_value
+    bit [2:0]  want_status;
+    bit [63:0] want_value;
   } plan_entry;
 
   typedef struct {
@@ -26,6 +30,9 @@
     int        seq;
     bit        exact;
     int        latency;
+    bit        checked;
+    bit [2:0]  want_status;
+    bit [63:0] want_value;
   } flight_entry;
 
   typedef struct {
@@ -94,6 +101,7 @@
 
   // RUN SETTINGS
   string     test_name;
+  string     then_name;
   int        seed;
   bit        short_run;
   int        trace_word;   // flat model address whose operations are printed, -1 for none
@@ -186,6 +194,10 @@
   int     status_seen [8];
   int     waits_predicted;
   longint wait_longest;
+  int     checked_answers;      // answers held to the bench's own expectation
+  int     configs_other_core;   // CONFIGs from cores 1 to 15 answered
+  int     mark_count;
+  longint mark_edge [int];
 
   // SRAM READS BY EDGE
   bit [SLICES*BANKS-1:0] read_seen [RING];
@@ -266,13 +278,14 @@
     return operand;
   endfunction
 
-  function automatic bit [95:0] config_request(int map, int base, int length, bit per_cpu, bit valid);
-    if (valid && length > 0 && base + length <= (per_cpu ? DEPTH : SHARED)) begin
+  // Only core 0 writes the table, so set-up that relies on the write keeps the default core.
+  function automatic bit [95:0] config_request(int map, int base, int length, bit per_cpu, bit valid, int core = 0);
+    if (core == 0 && valid && length > 0 && base + length <= (per_cpu ? DEPTH : SHARED)) begin
       map_length[map] = length;
       map_per_cpu[map] = per_cpu;
     end
-    if (!valid) map_length[map] = 0;
-    return make_request(OP_CONFIG, map, below(16), below(4096), descriptor(base, length, per_cpu, valid));
+    if (core == 0 && !valid) map_length[map] = 0;
+    return make_request(OP_CONFIG, map, core, below(4096), descriptor(base, length, per_cpu, valid));
   endfunction
 
   function automatic bit [63:0] operand_value();
@@ -356,16 +369,44 @@
   endfunction
 
   // PLANS
-  function automatic void push(int port, bit [95:0] data, int gap = 0, int latency = 0, bit at_ready = 1'b0);
+  function automatic void push_entry(int port, bit [95:0] data, int gap, int latency, bit at_ready, int mark, bit checked,
+                                     bit [2:0] want_status, bit [63:0] want_value);
     plan_entry entry;
     entry.data = data;
     entry.gap = gap;
     entry.exact = exact_mode;
     entry.latency = latency;
     entry.at_ready = at_ready;
+    entry.mark = mark;
+    entry.checked = checked;
+    entry.want_status = want_status;
+    entry.want_value = want_value;
     plan[port].push_back(entry);
   endfunction
 
+  function automatic void push(int port, bit [95:0] data, int gap = 0, int latency = 0, bit at_ready = 1'b0, int mark = 0);
+    push_entry(port, data, gap, latency, at_ready, mark, 1'b0, '0, '0);
+  endfunction
+
+  // The answer is held to status and value here as well as by the model.
+  function automatic void push_expect(int port, bit [95:0] data, int gap, bit [2:0] status, bit [63:0] value, int mark = 0,
+                                      int latency = 0, bit at_ready = 1'b0);
+    push_entry(port, data, gap, latency, at_ready, mark, 1'b1, status, value);
+  endfunction
+
+  // ACCEPTANCE MARKS
+  function automatic int new_mark();
+    mark_count++;
+    return mark_count;
+  endfunction
+
+  function automatic void check_marks(int first, int second, int distance, string what);
+    if (!mark_edge.exists(first) || !mark_edge.exists(second)) fail($sformatf("%s: a marked request was never accepted", what));
+    else if (mark_edge[second] - mark_edge[first] != distance)
+      fail($sformatf("%s: accepted at edges %0d and %0d, not %0d apart as the case needs", what, mark_edge[first], mark_edge[second],
+                     distance));
+  endfunction
+
   // Standard maps: full regions, windows that overlap them, and windows ending at the region's top.
   task automatic push_standard_maps(int port);
     push(port, config_request(0, 0, DEPTH, 1'b1, 1'b1));
@@ -413,6 +454,10 @@
     return access(opcode, map, below(16), random_index(map));
   endfunction
 
+  function automatic int mixed_core();
+    return below(2) == 0 ? 0 : below(16);
+  endfunction
+
   function automatic int mixed_opcode();
     int choice = below(100);
     return choice < 50 ? OP_FETCH_ADD : choice < 70 ? OP_LOOKUP : OP_UPDATE;
@@ -465,11 +510,12 @@
       MIXED: begin
         choice = below(1000);
         if (choice < 10) return make_request(5 + below(3), below(16), below(16), below(4096), random64());
-        if (choice < 25) return config_request(6 + below(2), below(DEPTH), 1 + below(DEPTH), 1'b1, below(8) != 0);
+        // Half the CONFIGs come from core 0, so the table still changes under the traffic.
+        if (choice < 25) return config_request(6 + below(2), below(DEPTH), 1 + below(DEPTH), 1'b1, below(8) != 0, mixed_core());
         if (choice < 30) begin
           // map 8 turns between shared and per-CPU under the SUM_LOOKUPs below
-          if (below(2) == 0) return config_request(8, below(DEPTH), 1 + below(DEPTH), 1'b1, 1'b1);
-          return config_request(8, below(SHARED), 1 + below(SHARED), 1'b0, 1'b1);
+          if (below(2) == 0) return config_request(8, below(DEPTH), 1 + below(DEPTH), 1'b1, 1'b1, mixed_core());
+          return config_request(8, below(SHARED), 1 + below(SHARED), 1'b0, 1'b1, mixed_core());
         end
         if (choice < 70) return access(OP_SUM_LOOKUP, below(9), below(16), below(300));
         map = below(9);
@@ -577,6 +623,14 @@
     if (request.opcode == OP_CONFIG && status == ST_OK)
       note_type(request.map, n - 10, request.operand[CFG_VALID] & request.operand[CFG_PER_CPU]);
     if (core != request.core) fail($sformatf("port %0d tag %0d: core %0d, expected %0d", port, tag, core, request.core));
+    if (flight.checked) begin
+      checked_answers++;
+      if (status != flight.want_status || word[63:0] != flight.want_value)
+        fail($sformatf("port %0d %s accepted at edge %0d answered at %0d: %s 0x%016h, the bench expects %s 0x%016h", port,
+                       describe(request), flight.accept_edge, n, status_name(status), word[63:0], status_name(flight.want_status),
+                       flight.want_value));
+    end
+    if (request.opcode == OP_CONFIG && request.core != 0) configs_other_core++;
     if (flight.latency > 0 && n - flight.accept_edge != flight.latency)
       fail($sformatf("port %0d %s accepted at edge %0d answered at %0d, expected %0d (latency %0d, expected %0d)", port,
                      describe(request), flight.accept_edge, n, flight.accept_edge + flight.latency, n - flight.accept_edge,
@@ -912,6 +966,10 @@
         flight.seq = seq_counter[p]++;
         flight.exact = held[p].exact;
         flight.latency = held[p].latency;
+        flight.checked = held[p].checked;
+        flight.want_status = held[p].want_status;
+        flight.want_value = held[p].want_value;
+        if (held[p].mark > 0) mark_edge[held[p].mark] = n;
         if (held[p].at_ready && n != release_edge + READY_LOW_LAST + 1)
           fail($sformatf("port %0d %s accepted at edge %0d, %0d edges after release, not at %0d", p,
                          describe(unpack_request(flight.data)), n, n - release_edge, READY_LOW_LAST + 1));
@@ -1041,6 +1099,15 @@
   endtask
 
   task automatic initial_reset(int edges, bit random_phase);
+    // A second test in one run (+then=NAME) starts from a reset of its own
+    int resets_before = resets_seen;
+    if (resets_seen > 0) begin
+      drain();
+      apply_reset(edges, random_phase);
+      while (resets_seen == resets_before || reset_low || edge_count < release_edge + READY_LOW_LAST - 1) step();
+      step();
+      return;
+    end
     phase_release = random_phase ? 0.1 + 0.8 * real'(below(1000)) / 1000.0 : 0.25;
     fork
       release_after(edges, phase_release);
@@ -1834,6 +1901,335 @@
              reversed_pairs, slot_exceptions);
   endtask
 
+  task automatic run_test(string name);
+    case (name)
+      "workload": test_workload();
+      "latency": test_latency();
+      "hot_bank": test_hot_bank();
+      "sum_mix": test_sum_mix();
+      "sweep": test_sweep();
+      "deferral_chain": test_deferral_chain();
+      "errors_config": test_errors_config();
+      "resets": test_resets();
+      "random_start": test_random_start();
+      "mixed": test_mixed();
+      "config_cores": test_config_cores();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  // CONFIG FROM CORES OTHER THAN 0
+  // Map 6 is per-CPU at positions 16 to 47 and every replica holds known words there. The bench
+  // keeps those words and the length that core 0 last wrote, and holds the answers behind each
+  // CONFIG to them, so a CONFIG that writes when it must not is seen in the next operations.
+  localparam int PROBE_MAP = 6;
+  localparam int PROBE_BASE = 16;
+  localparam int PROBE_LENGTH = 32;
+
+  bit [63:0] probe_word [16][PROBE_LENGTH];
+  int        probe_length;
+
+  function automatic void probe_lookup(int port, int core, int index, int gap = 0, int mark = 0);
+    bit [95:0] data = access(OP_LOOKUP, PROBE_MAP, core, index);
+    if (index < probe_length) push_expect(port, data, gap, ST_OK, probe_word[core][index], mark);
+    else push_expect(port, data, gap, ST_RANGE, '0, mark);
+  endfunction
+
+  function automatic void probe_fetch_add(int port, int core, int index, int gap = 0, int mark = 0);
+    bit [63:0] operand = operand_value();
+    bit [95:0] data = make_request(OP_FETCH_ADD, PROBE_MAP, core, index, operand);
+    if (index < probe_length) begin
+      push_expect(port, data, gap, ST_OK, probe_word[core][index], mark);
+      probe_word[core][index] += operand;
+    end
+    else push_expect(port, data, gap, ST_RANGE, '0, mark);
+  endfunction
+
+  function automatic void probe_sum(int port, int core, int index, int gap = 0);
+    bit [63:0] total = '0;
+    bit [95:0] data = access(OP_SUM_LOOKUP, PROBE_MAP, core, index);
+    if (index < probe_length) begin
+      for (int c = 0; c < 16; c++) total += probe_word[c][index];
+      push_expect(port, data, gap, ST_OK, total);
+    end
+    else push_expect(port, data, gap, ST_RANGE, '0);
+  endfunction
+
+  // Three probes of the map, one inside the shortest length that core 0 writes, one past it and
+  // one past the full length
+  function automatic void probe_after(int port, int core);
+    probe_lookup(port, core, 8 + below(16));
+    probe_fetch_add(port, core, 24 + below(8));
+    probe_lookup(port, core, PROBE_LENGTH + below(8));
+  endfunction
+
+  // CONFIG of map 6 from core 0, with base 16 and the given length
+  function automatic void probe_config(int port, int length, int gap = 0, int mark = 0);
+    probe_length = length;
+    push_expect(port, make_request(OP_CONFIG, PROBE_MAP, 0, below(4096), descriptor(PROBE_BASE, length, 1'b1, 1'b1)), gap, ST_OK,
+                '0, mark);
+  endfunction
+
+  // CONFIG of map 6 from another core. Every operand would change what the probes see had it been
+  // written: shorter and moved, shared, longer, invalid, and two that no core 0 CONFIG could write.
+  function automatic void rejected_config(int port, int core, int variant, int gap = 0, int mark = 0, int latency = 0,
+                                          bit at_ready = 1'b0);
+    bit [63:0] operand;
+    case (variant % 6)
+      0: operand = descriptor(100, 8, 1'b1, 1'b1);
+      1: operand = descriptor(500, 64, 1'b0, 1'b1);
+      2: operand = descriptor(PROBE_BASE, PROBE_LENGTH + 8, 1'b1, 1'b1);
+      3: operand = descriptor(PROBE_BASE, PROBE_LENGTH, 1'b1, 1'b0);
+      4: operand = descriptor(0, 0, 1'b1, 1'b1);
+      default: operand = descriptor(DEPTH - 4, 8, 1'b1, 1'b1);
+    endcase
+    push_expect(port, make_request(OP_CONFIG, PROBE_MAP, core, below(4096), operand), gap, ST_CONFIG_REJECTED, '0, mark, latency,
+                at_ready);
+  endfunction
+
+  // One request right behind another on a port, the second accepted in the next edge
+  function automatic void pair_ahead(int port, bit [95:0] data, int gap, ref int first);
+    first = new_mark();
+    push(port, data, gap, 0, 1'b0, first);
+  endfunction
+
+  task automatic test_config_cores();
+    int resets_before;
+    int first;
+    int second;
+    int zero_port;
+    int other_port;
+    int core;
+    int pairs [$];
+
+    // a rejected CONFIG as the first request after reset, beside a LOOKUP of its map and then alone
+    probe_length = 0;
+    rejected_config(0, 5, 0, 0, 0, 0, 1'b1);
+    push_expect(1, access(OP_LOOKUP, PROBE_MAP, 5, 3), 0, ST_NO_MAP, '0, 0, 0, 1'b1);
+    initial_reset(4, 1'b0);
+    drain(200);
+    resets_before = resets_seen;
+    apply_reset(3, 1'b0);
+    while (resets_seen == resets_before || reset_low) step();
+    rejected_config(1, 11, 1, 0, 0, 13, 1'b1);
+    push_expect(1, access(OP_LOOKUP, PROBE_MAP, 11, 3), 0, ST_NO_MAP, '0);
+    drain(200);
+    push_expect(0, access(OP_LOOKUP, PROBE_MAP, 0, 3), 0, ST_NO_MAP, '0);
+    drain(200);
+
+    // known words in every replica, then map 6 over them
+    configure_standard();
+    for (int c = 0; c < 16; c++)
+      for (int index = 0; index < PROBE_LENGTH; index++) begin
+        probe_word[c][index] = random64() | 64'd1;
+        push(c % 2, make_request(OP_UPDATE, 0, c, PROBE_BASE + index, probe_word[c][index]));
+      end
+    probe_config(0, PROBE_LENGTH);
+    drain();
+
+    // every core other than 0 on both ports, the old descriptor probed right behind
+    for (int port = 0; port < 2; port++) begin
+      for (core = 1; core < 16; core++) begin
+        rejected_config(port, core, core + port, 2);
+        probe_after(port, core);
+        probe_sum(port, core, below(PROBE_LENGTH));
+      end
+      drain();
+    end
+
+    // back to back on one port, alone and with the other port busy on a shared word
+    for (int pass = 0; pass < 4; pass++) begin
+      int port = pass % 2;
+      if (pass >= 2) begin
+        hot_index = SHARED - 1 - below(16);
+        traffic[1 - port] = HOT_SHARED;
+        run_cycles(20);
+      end
+
+      // another core ahead of core 0
+      pair_ahead(port, access(OP_FETCH_ADD, 0, 5, 200), 2, first);
+      second = new_mark();
+      probe_config(port, 24, 0, second);
+      pairs.push_back(first);
+      pairs.push_back(second);
+      probe_after(port, 5);
+
+      pair_ahead(port, make_request(5 + below(3), PROBE_MAP, 8, below(4096), random64()), 0, first);
+      second = new_mark();
+      probe_config(port, PROBE_LENGTH, 0, second);
+      pairs.push_back(first);
+      pairs.push_back(second);
+      probe_after(port, 8);
+
+      pair_ahead(port, access(OP_SUM_LOOKUP, 0, 6, 201), 0, first);
+      second = new_mark();
+      probe_config(port, 24, 0, second);
+      pairs.push_back(first);
+      pairs.push_back(second);
+      probe_after(port, 6);
+
+      pair_ahead(port, make_request(OP_UPDATE, 0, 10, 202, random64()), 0, first);
+      second = new_mark();
+      probe_config(port, PROBE_LENGTH, 0, second);
+      pairs.push_back(first);
+      pairs.push_back(second);
+      probe_after(port, 10);
+
+      // a rejected CONFIG ahead of core 0
+      first = new_mark();
+      rejected_config(port, 3, 2, 0, first);
+      second = new_mark();
+      probe_config(port, 24, 0, second);
+      pairs.push_back(first);
+      pairs.push_back(second);
+      probe_after(port, 3);
+
+      first = new_mark();
+      rejected_config(port, 13, 0, 0, first);
+      second = new_mark();
+      probe_config(port, PROBE_LENGTH, 0, second);
+      pairs.push_back(first);
+      pairs.push_back(second);
+      probe_after(port, 13);
+
+      // core 0 ahead of another core: every opcode, and CONFIGs that write and that are rejected
+      pair_ahead(port, access(OP_LOOKUP, 0, 0, 203), 0, first);
+      second = new_mark();
+      rejected_config(port, 7, 2, 0, second);
+      pairs.push_back(first);
+      pairs.push_back(second);
+      probe_after(port, 7);
+
+      pair_ahead(port, make_request(OP_UPDATE, 0, 0, 204, random64()), 0, first);
+      second = new_mark();
+      rejected_config(port, 12, 1, 0, second);
+      pairs.push_back(first);
+      pairs.push_back(second);
+      probe_after(port, 12);
+
+      pair_ahead(port, access(OP_FETCH_ADD, 0, 0, 205), 0, first);
+      second = new_mark();
+      rejected_config(port, 1, 3, 0, second);
+      pairs.push_back(first);
+      pairs.push_back(second);
+      probe_after(port, 1);
+
+      pair_ahead(port, access(OP_SUM_LOOKUP, 0, 0, 206), 0, first);
+      second = new_mark();
+      rejected_config(port, 14, 5, 0, second);
+      pairs.push_back(first);
+      pairs.push_back(second);
+      probe_after(port, 14);
+
+      pair_ahead(port, make_request(5 + below(3), PROBE_MAP, 0, below(4096), random64()), 0, first);
+      second = new_mark();
+      rejected_config(port, 2, 4, 0, second);
+      pairs.push_back(first);
+      pairs.push_back(second);
+      probe_after(port, 2);
+
+      first = new_mark();
+      probe_config(port, 24, 0, first);
+      second = new_mark();
+      rejected_config(port, 9, 3, 0, second);
+      pairs.push_back(first);
+      pairs.push_back(second);
+      probe_after(port, 9);
+
+      first = new_mark();
+      probe_config(port, PROBE_LENGTH, 0, first);
+      second = new_mark();
+      rejected_config(port, 15, 0, 0, second);
+      pairs.push_back(first);
+      pairs.push_back(second);
+      probe_after(port, 15);
+
+      first = new_mark();
+      push_expect(port, make_request(OP_CONFIG, PROBE_MAP, 0, below(4096), descriptor(DEPTH - 4, 8, 1'b1, 1'b1)), 0,
+                  ST_CONFIG_REJECTED, '0, first);
+      second = new_mark();
+      rejected_config(port, 4, 1, 0, second);
+      pairs.push_back(first);
+      pairs.push_back(second);
+      probe_after(port, 4);
+
+      // other opcodes from cores 1 to 15 right behind a CONFIG, written or rejected
+      first = new_mark();
+      probe_config(port, 24, 0, first);
+      second = new_mark();
+      probe_lookup(port, 11, 8 + below(16), 0, second);
+      pairs.push_back(first);
+      pairs.push_back(second);
+      probe_fetch_add(port, 13, below(24));
+      probe_sum(port, 15, below(24));
+
+      first = new_mark();
+      rejected_config(port, 6, 2, 0, first);
+      second = new_mark();
+      probe_fetch_add(port, 6, 24 + below(8), 0, second);
+      pairs.push_back(first);
+      pairs.push_back(second);
+      probe_lookup(port, 10, 8 + below(16));
+      probe_config(port, PROBE_LENGTH);
+      probe_after(port, 0);
+      drain();
+    end
+    for (int k = 0; k < pairs.size(); k += 2) check_marks(pairs[k], pairs[k + 1], 1, "back-to-back pair");
+
+    // CONFIGs on both ports in one cycle, one from core 0 and one from core 7, both orders of ports,
+    // with up to three pairs of LOOKUPs ahead to move the priority. Behind the CONFIG of core 7 only
+    // positions whose answer both lengths agree on are probed, since it may issue first.
+    for (int k = 0; k < 8; k++) begin
+      zero_port = k % 2;
+      other_port = 1 - zero_port;
+      for (int j = 0; j < k / 2; j++) begin
+        push(0, access(OP_LOOKUP, 1, below(16), below(SHARED)), j == 0 ? 3 : 0);
+        push(1, access(OP_LOOKUP, 1, below(16), below(SHARED)), j == 0 ? 3 : 0);
+      end
+      first = new_mark();
+      second = new_mark();
+      probe_config(zero_port, probe_length == PROBE_LENGTH ? 24 : PROBE_LENGTH, k < 2 ? 3 : 0, first);
+      rejected_config(other_port, 7, k % 3 == 0 ? 0 : 2, k < 2 ? 3 : 0, second);
+      pairs.push_back(first);
+      pairs.push_back(second);
+      probe_lookup(zero_port, 2, 8 + below(24));
+      probe_fetch_add(zero_port, 2, 24 + below(8));
+      probe_lookup(other_port, 7, 8 + below(16));
+      probe_lookup(other_port, 7, PROBE_LENGTH + below(8));
+      probe_fetch_add(other_port, 7, 8 + below(16));
+      drain();
+      probe_after(k % 2, 4);
+      drain();
+    end
+    for (int k = 0; k < 16; k += 2) check_marks(pairs[pairs.size() - 16 + k], pairs[pairs.size() - 15 + k], 0, "CONFIG pair");
+    if (probe_length != PROBE_LENGTH) probe_config(0, PROBE_LENGTH, 2);
+    drain();
+
+    // a rejected CONFIG in the middle of operations on map 6 on the other port, with odd cores
+    // behind the CONFIG and even cores on the other port so that no word is shared between ports
+    for (int k = 0; k < 12; k++) begin
+      int config_port = k % 2;
+      int stream_port = 1 - config_port;
+      core = 1 + 2 * below(8);
+      for (int j = 0; j < 8; j++) begin
+        int stream_core = 2 * below(8);
+        case (j % 3)
+          0: probe_lookup(stream_port, stream_core, 8 + below(24), j == 0 ? 3 : 0);
+          1: probe_fetch_add(stream_port, stream_core, below(PROBE_LENGTH));
+          default: probe_lookup(stream_port, stream_core, PROBE_LENGTH + below(8));
+        endcase
+      end
+      first = new_mark();
+      rejected_config(config_port, core, k, 3 + k % 4, first);
+      probe_lookup(config_port, core, 8 + below(24));
+      drain();
+    end
+
+    $display("config cores: %0d CONFIGs from cores 1 to 15, %0d answers checked by the bench, %0d CONFIG_REJECTED in all",
+             configs_other_core, checked_answers, status_seen[ST_CONFIG_REJECTED]);
+    if (configs_other_core < 2 * 15) fail("fewer CONFIGs from cores 1 to 15 than the cases need");
+  endtask
+
   // MAIN
   initial begin
     rst_n = 1'b0;
@@ -1905,6 +2301,9 @@
     sum_type_changes = 0;
     waits_predicted = 0;
     wait_longest = 0;
+    checked_answers = 0;
+    configs_other_core = 0;
+    mark_count = 0;
     hot_index = 0;
     hot_core = 0;
 
@@ -1919,19 +2318,11 @@
     model = new();
     $display("test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);
 
-    case (test_name)
-      "workload": test_workload();
-      "latency": test_latency();
-      "hot_bank": test_hot_bank();
-      "sum_mix": test_sum_mix();
-      "sweep": test_sweep();
-      "deferral_chain": test_deferral_chain();
-      "errors_config": test_errors_config();
-      "resets": test_resets();
-      "random_start": test_random_start();
-      "mixed": test_mixed();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    run_test(test_name);
+    if ($value$plusargs("then=%s", then_name)) begin
+      $display("then test %s", then_name);
+      run_test(then_name);
+    end
 
     for (int p = 0; p < 2; p++)
       if (flight_order[p].size() > 0) fail($sformatf("port %0d: %0d requests never answered", p, flight_order[p].size()));
