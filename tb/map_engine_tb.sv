`timescale 1ns/1ps

module map_engine_tb;

  import map_pkg::*;
  import map_ref_model_pkg::*;

  localparam int DEPTH = REPLICA_DEPTH;
  localparam int SHARED = SHARED_DEPTH;
  localparam int RING = 64;
  localparam int RESPONSE_TIMEOUT = 100;
  localparam int READY_LOW_LAST = 140;   // ready is low at edges 1 to 140 after release
  localparam int WAIT_LIMIT = 4;         // cycles a request may wait at the issue stage

  typedef struct {
    bit [95:0] data;
    int        gap;       // idle cycles before the request is presented
    bit        exact;     // no contention: the issue cycle is predicted
    int        latency;   // required response edge less acceptance edge, 0 for none
    bit        at_ready;  // must be accepted at the edge at which ready rises after release
  } plan_entry;

  typedef struct {
    bit [95:0] data;
    longint    accept_edge;
    int        seq;
    bit        exact;
    int        latency;
  } flight_entry;

  typedef struct {
    int        port;
    bit [95:0] data;
    longint    accept_edge;
    longint    response_edge;
    int        seq;
    bit        exact;
    bit [2:0]  status;
    bit [63:0] value;
  } answer_entry;

  // DUT
  logic        clk;
  logic        rst_n;
  logic        request_valid [2];
  logic [95:0] request_data [2];
  logic        request_ready [2];
  logic        response_valid [2];
  logic [79:0] response_data [2];
  logic [19:0] scan_out;

  map_engine dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .req0_valid (request_valid[0]),
    .req0_ready (request_ready[0]),
    .req0_data  (request_data[0]),
    .req1_valid (request_valid[1]),
    .req1_ready (request_ready[1]),
    .req1_data  (request_data[1]),
    .rsp0_valid (response_valid[0]),
    .rsp0_data  (response_data[0]),
    .rsp1_valid (response_valid[1]),
    .rsp1_data  (response_data[1]),
    .scan_en    (1'b0),
    .scan_in    (20'd0),
    .scan_out   (scan_out)
  );

  // SRAM READ ENABLES
  // Sign-off builds this bench without BENCH_READ_CHECK, because its bench may not reach
  // inside the design and must also run on netlists. make bench defines it.
  logic [SLICES*BANKS-1:0] read_enable;   // bit slice * BANKS + bank

`ifdef BENCH_READ_CHECK
  localparam bit READ_CHECK = 1'b1;

  for (genvar b = 0; b < BANKS; b++) begin : g_read_enable
    assign read_enable[0 * BANKS + b] = dut.u_slice_l0.g_bank[b].u_bank.u_sram.u_sram.ren_in;
    assign read_enable[1 * BANKS + b] = dut.u_slice_r0.g_bank[b].u_bank.u_sram.u_sram.ren_in;
    assign read_enable[2 * BANKS + b] = dut.u_slice_l1.g_bank[b].u_bank.u_sram.u_sram.ren_in;
    assign read_enable[3 * BANKS + b] = dut.u_slice_r1.g_bank[b].u_bank.u_sram.u_sram.ren_in;
    assign read_enable[4 * BANKS + b] = dut.u_slice_l2.g_bank[b].u_bank.u_sram.u_sram.ren_in;
    assign read_enable[5 * BANKS + b] = dut.u_slice_r2.g_bank[b].u_bank.u_sram.u_sram.ren_in;
    assign read_enable[6 * BANKS + b] = dut.u_slice_l3.g_bank[b].u_bank.u_sram.u_sram.ren_in;
    assign read_enable[7 * BANKS + b] = dut.u_slice_r3.g_bank[b].u_bank.u_sram.u_sram.ren_in;
  end
`else
  localparam bit READ_CHECK = 1'b0;

  assign read_enable = '0;
`endif

  // RUN SETTINGS
  string     test_name;
  int        seed;
  bit        short_run;
  int        trace_word;   // flat model address whose operations are printed, -1 for none
  real       period_ns;
  longint    edge_limit;
  bit [63:0] rng;

  map_ref_model model;

  // EDGE AND RESET TRACKING
  longint edge_count;
  bit     reset_low;
  longint reset_edge;        // edge A, first sampled low
  longint release_edge;      // edge 0, first sampled high after a reset
  int     resets_seen;
  longint first_reset_edge;
  bit     reset_handled;     // drops done for the latest reset
  longint accepts_since_reset;

  // DRIVER
  plan_entry plan [2][$];
  bit        holding [2];
  plan_entry held [2];
  int        wait_left [2];
  bit        tag_given [2];
  int        next_tag [2];
  int        traffic [2];
  bit        driving;
  bit        exact_mode;

  // REQUESTS IN FLIGHT AND ANSWERS
  flight_entry in_flight [2][int];
  int          flight_order [2][$];  // tags in acceptance order
  int          seq_counter [2];
  longint      sum_due_edge [2];     // an older SUM_LOOKUP must answer at this edge
  int          sum_due_tag [2];
  answer_entry ring [RING][4];
  int          ring_count [RING];
  longint      ring_cycle [RING];
  longint      clear_marks [$];

  // ISSUE BOOKKEEPING
  int     last_seq [2];
  longint last_issue [2];
  bit     last_issue_known [2];
  longint last_sum_issue [2];
  longint older_sum_issue [2];

  // BENCH-SIDE MAP TABLE, FOR STIMULUS ONLY
  int map_length [16];
  bit map_per_cpu [16];

  // COUNTERS
  int     errors;
  int     accepted_total;
  int     answered_total;
  int     dropped_total;
  bit     window_open;
  longint window_cycles;
  longint window_accepts;
  longint window_sums;
  longint window_start_edge;
  longint window_end_edge;
  int     same_word_pairs;
  int     reversed_pairs;
  int     sum_write_pairs;
  int     slot_exceptions;      // non-summed answer one cycle ahead of an older SUM_LOOKUP
  int     config_loaded;        // CONFIGs issued while the other port had a request in the same or next issue cycle
  int     fa_latency_max;
  int     fa_latency_min;
  int     sr_latency_max;
  int     sr_latency_min;
  int     status_seen [8];
  int     waits_predicted;
  longint wait_longest;

  // SRAM READS BY EDGE
  bit [SLICES*BANKS-1:0] read_seen [RING];
  bit [SLICES*BANKS-1:0] read_claimed [RING];
  longint                read_edge [RING];
  longint                reads_for_sweep;
  longint                reads_for_operations;
  longint                reads_beside_reset;     // dropped requests, whose issue cycles are unknown

  // CLOCK
  initial begin
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Edges are counted here and the reset is sampled as the engine's synchronizer sees it.
  // Stimulus changes at falling edges and rst_n never changes at a rising edge.
  always @(posedge clk) begin
    edge_count = edge_count + 1;
    if (rst_n === 1'b0 && !reset_low) begin
      reset_low = 1'b1;
      reset_edge = edge_count;
      reset_handled = 1'b0;
      resets_seen = resets_seen + 1;
      if (resets_seen == 1) first_reset_edge = edge_count;
    end
    else if (rst_n === 1'b1 && reset_low) begin
      reset_low = 1'b0;
      release_edge = edge_count;
      if (edge_count - reset_edge < 3) fail($sformatf("reset held for %0d edges, under the minimum of 3", edge_count - reset_edge));
    end
    if (edge_count > edge_limit) begin
      $display("BENCH FAIL watchdog: %0d edges passed in test %s", edge_count, test_name);
      $finish;
    end
  end

  // REPORTING
  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("MISMATCH edge %0d: %s", edge_count, text);
    if (errors == 31) $display("MISMATCH further mismatches not printed");
  endfunction

  // RANDOM NUMBERS
  // An own generator keeps the stimulus fixed by +seed, whatever seeds the simulator gets.
  function automatic bit [63:0] random64();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng;
  endfunction

  function automatic int below(int limit);
    return int'(random64() % 64'(limit));
  endfunction

  // REQUEST WORDS
  function automatic bit [95:0] make_request(int opcode, int map, int core, int index, bit [63:0] operand);
    bit [95:0] data;
    data = '0;
    data[REQ_OPCODE_HI:REQ_OPCODE_LO] = 3'(opcode);
    data[REQ_MAP_HI:REQ_MAP_LO] = 4'(map);
    data[REQ_CORE_HI:REQ_CORE_LO] = 4'(core);
    data[REQ_INDEX_HI:REQ_INDEX_LO] = 12'(index);
    data[63:0] = operand;
    return data;
  endfunction

  // Unused descriptor bits are filled with noise, since CONFIG must ignore them.
  function automatic bit [63:0] descriptor(int base, int length, bit per_cpu, bit valid);
    bit [63:0] operand;
    operand = random64();
    operand[CFG_BASE_HI:CFG_BASE_LO] = 12'(base);
    operand[CFG_LENGTH_HI:CFG_LENGTH_LO] = 12'(length);
    operand[CFG_PER_CPU] = per_cpu;
    operand[CFG_VALID] = valid;
    return operand;
  endfunction

  function automatic bit [95:0] config_request(int map, int base, int length, bit per_cpu, bit valid);
    if (valid && length > 0 && base + length <= (per_cpu ? DEPTH : SHARED)) begin
      map_length[map] = length;
      map_per_cpu[map] = per_cpu;
    end
    if (!valid) map_length[map] = 0;
    return make_request(OP_CONFIG, map, below(16), below(4096), descriptor(base, length, per_cpu, valid));
  endfunction

  function automatic bit [63:0] operand_value();
    case (below(4))
      0: return 64'(below(16));
      1: return '1 - 64'(below(4));
      default: return random64();
    endcase
  endfunction

  function automatic bit [95:0] access(int opcode, int map, int core, int index);
    return make_request(opcode, map, core, index, operand_value());
  endfunction

  function automatic int random_index(int map);
    return map_length[map] > 0 ? below(map_length[map]) : below(4096);
  endfunction

  // Bank of a word, from the slice's layout: word w of a slice sits in bank w mod BANKS.
  function automatic int percpu_bank_key(int core, int position);
    int word = (core % 2) * DEPTH + position;
    return (core / 2) * 16 + word % BANKS;
  endfunction

  function automatic int shared_bank_key(int position);
    int word = 2 * DEPTH + position / SLICES;
    return (position % SLICES) * 16 + word % BANKS;
  endfunction

  // A random word of one slice and bank, through map 0 (a replica) or map 1 (the shared stripe).
  // Region 0 and 1 are the replicas of cores 2s and 2s+1, region 2 is the shared stripe.
  typedef struct {
    int map;
    int core;
    int index;
  } word_place;

  function automatic word_place bank_word(int slice, int bank, int region);
    word_place target;
    int first;
    if (region < 2) begin
      first = ((bank - region * DEPTH) % BANKS + BANKS) % BANKS;
      target.map = 0;
      target.core = 2 * slice + region;
      target.index = first + BANKS * below((DEPTH - first + BANKS - 1) / BANKS);
      if (percpu_bank_key(target.core, target.index) != slice * 16 + bank) fail("bench placed a replica word in the wrong bank");
    end
    else begin
      first = ((bank - 2 * DEPTH) % BANKS + BANKS) % BANKS;
      target.map = 1;
      target.core = below(16);
      target.index = SLICES * (first + BANKS * below((DEPTH - first + BANKS - 1) / BANKS)) + slice;
      if (shared_bank_key(target.index) != slice * 16 + bank) fail("bench placed a shared word in the wrong bank");
    end
    return target;
  endfunction

  function automatic bit [95:0] word_access(int opcode, word_place target);
    return access(opcode, target.map, target.core, target.index);
  endfunction

  // CYCLE SCHEDULES
  // Requests are placed in given cycles on each port and then pushed with the gaps between them,
  // so both ports start in the same cycle and keep their relative timing while ready stays high.
  bit [95:0] schedule [2][int];

  function automatic void place(int cycle, int port, bit [95:0] data);
    if (schedule[port].exists(cycle)) fail($sformatf("bench placed two requests in cycle %0d of port %0d", cycle, port));
    schedule[port][cycle] = data;
  endfunction

  function automatic void push_schedule();
    for (int p = 0; p < 2; p++) begin
      int previous = -1;
      foreach (schedule[p][c]) begin
        push(p, schedule[p][c], c - previous - 1);
        previous = c;
      end
      schedule[p].delete();
    end
  endfunction

  // PLANS
  function automatic void push(int port, bit [95:0] data, int gap = 0, int latency = 0, bit at_ready = 1'b0);
    plan_entry entry;
    entry.data = data;
    entry.gap = gap;
    entry.exact = exact_mode;
    entry.latency = latency;
    entry.at_ready = at_ready;
    plan[port].push_back(entry);
  endfunction

  // Standard maps: full regions, windows that overlap them, and windows ending at the region's top.
  task automatic push_standard_maps(int port);
    push(port, config_request(0, 0, DEPTH, 1'b1, 1'b1));
    push(port, config_request(1, 0, SHARED, 1'b0, 1'b1));
    push(port, config_request(2, DEPTH / 4 + 32, DEPTH / 4, 1'b1, 1'b1));
    push(port, config_request(3, SHARED - 548, 300, 1'b0, 1'b1));
    push(port, config_request(4, DEPTH - 6, 6, 1'b1, 1'b1));
    push(port, config_request(5, SHARED - 48, 48, 1'b0, 1'b1));
  endtask

  // TRAFFIC GENERATORS
  // A port with an empty plan takes its next request from its generator, so the port stays busy.
  localparam int IDLE = 0;
  localparam int WORKLOAD = 1;
  localparam int HOT_SHARED = 2;
  localparam int HOT_PERCPU = 3;
  localparam int BANK_SET = 4;
  localparam int SUM_MIX = 5;
  localparam int LOAD_MAP2 = 6;
  localparam int ALIAS = 7;
  localparam int MIXED = 8;
  localparam int DISJOINT = 9;
  localparam int NEAR_HOT = 10;

  int hot_index;
  int hot_core;
  int bank_percpu [$];   // core * 4096 + position
  int bank_shared [$];
  int sum_positions [4];

  function automatic bit [95:0] workload_request();
    int choice = below(1000);
    int map;
    int opcode;
    if (choice < 2) return access(OP_SUM_LOOKUP, 0, below(16), random_index(0));
    opcode = choice < 122 ? OP_LOOKUP : choice < 242 ? OP_UPDATE : OP_FETCH_ADD;
    choice = below(100);
    map = choice < 45 ? 0 : choice < 90 ? 1 : 2 + below(4);
    return access(opcode, map, below(16), random_index(map));
  endfunction

  function automatic int mixed_opcode();
    int choice = below(100);
    return choice < 50 ? OP_FETCH_ADD : choice < 70 ? OP_LOOKUP : OP_UPDATE;
  endfunction

  function automatic bit [95:0] generate_request(int port);
    int choice;
    int map;
    int entry;
    case (traffic[port])
      WORKLOAD: return workload_request();
      HOT_SHARED: return access(OP_FETCH_ADD, 1, below(16), hot_index);
      HOT_PERCPU: return access(OP_FETCH_ADD, 0, hot_core, hot_index);
      NEAR_HOT: begin
        // one port on the hot word, the other on a word of the same bank, and now and then on the hot word
        if (port == 0 || below(4) == 0) return access(OP_FETCH_ADD, 1, below(16), hot_index);
        return access(OP_FETCH_ADD, 1, below(16), hot_index + SLICES * BANKS * (1 + below(4)));
      end
      BANK_SET: begin
        if (below(2) == 0) begin
          entry = bank_percpu[below(bank_percpu.size())];
          return access(mixed_opcode(), 0, entry / 4096, entry % 4096);
        end
        return access(mixed_opcode(), 1, below(16), bank_shared[below(bank_shared.size())]);
      end
      SUM_MIX: begin
        choice = below(100);
        if (choice < 8) return access(OP_SUM_LOOKUP, 0, below(16), sum_positions[below(4)]);
        if (choice < 68) return access(OP_FETCH_ADD, 0, below(16), sum_positions[below(4)]);
        if (choice < 83) return access(OP_FETCH_ADD, 1, below(16), random_index(1));
        if (choice < 93) return access(OP_LOOKUP, 0, below(16), sum_positions[below(4)]);
        return access(OP_UPDATE, 0, below(16), sum_positions[below(4)]);
      end
      LOAD_MAP2: return access(below(3) == 0 ? OP_LOOKUP : OP_FETCH_ADD, 2, below(4), below(DEPTH / 4));
      ALIAS: begin
        choice = below(100);
        if (choice < 50) begin
          map = choice < 20 ? 0 : choice < 40 ? 2 : 4;
          return access(mixed_opcode(), map, below(4), random_index(map));
        end
        map = choice < 70 ? 1 : choice < 90 ? 3 : 5;
        return access(mixed_opcode(), map, below(16), random_index(map));
      end
      MIXED: begin
        choice = below(1000);
        if (choice < 10) return make_request(5 + below(3), below(16), below(16), below(4096), random64());
        if (choice < 25) return config_request(6 + below(2), below(DEPTH), 1 + below(DEPTH), 1'b1, below(8) != 0);
        if (choice < 30) return config_request(8, below(SHARED), 1 + below(SHARED), 1'b0, 1'b1);
        if (choice < 70) return access(OP_SUM_LOOKUP, below(9), below(16), below(300));
        map = below(9);
        return access(below(4) == 0 ? OP_LOOKUP : 1 + below(2), map, below(16), below(8) == 0 ? below(4096) : random_index(map));
      end
      DISJOINT: begin
        // port 0 stays in slice 6 and port 1 in slice 7, so no bank is shared between the ports
        choice = below(100);
        if (choice < 50) return access(mixed_opcode(), 0, 12 + 2 * port + below(2), below(DEPTH));
        return access(mixed_opcode(), 1, below(16), SLICES * below(SHARED / SLICES) + 6 + port);
      end
      default: return '0;
    endcase
  endfunction

  // RESPONSE CHECKS
  function automatic void record_answer(int port, flight_entry flight, longint response_edge, bit [2:0] status, bit [63:0] value);
    map_request request = unpack_request(flight.data);
    bit summed = request.opcode == OP_SUM_LOOKUP && status == ST_OK;
    longint issue = response_edge - (summed ? 12 : 10);
    int slot = int'(issue % RING);
    answer_entry answer;

    if (issue < flight.accept_edge + 3)
      fail($sformatf("port %0d tag %0d answered at edge %0d, %0d edges after acceptance at %0d (under %0d): %s", port, request.tag,
                     response_edge, response_edge - flight.accept_edge, flight.accept_edge, summed ? 15 : 13, describe(request)));
    answer.port = port;
    answer.data = flight.data;
    answer.accept_edge = flight.accept_edge;
    answer.response_edge = response_edge;
    answer.seq = flight.seq;
    answer.exact = flight.exact;
    answer.status = status;
    answer.value = value;
    if (ring_cycle[slot] != issue) begin
      if (ring_count[slot] != 0) fail($sformatf("bench ring slot for issue cycle %0d was not processed", ring_cycle[slot]));
      ring_cycle[slot] = issue;
      ring_count[slot] = 0;
    end
    if (ring_count[slot] == 4) fail($sformatf("more than four answers for issue cycle %0d", issue));
    else begin
      ring[slot][ring_count[slot]] = answer;
      ring_count[slot]++;
    end
    answered_total++;
    status_seen[status]++;
  endfunction

  function automatic void take_response(int port, longint n);
    bit [79:0] word = response_data[port];
    bit [2:0] status = word[RSP_STATUS_HI:RSP_STATUS_LO];
    int core = word[RSP_CORE_HI:RSP_CORE_LO];
    int tag = word[RSP_TAG_HI:RSP_TAG_LO];
    flight_entry flight;
    map_request request;
    int position;

    if (sum_due_edge[port] == n && tag != sum_due_tag[port]) begin
      fail($sformatf("port %0d: SUM_LOOKUP tag %0d was due at edge %0d, one edge after the request behind it, but tag %0d came",
                     port, sum_due_tag[port], n, tag));
      sum_due_edge[port] = -1;
    end
    if (!in_flight[port].exists(tag)) begin
      fail($sformatf("port %0d: response with tag %0d, status %s, value 0x%016h and no request in flight", port, tag,
                     status_name(status), word[63:0]));
      return;
    end

    flight = in_flight[port][tag];
    request = unpack_request(flight.data);
    if (core != request.core) fail($sformatf("port %0d tag %0d: core %0d, expected %0d", port, tag, core, request.core));
    if (flight.latency > 0 && n - flight.accept_edge != flight.latency)
      fail($sformatf("port %0d %s accepted at edge %0d answered at %0d, expected %0d (latency %0d, expected %0d)", port,
                     describe(request), flight.accept_edge, n, flight.accept_edge + flight.latency, n - flight.accept_edge,
                     flight.latency));

    // Issue order with its one exception: the answer of a non-summed request may pass an older
    // SUM_LOOKUP that issued one cycle earlier, which must then answer in the next edge.
    position = -1;
    foreach (flight_order[port][i]) if (flight_order[port][i] == tag) position = i;
    if (sum_due_edge[port] == n) begin
      if (status != ST_OK || request.opcode != OP_SUM_LOOKUP)
        fail($sformatf("port %0d tag %0d: SUM_LOOKUP due at edge %0d answered with status %s", port, tag, n, status_name(status)));
      sum_due_edge[port] = -1;
    end
    else if (position == 1) begin
      map_request older = unpack_request(in_flight[port][flight_order[port][0]].data);
      if (older.opcode == OP_SUM_LOOKUP && !(request.opcode == OP_SUM_LOOKUP && status == ST_OK)) begin
        sum_due_edge[port] = n + 1;
        sum_due_tag[port] = flight_order[port][0];
        slot_exceptions++;
      end
      else fail($sformatf("port %0d tag %0d answered at edge %0d ahead of older tag %0d (%s): two responses claim one slot or order is lost",
                          port, tag, n, flight_order[port][0], describe(older)));
    end
    else if (position > 1)
      fail($sformatf("port %0d tag %0d answered at edge %0d ahead of %0d older requests (oldest tag %0d): responses lost or out of order",
                     port, tag, n, position, flight_order[port][0]));

    record_answer(port, flight, n, status, word[63:0]);
    in_flight[port].delete(tag);
    if (position >= 0) flight_order[port].delete(position);
  endfunction

  // SRAM READ CHECK
  // A bank's SRAM reads at edge e only for a row of the clear sweep or for an access to that bank
  // issued in cycle e - 3, or e - 4 when deferred, and each such access reads exactly once.
  // The sweep reads every bank at edges 7 to 134 after release and is cut at edge A + 6 by a reset.
  function automatic bit sweep_reads_at(longint n);
    if (release_edge <= first_reset_edge) return 1'b0;
    if (n < release_edge + 7 || n >= release_edge + 7 + SWEEP_CYCLES) return 1'b0;
    return !(reset_edge > release_edge && n > reset_edge + 6);
  endfunction

  function automatic string bank_list(bit [SLICES*BANKS-1:0] banks);
    string text = "";
    for (int k = 0; k < SLICES * BANKS; k++)
      if (banks[k]) text = {text, text == "" ? "" : ", ", $sformatf("slice %0d bank %0d", k / BANKS, k % BANKS)};
    return text;
  endfunction

  function automatic void sample_reads(longint n);
    int slot = int'(n % RING);
    read_edge[slot] = n;
    read_seen[slot] = read_enable;
    read_claimed[slot] = '0;
    if (!READ_CHECK || resets_seen == 0 || n < first_reset_edge + 7) return;

    if ($isunknown(read_enable)) fail($sformatf("SRAM read enable unknown at edge %0d", n));
    if (sweep_reads_at(n)) begin
      if (read_enable != '1)
        fail($sformatf("no read for sweep row at edge %0d, %0d after release: %s", n, n - release_edge, bank_list(~read_enable)));
      read_claimed[slot] = '1;
      reads_for_sweep += SLICES * BANKS;
    end
  endfunction

  // Flat model word to bit slice * BANKS + bank
  function automatic int read_bit(int address);
    int key;
    if (address < CORES * DEPTH) key = percpu_bank_key(address / DEPTH, address % DEPTH);
    else key = shared_bank_key(address - CORES * DEPTH);
    return (key / 16) * BANKS + key % 16;
  endfunction

  function automatic void claim_reads(longint cycle, int port, map_request request);
    int addresses [$];
    bit writes;
    if (!READ_CHECK) return;
    model.touched(request, addresses, writes);
    foreach (addresses[a]) begin
      int k = read_bit(addresses[a]);
      bit claimed = 1'b0;
      for (longint e = cycle + 3; e <= cycle + 4 && !claimed; e++) begin
        int slot = int'(e % RING);
        if (read_edge[slot] == e && read_seen[slot][k] && !read_claimed[slot][k]) begin
          read_claimed[slot][k] = 1'b1;
          claimed = 1'b1;
          reads_for_operations++;
        end
      end
      if (!claimed)
        fail($sformatf("slice %0d bank %0d did not read at edge %0d or %0d for port %0d %s issued in cycle %0d", k / BANKS,
                       k % BANKS, cycle + 3, cycle + 4, port, describe(request), cycle));
    end
  endfunction

  // Edge e is settled once the accesses of cycle e - 3 are claimed.
  function automatic void settle_reads(longint e);
    int slot = int'(e % RING);
    bit [SLICES*BANKS-1:0] extra;
    if (!READ_CHECK || read_edge[slot] != e || resets_seen == 0 || e < first_reset_edge + 7) return;
    extra = read_seen[slot] & ~read_claimed[slot];
    if (extra == '0) return;
    if (e >= reset_edge - 3 && e <= reset_edge + 6) reads_beside_reset += $countones(extra);
    else fail($sformatf("SRAM read at edge %0d with no access or sweep row for it: %s", e, bank_list(extra)));
  endfunction

  // ISSUE-ORDER MODEL
  function automatic void process_issue(longint cycle);
    int slot = int'(cycle % RING);
    int count;
    map_request requests [];
    map_result observed [];
    map_result expected [];
    int order [];
    int kept;
    int sums;
    int configs;
    int addresses_first [$];
    int addresses_second [$];
    bit writes_first;
    bit writes_second;

    while (clear_marks.size() > 0 && clear_marks[0] <= cycle) begin
      void'(clear_marks.pop_front());
      model.clear();
      for (int p = 0; p < 2; p++) begin
        last_issue_known[p] = 1'b0;
        last_sum_issue[p] = -100;
        older_sum_issue[p] = -100;
        last_seq[p] = -1;
      end
    end
    if (ring_cycle[slot] != cycle || ring_count[slot] == 0) return;
    count = ring_count[slot];
    ring_count[slot] = 0;

    requests = new[count];
    observed = new[count];
    sums = 0;
    configs = 0;
    for (int i = 0; i < count; i++) begin
      answer_entry answer = ring[slot][i];
      requests[i] = unpack_request(answer.data);
      observed[i].status = answer.status;
      observed[i].value = answer.value;
      if (requests[i].opcode == OP_SUM_LOOKUP && answer.status == ST_OK) sums++;
      if (requests[i].opcode == OP_CONFIG) configs++;
      for (int j = 0; j < i; j++)
        if (ring[slot][j].port == answer.port)
          fail($sformatf("port %0d issued tags %0d and %0d in one cycle %0d", answer.port, requests[j].tag, requests[i].tag, cycle));
    end
    if (sums > 1) fail($sformatf("%0d SUM_LOOKUPs issued in cycle %0d", sums, cycle));
    if (configs > 0 && count > 1) fail($sformatf("a CONFIG issued with another request in cycle %0d", cycle));

    // same-word collisions, counted before the model runs them
    if (count == 2) begin
      model.touched(requests[0], addresses_first, writes_first);
      model.touched(requests[1], addresses_second, writes_second);
      foreach (addresses_first[a]) foreach (addresses_second[b])
        if (addresses_first[a] == addresses_second[b] && (writes_first || writes_second)) begin
          same_word_pairs++;
          if (requests[0].opcode == OP_SUM_LOOKUP || requests[1].opcode == OP_SUM_LOOKUP) sum_write_pairs++;
        end
    end

    for (int i = 0; i < count; i++) claim_reads(cycle, ring[slot][i].port, requests[i]);

    if (trace_word >= 0)
      for (int i = 0; i < count; i++) begin
        int touched_words [$];
        bit writes;
        model.touched(requests[i], touched_words, writes);
        foreach (touched_words[w])
          if (touched_words[w] == trace_word)
            $display("TRACE issue %0d port %0d %s: got %s 0x%016h, word before the cycle 0x%016h", cycle, ring[slot][i].port,
                     describe(requests[i]), status_name(observed[i].status), observed[i].value, model.words[trace_word]);
      end
    kept = model.issue_cycle(requests, observed, expected, order);
    if (kept == 1 && count == 2) reversed_pairs++;
    for (int i = 0; i < count; i++) begin
      answer_entry answer = ring[slot][i];
      if (kept < 0 && (expected[i].status != observed[i].status || expected[i].value != observed[i].value))
        fail($sformatf("port %0d %s, accepted at edge %0d, issued %0d, answered %0d: expected %s 0x%016h, got %s 0x%016h%s%s",
                       answer.port, describe(requests[i]), answer.accept_edge, cycle, answer.response_edge,
                       status_name(expected[i].status), expected[i].value, status_name(observed[i].status), observed[i].value,
                       count > 1 ? " (no order of the two requests of this cycle fits)" : "", model.holder(observed[i].value)));
    end

    for (int i = 0; i < count; i++) begin
      answer_entry answer = ring[slot][i];
      int p = answer.port;
      bit summed = requests[i].opcode == OP_SUM_LOOKUP && answer.status == ST_OK;
      int latency = int'(answer.response_edge - answer.accept_edge);
      longint arrival = answer.accept_edge + 3;
      if (answer.seq <= last_seq[p])
        fail($sformatf("port %0d tag %0d (request %0d) issued in cycle %0d, not after request %0d", p, requests[i].tag, answer.seq,
                       cycle, last_seq[p]));
      if (answer.exact) begin
        longint predicted = answer.accept_edge + 3;
        if (last_issue_known[p] && predicted <= last_issue[p]) predicted = last_issue[p] + 1;
        while (!summed && (last_sum_issue[p] == predicted - 2 || older_sum_issue[p] == predicted - 2)) predicted++;
        if (predicted != answer.accept_edge + 3) waits_predicted++;
        if (cycle != predicted)
          fail($sformatf("port %0d %s accepted at edge %0d: answered at %0d, expected %0d (latency %0d, expected %0d)", p,
                         describe(requests[i]), answer.accept_edge, answer.response_edge, predicted + (summed ? 12 : 10), latency,
                         predicted + (summed ? 12 : 10) - answer.accept_edge));
        if (cycle == answer.accept_edge + 3 && requests[i].opcode == OP_FETCH_ADD) begin
          if (latency > fa_latency_max) fa_latency_max = latency;
          if (latency < fa_latency_min) fa_latency_min = latency;
        end
        if (cycle == answer.accept_edge + 3 && summed) begin
          if (latency > sr_latency_max) sr_latency_max = latency;
          if (latency < sr_latency_min) sr_latency_min = latency;
        end
      end

      // A request reaches the issue stage 3 edges after acceptance, or one cycle after the request ahead of it issued.
      if (last_issue_known[p] && last_issue[p] + 1 > arrival) arrival = last_issue[p] + 1;
      if (cycle - arrival > wait_longest) wait_longest = cycle - arrival;
      if (cycle - arrival > WAIT_LIMIT)
        fail($sformatf("port %0d %s accepted at edge %0d waited %0d cycles at the issue stage (issued %0d), over %0d", p,
                       describe(requests[i]), answer.accept_edge, cycle - arrival, cycle, WAIT_LIMIT));

      last_seq[p] = answer.seq;
      last_issue[p] = cycle;
      last_issue_known[p] = 1'b1;
      if (summed) begin
        older_sum_issue[p] = last_sum_issue[p];
        last_sum_issue[p] = cycle;
      end
    end
  endfunction

  // RESET DROPS
  // At edge A+4 every request still in flight is dropped. A request that could not have waited must
  // have answered by A+3 when its latency says so.
  function automatic void drop_in_flight(longint n);
    for (int p = 0; p < 2; p++) begin
      foreach (flight_order[p][i]) begin
        flight_entry flight = in_flight[p][flight_order[p][i]];
        map_request request = unpack_request(flight.data);
        if (flight.exact && flight.accept_edge + (request.opcode == OP_SUM_LOOKUP ? 15 : 13) <= reset_edge + 3)
          fail($sformatf("port %0d %s accepted at edge %0d: no response by edge %0d, reset sampled at %0d", p, describe(request),
                         flight.accept_edge, reset_edge + 3, reset_edge));
        dropped_total++;
      end
      in_flight[p].delete();
      flight_order[p].delete();
      sum_due_edge[p] = -1;
    end
    clear_marks.push_back(reset_edge - 6);
  endfunction

  // ONE CYCLE
  // Runs at the falling edge before rising edge n. Outputs are registers, so what is read here is
  // what edge n samples, and the request driven here is what edge n takes.
  function automatic void cycle();
    longint n;
    bit acted;
    bit [127:0] noise;
    n = edge_count + 1;
    acted = resets_seen > 0 && n >= first_reset_edge + 4;
    sample_reads(n);

    // drops at A+4
    if (resets_seen > 0 && !reset_handled && n == reset_edge + 4) begin
      reset_handled = 1'b1;
      accepts_since_reset = 0;
      drop_in_flight(n);
    end

    // ready at the reset edges
    for (int p = 0; p < 2; p++) begin
      if (resets_seen > 0 && n >= reset_edge + 3) begin
        if ($isunknown(request_ready[p])) fail($sformatf("req%0d_ready unknown at edge %0d", p, n));
        if ((reset_low || release_edge < reset_edge || n <= release_edge + READY_LOW_LAST) && request_ready[p] !== 1'b0)
          fail($sformatf("req%0d_ready high at edge %0d; reset sampled low at %0d%s", p, n, reset_edge,
                         reset_low || release_edge < reset_edge ? "" : $sformatf(", released at %0d", release_edge)));
        if (!reset_low && release_edge > reset_edge && n == release_edge + READY_LOW_LAST + 1 && request_ready[p] !== 1'b1)
          fail($sformatf("req%0d_ready low at edge %0d, edge %0d after release", p, n, READY_LOW_LAST + 1));
      end
    end

    // requests
    for (int p = 0; p < 2; p++) begin
      bit present = 1'b0;
      if (driving && !holding[p] && plan[p].size() == 0 && traffic[p] != IDLE) push(p, generate_request(p));
      if (driving && !holding[p] && plan[p].size() > 0) begin
        held[p] = plan[p].pop_front();
        holding[p] = 1'b1;
        tag_given[p] = 1'b0;
        wait_left[p] = held[p].gap;
      end
      if (holding[p] && wait_left[p] > 0) wait_left[p]--;
      else if (holding[p]) begin
        present = 1'b1;
        if (!tag_given[p]) begin
          while (in_flight[p].exists(next_tag[p])) next_tag[p] = (next_tag[p] + 1) % 512;
          held[p].data[REQ_TAG_HI:REQ_TAG_LO] = 9'(next_tag[p]);
          next_tag[p] = (next_tag[p] + 1) % 512;
          tag_given[p] = 1'b1;
        end
      end
      noise = {random64(), random64()};
      request_valid[p] = present;
      request_data[p] = present ? held[p].data : noise[95:0];
      if (present && request_ready[p] === 1'b1) begin
        flight_entry flight;
        flight.data = held[p].data;
        flight.accept_edge = n;
        flight.seq = seq_counter[p]++;
        flight.exact = held[p].exact;
        flight.latency = held[p].latency;
        if (held[p].at_ready && n != release_edge + READY_LOW_LAST + 1)
          fail($sformatf("port %0d %s accepted at edge %0d, %0d edges after release, not at %0d", p,
                         describe(unpack_request(flight.data)), n, n - release_edge, READY_LOW_LAST + 1));
        if (in_flight[p].exists(flight.data[REQ_TAG_HI:REQ_TAG_LO])) fail("bench reused a tag in flight");
        in_flight[p][flight.data[REQ_TAG_HI:REQ_TAG_LO]] = flight;
        flight_order[p].push_back(flight.data[REQ_TAG_HI:REQ_TAG_LO]);
        holding[p] = 1'b0;
        accepted_total++;
        accepts_since_reset++;
        if (window_open) begin
          window_accepts++;
          if (flight.data[REQ_OPCODE_HI:REQ_OPCODE_LO] == OP_SUM_LOOKUP) window_sums++;
        end
      end
    end
    if (window_open) window_cycles++;

    // responses
    if (acted) begin
      for (int p = 0; p < 2; p++) begin
        if (response_valid[p] === 1'b1) begin
          if ($isunknown(response_data[p])) fail($sformatf("rsp%0d_data unknown while valid at edge %0d", p, n));
          if (n >= reset_edge + 4 && accepts_since_reset == 0)
            fail($sformatf("rsp%0d_valid high at edge %0d after reset sampled at %0d, before any new request", p, n, reset_edge));
          take_response(p, n);
        end
        else if (response_valid[p] === 1'b0) begin
          if (response_data[p] !== '0) fail($sformatf("rsp%0d_data 0x%020h while rsp%0d_valid is low at edge %0d", p, response_data[p], p, n));
          if (sum_due_edge[p] == n) begin
            fail($sformatf("port %0d: SUM_LOOKUP tag %0d due at edge %0d did not answer", p, sum_due_tag[p], n));
            sum_due_edge[p] = -1;
          end
        end
        else fail($sformatf("rsp%0d_valid unknown at edge %0d", p, n));
      end
    end

    process_issue(n - 12);
    settle_reads(n - 9);

    // response time-out
    for (int p = 0; p < 2; p++)
      if (flight_order[p].size() > 0 && n - in_flight[p][flight_order[p][0]].accept_edge > RESPONSE_TIMEOUT) begin
        flight_entry flight = in_flight[p][flight_order[p][0]];
        fail($sformatf("port %0d %s accepted at edge %0d got no response in %0d edges", p, describe(unpack_request(flight.data)),
                       flight.accept_edge, RESPONSE_TIMEOUT));
        in_flight[p].delete(flight_order[p][0]);
        void'(flight_order[p].pop_front());
      end
  endfunction

  // One process runs every cycle and the test thread waits for it, so that the test acts between
  // one falling edge and the next.
  event cycle_done;

  always @(negedge clk) begin
    cycle();
    -> cycle_done;
  end

  task automatic step();
    @(cycle_done);
  endtask

  task automatic run_cycles(int count);
    repeat (count) step();
  endtask

  function automatic bit port_busy(int p);
    return holding[p] || plan[p].size() > 0;
  endfunction

  // Runs until both plans are sent and every request is answered.
  task automatic drain(int limit = 2000);
    int spent = 0;
    traffic[0] = IDLE;
    traffic[1] = IDLE;
    while ((port_busy(0) || port_busy(1) || flight_order[0].size() > 0 || flight_order[1].size() > 0) && spent < limit) begin
      step();
      spent++;
    end
    if (spent == limit) fail($sformatf("ports did not drain in %0d cycles", limit));
    run_cycles(14);
  endtask

  // RESET
  // rst_n changes at a fraction of the period after a rising edge, never at an edge.
  task automatic reset_pulse(int edges, real assert_phase, real release_phase);
    @(posedge clk);
    #(assert_phase * period_ns) rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    #(release_phase * period_ns) rst_n = 1'b1;
  endtask

  real phase_assert;
  real phase_release;

  task automatic apply_reset(int edges, bit random_phase);
    phase_assert = random_phase ? 0.1 + 0.8 * real'(below(1000)) / 1000.0 : 0.25;
    phase_release = random_phase ? 0.1 + 0.8 * real'(below(1000)) / 1000.0 : 0.25;
    fork
      reset_pulse(edges, phase_assert, phase_release);
    join_none
  endtask

  // Runs to the edge at which ready rises after the latest release, and checks that both ports take a
  // request there when one is presented.
  task automatic run_to_ready(bit expect_accepts);
    int accepted_before [2];
    while (reset_low || edge_count < release_edge + READY_LOW_LAST - 1) step();
    accepted_before[0] = seq_counter[0];
    accepted_before[1] = seq_counter[1];
    step();
    for (int p = 0; p < 2; p++)
      if (expect_accepts && seq_counter[p] == accepted_before[p])
        fail($sformatf("port %0d did not accept at edge %0d after release", p, READY_LOW_LAST + 1));
  endtask

  // rst_n is low from time 0. Nothing is judged before the reset has acted, since the engine may
  // start from any state.
  task automatic release_after(int edges, real phase);
    repeat (edges) @(posedge clk);
    #(phase * period_ns) rst_n = 1'b1;
  endtask

  task automatic initial_reset(int edges, bit random_phase);
    phase_release = random_phase ? 0.1 + 0.8 * real'(below(1000)) / 1000.0 : 0.25;
    fork
      release_after(edges, phase_release);
    join_none
    do step(); while (reset_low || resets_seen == 0 || edge_count < release_edge + READY_LOW_LAST - 1);
    driving = 1'b1;
    step();
  endtask

  task automatic configure_standard();
    push_standard_maps(0);
    drain();
  endtask

  // TESTS
  task automatic test_workload();
    int cycles = 4000;
    real rate;
    void'($value$plusargs("cycles=%d", cycles));
    initial_reset(4, 1'b0);
    push_standard_maps(0);
    push(1, config_request(9, 0, DEPTH, 1'b1, 1'b0));
    drain();

    traffic[0] = WORKLOAD;
    traffic[1] = WORKLOAD;
    run_cycles(100);
    window_start_edge = edge_count;
    window_open = 1'b1;
    run_cycles(cycles);
    window_open = 1'b0;
    window_end_edge = edge_count;
    drain();

    rate = real'(window_accepts) / real'(window_cycles);
    $display("FIGURE ops_per_cycle %0.4f", rate);
    $display("FIGURE steady_start_ns %0.1f", real'(window_start_edge) * period_ns);
    $display("FIGURE steady_end_ns %0.1f", real'(window_end_edge) * period_ns);
    $display("steady window: %0d requests in %0d cycles, %0d SUM_LOOKUP", window_accepts, window_cycles, window_sums);
    if (rate < 1.984) fail($sformatf("throughput %0.4f operations per cycle, under 1.984", rate));
    if (real'(window_sums) > 0.003 * real'(window_accepts)) fail("bench sent too many SUM_LOOKUPs in the steady window");
  endtask

  task automatic test_latency();
    initial_reset(4, 1'b0);
    configure_standard();
    run_cycles(20);
    exact_mode = 1'b1;

    // isolated requests at the farthest pair, port 1 eight cycles behind port 0
    push(1, access(OP_LOOKUP, 0, 14, 0), 8);
    for (int core = 12; core < 16; core++) begin
      push(0, access(OP_FETCH_ADD, 0, core, below(DEPTH)), 20);
      push(1, access(OP_FETCH_ADD, 0, core, below(DEPTH)), 20);
    end
    for (int k = 0; k < 8; k++) push(k % 2, access(OP_FETCH_ADD, 1, below(16), SLICES * below(SHARED / SLICES) + 6 + k % 2), 20);
    for (int k = 0; k < 6; k++) push(k % 2, access(OP_SUM_LOOKUP, k < 4 ? 0 : 2, below(16), below(DEPTH / 4)), 20);
    drain();

    // every slice, both regions
    push(1, access(OP_LOOKUP, 1, 0, 0), 8);
    for (int core = 0; core < 16; core++) push(core % 2, access(OP_FETCH_ADD, 0, core, below(DEPTH)), 16);
    for (int k = 0; k < 16; k++) push(k % 2, access(OP_FETCH_ADD, 1, below(16), SLICES * below(SHARED / SLICES) + k % 8), 16);
    drain();

    // back to back on one port, then on both ports in disjoint slices
    for (int k = 0; k < 40; k++) push(0, access(mixed_opcode(), 0, 12 + below(4), below(DEPTH)));
    drain();
    traffic[0] = DISJOINT;
    traffic[1] = DISJOINT;
    run_cycles(120);
    drain();

    // a SUM_LOOKUP costs its port the slot two cycles later
    for (int k = 0; k < 4; k++) begin
      push(k % 2, access(OP_SUM_LOOKUP, 0, 0, below(DEPTH)), 20);
      for (int j = 0; j < 4; j++) push(k % 2, access(OP_FETCH_ADD, 0, 12 + below(4), below(DEPTH)));
      drain();
    end
    push(0, access(OP_SUM_LOOKUP, 0, 0, below(DEPTH)), 20);
    push(0, access(OP_SUM_LOOKUP, 0, 0, below(DEPTH)));
    push(0, access(OP_LOOKUP, 0, 12, below(DEPTH)));
    push(0, access(OP_LOOKUP, 0, 13, below(DEPTH)));
    drain();
    exact_mode = 1'b0;

    $display("FIGURE fa_latency_cycles %0d", fa_latency_max);
    $display("FIGURE sr_latency_cycles %0d", sr_latency_max);
    $display("latency: FETCH_ADD %0d to %0d, SUM_LOOKUP %0d to %0d, %0d predicted waits", fa_latency_min, fa_latency_max,
             sr_latency_min, sr_latency_max, waits_predicted);
    if (fa_latency_min != 13 || fa_latency_max != 13) fail($sformatf("FETCH_ADD latency %0d to %0d, not 13", fa_latency_min, fa_latency_max));
    if (sr_latency_min != 15 || sr_latency_max != 15) fail($sformatf("SUM_LOOKUP latency %0d to %0d, not 15", sr_latency_min, sr_latency_max));
    if (fa_latency_max > 16 || sr_latency_max > 19) fail("latency over its limit of 16 or 19");
    if (waits_predicted == 0) fail("no SUM_LOOKUP slot wait was exercised");
  endtask

  task automatic test_hot_bank();
    int key;
    initial_reset(4, 1'b0);
    configure_standard();

    hot_index = below(SHARED);
    traffic[0] = HOT_SHARED;
    traffic[1] = HOT_SHARED;
    run_cycles(300);
    drain();
    push(0, access(OP_LOOKUP, 1, 0, hot_index));

    hot_core = below(16);
    hot_index = below(DEPTH);
    traffic[0] = HOT_PERCPU;
    traffic[1] = HOT_PERCPU;
    run_cycles(300);
    drain();
    push(1, access(OP_LOOKUP, 0, hot_core, hot_index));

    // words of one bank: both replicas of slice 2, and shared words of one slice and bank
    key = percpu_bank_key(4, below(DEPTH));
    for (int core = 4; core < 6; core++)
      for (int position = 0; position < DEPTH; position++)
        if (percpu_bank_key(core, position) == key && below(8) == 0) bank_percpu.push_back(core * 4096 + position);
    key = shared_bank_key(below(SHARED));
    for (int position = 0; position < SHARED; position++)
      if (shared_bank_key(position) == key && below(16) == 0) bank_shared.push_back(position);
    traffic[0] = BANK_SET;
    traffic[1] = BANK_SET;
    run_cycles(400);
    drain();

    hot_index = below(SHARED - SLICES * BANKS * 5);
    traffic[0] = NEAR_HOT;
    traffic[1] = NEAR_HOT;
    run_cycles(300);
    drain();

    // FETCH_ADD of 1, then a LOOKUP of the word three issue cycles later on either port
    exact_mode = 1'b1;
    for (int k = 0; k < 16; k++) begin
      int adder = (k / 2) % 2;
      int map = k < 8 ? 0 : 1;
      int core = below(16);
      int index = map == 0 ? below(DEPTH) : below(SHARED);
      push(adder, make_request(OP_FETCH_ADD, map, core, index, 64'd1), 2);
      if (k % 2 == adder) push(adder, access(OP_LOOKUP, map, core, index), 2);
      else push(1 - adder, access(OP_LOOKUP, map, core, index), 5);
      drain();
    end

    // UPDATE on port 1, then a SUM_LOOKUP of its word two cycles later beside a LOOKUP in one of its banks.
    // Each pass flips priority once, so every other SUM_LOOKUP is the deferred one.
    for (int k = 0; k < 8; k++) begin
      int core = below(16);
      int index = below(DEPTH);
      push(1, make_request(OP_UPDATE, 0, core, index, random64()), 2);
      push(1, access(OP_SUM_LOOKUP, 0, below(16), index), 1);
      push(0, access(OP_LOOKUP, 0, core, index), 4);
      drain();
    end

    // writes of two rows of one bank in one cycle, read back after both answered
    for (int k = 0; k < 16; k++) begin
      int map = k % 2;
      int core = below(16);
      int spacing = map == 1 ? SLICES * BANKS : BANKS;
      int index = below((map == 1 ? SHARED : DEPTH) - spacing);
      push(k / 2 % 2, make_request(OP_UPDATE, map, core, index, random64()), 2);
      push(1 - k / 2 % 2, make_request(OP_UPDATE, map, core, index + spacing, random64()), 2);
      drain();
      push(0, access(OP_LOOKUP, map, core, index), 2);
      push(1, access(OP_LOOKUP, map, core, index + spacing), 4);
      drain();
    end
    exact_mode = 1'b0;

    // FETCH_ADDs to one word on both ports in every cycle
    for (int k = 0; k < 8; k++) begin
      int map = k % 2;
      int core = below(16);
      int index = map == 1 ? below(SHARED) : below(DEPTH);
      for (int j = 0; j < 6; j++) begin
        push(0, access(OP_FETCH_ADD, map, core, index));
        push(1, access(OP_FETCH_ADD, map, core, index));
      end
      drain();
      push(k % 2, access(OP_LOOKUP, map, core, index));
      drain();
    end

    $display("collisions: %0d same-word pairs in one issue cycle, %0d resolved port 1 first", same_word_pairs, reversed_pairs);
    if (same_word_pairs == 0) fail("no two requests to one word issued in one cycle");
  endtask

  // Every slice and bank, with both ports and both orders, where nothing may wait at the issue stage.
  // A same-cycle pair is placed only in a bank that no deferral of the previous cycle holds, and the
  // next cycle uses that bank only from port 1, which the reservation then defers whatever the priority.
  task automatic test_sweep();
    int order [64];
    int sum_position [BANKS];
    int cycle;
    int slice;
    int bank;
    word_place first;
    word_place second;
    word_place other;
    initial_reset(4, 1'b0);
    configure_standard();

    for (int k = 0; k < 64; k++) order[k] = k;
    for (int k = 63; k > 0; k--) begin
      int j = below(k + 1);
      int swap = order[k];
      order[k] = order[j];
      order[j] = swap;
    end

    // summed positions, one for each bank, with high bits set in every replica
    for (int r = 0; r < BANKS; r++) begin
      sum_position[r] = r + BANKS * below((DEPTH - r + BANKS - 1) / BANKS);
      for (int core = 0; core < 16; core++)
        push(core % 2, make_request(OP_UPDATE, 0, core, sum_position[r], random64() | 64'hffff_0000_0000_0000));
    end
    drain();
    exact_mode = 1'b1;

    // one word at distances 1 to 3, across ports and on one port, then a word of another row
    cycle = 0;
    for (int k = 0; k < 64; k++) begin
      slice = order[k] / BANKS;
      bank = order[k] % BANKS;
      first = bank_word(slice, bank, k % 3);
      second = bank_word(slice, bank, (k + 1) % 3);
      for (int across = 0; across < 2; across++)
        for (int port = 0; port < 2; port++)
          for (int distance = 1; distance <= 3; distance++) begin
            place(cycle, port, word_access(OP_FETCH_ADD, first));
            place(cycle + distance, across == 1 ? 1 - port : port, word_access(distance == 2 ? OP_LOOKUP : OP_FETCH_ADD, first));
            cycle += distance + 1;
          end
      for (int distance = 1; distance <= 3; distance++) begin
        place(cycle, distance % 2, word_access(OP_FETCH_ADD, first));
        place(cycle + distance, 1 - distance % 2, word_access(distance == 2 ? OP_LOOKUP : OP_UPDATE, second));
        cycle += distance + 1;
      end
    end
    push_schedule();
    drain(4000);

    // Same-word pair, then port 1 alone on the reserved bank. A pair in a free bank follows,
    // which must not wait after the deferral of port 1.
    cycle = 0;
    for (int k = 0; k < 64; k++) begin
      slice = order[k] / BANKS;
      bank = order[k] % BANKS;
      first = bank_word(slice, bank, k % 3);
      second = bank_word(order[(k + 32) % 64] / BANKS, order[(k + 32) % 64] % BANKS, (k + 1) % 3);
      other = bank_word((slice + 1) % SLICES, below(BANKS), below(3));
      place(cycle, 0, word_access(OP_FETCH_ADD, first));
      place(cycle, 1, word_access(OP_FETCH_ADD, first));
      place(cycle + 1, 1, word_access(OP_FETCH_ADD, first));
      place(cycle + 1, 0, word_access(OP_FETCH_ADD, other));
      place(cycle + 2, 0, word_access(OP_FETCH_ADD, second));
      place(cycle + 2, 1, word_access(OP_UPDATE, second));
      place(cycle + 3, 1, word_access(OP_LOOKUP, first));
      place(cycle + 3, 0, word_access(OP_LOOKUP, second));
      cycle += 4;
    end
    push_schedule();
    drain(4000);

    // SUM_LOOKUP deferred by the reservation of a pair in one of its two banks, on either port
    cycle = 0;
    for (int k = 0; k < 64; k++) begin
      slice = order[k] / BANKS;
      bank = order[k] % BANKS;
      for (int replica = 0; replica < 2; replica++) begin
        first = bank_word(slice, bank, below(3));
        place(cycle, 0, word_access(OP_FETCH_ADD, first));
        place(cycle, 1, word_access(OP_LOOKUP, first));
        place(cycle + 1, (k + replica) % 2, access(OP_SUM_LOOKUP, 0, below(16),
                                                   sum_position[replica == 0 ? bank : (bank + BANKS - DEPTH % BANKS) % BANKS]));
        cycle += 4;
      end
    end
    push_schedule();
    drain(4000);
    exact_mode = 1'b0;
  endtask

  // Deferral chains on every slice and bank from each port. A same-word pair reserves the bank,
  // and the port alone then sends two FETCH_ADDs and two LOOKUPs of that word in the next four
  // cycles, each deferred by the reservation of the one before. Bit 0 is set in the second operand
  // only, so a deferred access that takes the wrong operand register, or adds one to a LOOKUP,
  // changes the answer of the access behind it.
  task automatic test_deferral_chain();
    int cycle;
    bit [63:0] first_operand;
    bit [63:0] second_operand;
    word_place target;
    initial_reset(4, 1'b0);
    configure_standard();
    exact_mode = 1'b1;

    cycle = 0;
    for (int k = 0; k < SLICES * BANKS; k++)
      for (int port = 0; port < 2; port++) begin
        target = bank_word(k / BANKS, k % BANKS, (k + port) % 3);
        first_operand = random64() & ~64'd1;
        second_operand = random64() | 64'd1;
        place(cycle, 0, word_access(OP_FETCH_ADD, target));
        place(cycle, 1, word_access(OP_FETCH_ADD, target));
        place(cycle + 1, port, make_request(OP_FETCH_ADD, target.map, target.core, target.index, first_operand));
        place(cycle + 2, port, make_request(OP_FETCH_ADD, target.map, target.core, target.index, second_operand));
        place(cycle + 3, port, word_access(OP_LOOKUP, target));
        place(cycle + 4, port, word_access(OP_LOOKUP, target));
        cycle += 6;
      end
    push_schedule();
    drain(2000);
    exact_mode = 1'b0;
  endtask

  // UPDATE of every position of every region with a word that is not 0
  task automatic fill_all();
    for (int core = 0; core < 16; core++)
      for (int position = 0; position < DEPTH; position++)
        push(core % 2, make_request(OP_UPDATE, 0, core, position, random64() | 64'd1));
    for (int position = 0; position < SHARED; position++)
      push(position % 2, make_request(OP_UPDATE, 1, below(16), position, random64() | 64'd1));
    drain(6000);
  endtask

  // SUM_LOOKUP of every position of map 0 reads all sixteen replicas, and map 1 is the whole shared region.
  task automatic read_back_all();
    for (int position = 0; position < DEPTH; position++) push(0, access(OP_SUM_LOOKUP, 0, below(16), position));
    for (int position = 0; position < SHARED; position++)
      push(position < SHARED / 2 + DEPTH / 2 ? 1 : 0, access(OP_LOOKUP, 1, below(16), position));
    drain(4000);
  endtask

  task automatic test_sum_mix();
    int position;
    initial_reset(4, 1'b0);
    configure_standard();
    for (int k = 0; k < 4; k++) sum_positions[k] = below(DEPTH);

    traffic[0] = SUM_MIX;
    traffic[1] = SUM_MIX;
    run_cycles(800);
    drain();

    // a non-summed request right behind a SUM_LOOKUP on one port, alone and with the other port busy
    for (int k = 0; k < 6; k++) begin
      int port = k % 2;
      position = sum_positions[below(4)];
      push(port, access(OP_SUM_LOOKUP, 0, 0, position), 6);
      push(port, access(OP_FETCH_ADD, 0, below(16), position));
      push(port, access(OP_LOOKUP, 0, below(16), position));
      push(port, access(OP_FETCH_ADD, 0, below(16), position));
    end
    drain();
    for (int k = 0; k < 6; k++) begin
      position = sum_positions[below(4)];
      for (int p = 0; p < 2; p++) begin
        push(p, access(OP_SUM_LOOKUP, 0, 0, position), 6);
        push(p, access(OP_FETCH_ADD, 0, below(16), position));
        push(p, access(p == 0 ? OP_UPDATE : OP_FETCH_ADD, 0, below(16), position), k % 3);
      end
    end
    drain();

    // SUM_LOOKUP on one port against writes to its word on the other
    for (int k = 0; k < 12; k++) begin
      position = sum_positions[below(4)];
      push(k % 2, access(OP_SUM_LOOKUP, 0, 0, position), 5);
      push(1 - k % 2, access(OP_FETCH_ADD, 0, below(16), position), 5);
      push(1 - k % 2, access(OP_UPDATE, 0, below(16), position));
    end
    drain();

    $display("summed reads: %0d answers ahead of an older SUM_LOOKUP, %0d SUM_LOOKUP and write pairs in one issue cycle, %0d same-word pairs",
             slot_exceptions, sum_write_pairs, same_word_pairs);
    if (slot_exceptions == 0) fail("no non-summed request answered one cycle ahead of a SUM_LOOKUP");
  endtask

  task automatic test_errors_config();
    int accepted_before = 0;
    int resets_before;
    int base_old;
    int base_new;
    int index;
    int core;
    bit per_cpu;
    push(1, config_request(0, 0, DEPTH, 1'b1, 1'b1), 0, 13, 1'b1);
    initial_reset(4, 1'b0);

    // CONFIG on port 1 right after reset, port 0 idle
    if (seq_counter[1] == accepted_before) fail("CONFIG on port 1 was not accepted at edge 141 after release");
    drain(200);
    configure_standard();

    // every status code, on both ports
    for (int p = 0; p < 2; p++) begin
      push(p, access(OP_LOOKUP, 9, 1, 0), 2);
      push(p, make_request(5, 0, 3, 1, random64()), 2);
      push(p, make_request(6, 9, 3, 4095, random64()), 2);
      push(p, make_request(7, 1, 3, 7, random64()), 2);
      push(p, access(OP_SUM_LOOKUP, 1, 2, 3), 2);
      push(p, access(OP_SUM_LOOKUP, 1, 2, 4095), 2);
      push(p, access(OP_SUM_LOOKUP, 11, 2, 4095), 2);
      push(p, access(OP_FETCH_ADD, 4, 2, 6), 2);
      push(p, access(OP_UPDATE, 4, 2, 4095), 2);
      push(p, access(OP_SUM_LOOKUP, 4, 2, 6), 2);
      push(p, access(OP_FETCH_ADD, 4, 2, 5), 2);
      push(p, access(OP_SUM_LOOKUP, 4, 2, 5), 2);
      push(p, make_request(OP_CONFIG, 10, 0, 0, descriptor(0, 0, 1'b1, 1'b1)), 2);
      push(p, make_request(OP_CONFIG, 10, 0, 0, descriptor(DEPTH - 10, 11, 1'b1, 1'b1)), 2);
      push(p, make_request(OP_CONFIG, 10, 0, 0, descriptor(SHARED - 8, 9, 1'b0, 1'b1)), 2);
      push(p, make_request(OP_CONFIG, 10, 0, 0, descriptor(0, 4095, 1'b0, 1'b1)), 2);
      push(p, make_request(OP_CONFIG, 10, 0, 0, descriptor(4095, 1, 1'b0, 1'b1)), 2);
      push(p, access(OP_LOOKUP, 10, 0, 0), 2);
      push(p, make_request(OP_CONFIG, 4, 0, 0, descriptor(0, DEPTH + 1, 1'b1, 1'b1)), 2);
      push(p, access(OP_FETCH_ADD, 4, 9, 5), 2);
      push(p, config_request(10, DEPTH - 6, 6, 1'b1, 1'b1), 2);
      push(p, access(OP_FETCH_ADD, 10, 9, 5), 2);
      push(p, config_request(11, SHARED - 1, 1, 1'b0, 1'b1), 2);
      push(p, access(OP_UPDATE, 11, 9, 0), 2);
      push(p, access(OP_UPDATE, 11, 9, 1), 2);
      push(p, config_request(10, 0, 0, 1'b1, 1'b0), 2);
      push(p, access(OP_LOOKUP, 10, 0, 0), 2);
      push(p, config_request(10, 0, 0, 1'b0, 1'b0), 2);
      drain();
    end
    for (int code = 0; code < 6; code++)
      if (status_seen[code] == 0) fail($sformatf("status %s never returned", status_name(3'(code))));
    $display("status codes: OK %0d, RANGE %0d, NO_MAP %0d, NOT_PERCPU %0d, BAD_OPCODE %0d, CONFIG_REJECTED %0d", status_seen[0],
             status_seen[1], status_seen[2], status_seen[3], status_seen[4], status_seen[5]);

    // CONFIG two cycles behind a SUM_LOOKUP of its own port, the other port idle
    for (int k = 0; k < 4; k++) begin
      int port = k % 2;
      push(port, access(OP_SUM_LOOKUP, 0, below(16), below(DEPTH)), 4, 15);
      if (k < 2) push(port, config_request(14, below(DEPTH / 2), DEPTH / 2, 1'b1, 1'b1), 1, 14);
      else push(port, make_request(OP_CONFIG, 14, 0, 0, descriptor(DEPTH - 2, 3, 1'b1, 1'b1)), 1, 14);
      drain();
    end

    // CONFIGs on port 0 in every cycle from the first edge after reset, one LOOKUP on port 1.
    // Priority stays at port 1 in the re-read cycle, so the LOOKUP issues before the second CONFIG.
    resets_before = resets_seen;
    apply_reset(4, 1'b0);
    while (resets_seen == resets_before || reset_low) step();
    push(0, config_request(0, 0, DEPTH, 1'b1, 1'b1), 0, 13, 1'b1);
    push(0, config_request(1, 0, SHARED, 1'b0, 1'b1), 0, 15);
    push(0, config_request(2, DEPTH / 4 + 32, DEPTH / 4, 1'b1, 1'b1));
    push(0, config_request(3, SHARED - 548, 300, 1'b0, 1'b1));
    push(0, config_request(4, DEPTH - 6, 6, 1'b1, 1'b1));
    push(0, config_request(5, SHARED - 48, 48, 1'b0, 1'b1));
    push(0, config_request(0, 0, DEPTH, 1'b1, 1'b1));
    push(1, access(OP_LOOKUP, 0, below(16), below(DEPTH)), 0, 15, 1'b1);
    drain();

    // CONFIG moving a map, then LOOKUPs of that map on both ports in the next cycle
    for (int k = 0; k < 4; k++) begin
      int port = k % 2;
      per_cpu = k < 2;
      base_old = below((per_cpu ? DEPTH : SHARED) - 32);
      base_new = (base_old + 1 + below((per_cpu ? DEPTH : SHARED) - 65)) % ((per_cpu ? DEPTH : SHARED) - 32);
      index = below(31);
      core = below(16);
      push(port, config_request(15, base_old, 32, per_cpu, 1'b1));
      drain();
      for (int i = 0; i < 32; i++) begin
        push(0, make_request(OP_UPDATE, per_cpu ? 0 : 1, core, base_old + i, random64()));
        push(1, make_request(OP_UPDATE, per_cpu ? 0 : 1, (core + 2) % 16, base_new + i, random64()));
        push(0, make_request(OP_UPDATE, per_cpu ? 0 : 1, (core + 2) % 16, base_old + i, random64()));
        push(1, make_request(OP_UPDATE, per_cpu ? 0 : 1, core, base_new + i, random64()));
      end
      drain();
      push(port, config_request(15, base_new, 32, per_cpu, 1'b1), 2, 13);
      push(port, access(OP_LOOKUP, 15, core, index), 0, 14);
      push(1 - port, access(OP_LOOKUP, 15, (core + 2) % 16, index + 1), 3, 14);
      drain();
    end

    // CONFIG under full load on the other port, then the rewritten map from both ports
    for (int p = 0; p < 2; p++) begin
      traffic[1 - p] = LOAD_MAP2;
      run_cycles(40);
      push(p, config_request(2, 30, DEPTH / 4, 1'b1, 1'b1));
      for (int k = 0; k < 8; k++) push(p, access(below(2) == 0 ? OP_LOOKUP : OP_FETCH_ADD, 2, below(4), below(DEPTH / 4)));
      run_cycles(40);
      push(p, config_request(2, 700, DEPTH / 4, 1'b0, 1'b1));
      for (int k = 0; k < 8; k++) push(p, access(OP_FETCH_ADD, 2, below(4), below(DEPTH / 4)));
      run_cycles(40);
      push(p, config_request(2, 0, 0, 1'b0, 1'b0));
      push(p, access(OP_LOOKUP, 2, 0, 0));
      run_cycles(30);
      push(p, config_request(2, DEPTH / 4 + 32, DEPTH / 4, 1'b1, 1'b1));
      run_cycles(30);
      traffic[1 - p] = IDLE;
      drain();
    end

    // CONFIG on both ports in one cycle, and streams of them
    for (int k = 0; k < 4; k++) begin
      push(0, config_request(12, below(DEPTH / 2), DEPTH / 2, 1'b1, 1'b1), 3);
      push(1, config_request(12, below(DEPTH / 2), DEPTH / 2, 1'b1, 1'b1), 3);
      for (int j = 0; j < 4; j++) begin
        push(0, access(OP_FETCH_ADD, 12, below(16), below(DEPTH / 2)));
        push(1, access(OP_LOOKUP, 12, below(16), below(DEPTH / 2)));
      end
    end
    for (int k = 0; k < 6; k++) begin
      push(k % 2, config_request(13, below(SHARED / 2), SHARED / 2, 1'b0, 1'b1));
      push(1 - k % 2, access(OP_FETCH_ADD, 13, below(16), below(SHARED / 2)));
    end
    drain();

    // overlapping maps, then everything at random
    if (short_run) return;
    traffic[0] = ALIAS;
    traffic[1] = ALIAS;
    run_cycles(500);
    drain();
    traffic[0] = MIXED;
    traffic[1] = MIXED;
    run_cycles(500);
    drain();

  endtask

  // Writes known words, resets in the middle of traffic and checks that the first requests after the
  // sweep see an invalid table and cleared words.
  task automatic reset_in_traffic(int edges, bit random_phase, int generator, bit exact);
    int core = below(16);
    int index = below(DEPTH);
    push(0, make_request(OP_UPDATE, 0, core, index, 64'h0123_4567_89ab_cdef));
    push(1, make_request(OP_UPDATE, 1, 0, index, 64'hfedc_ba98_7654_3210));
    drain();

    exact_mode = exact;
    traffic[0] = generator;
    traffic[1] = generator;
    run_cycles(60 + below(40));
    apply_reset(edges, random_phase);
    run_cycles(2);
    run_to_ready(1'b1);
    run_cycles(10);
    exact_mode = 1'b0;
    drain();

    push(0, access(OP_LOOKUP, 0, core, index));
    push(1, access(OP_LOOKUP, 1, 0, index));
    configure_standard();
    push(0, access(OP_LOOKUP, 0, core, index));
    push(1, access(OP_LOOKUP, 1, 0, index));
    push(1, access(OP_SUM_LOOKUP, 0, 0, index));
    drain();
    read_back_all();
  endtask

  task automatic test_resets();
    initial_reset(4, 1'b0);
    configure_standard();

    // reset alone, with a request waiting at both ports from the middle of the reset
    push(0, make_request(OP_UPDATE, 0, 3, 5, 64'd77));
    drain();
    apply_reset(8, 1'b0);
    run_cycles(6);
    push(0, access(OP_LOOKUP, 0, 3, 5));
    push(1, access(OP_FETCH_ADD, 1, 3, 5));
    run_to_ready(1'b1);
    drain();
    configure_standard();
    push(0, access(OP_LOOKUP, 0, 3, 5));
    drain();

    fill_all();
    reset_in_traffic(5, 1'b0, DISJOINT, 1'b1);
    reset_in_traffic(3, 1'b0, DISJOINT, 1'b1);
    reset_in_traffic(3 + below(6), 1'b1, WORKLOAD, 1'b0);
    reset_in_traffic(3, 1'b1, SUM_MIX, 1'b0);
    $display("resets: %0d, requests dropped %0d", resets_seen, dropped_total);
  endtask

  task automatic test_random_start();
    initial_reset(3, 1'b1);
    configure_standard();
    read_back_all();
    for (int k = 0; k < 4; k++) sum_positions[k] = below(DEPTH);
    reset_in_traffic(3, 1'b1, WORKLOAD, 1'b0);
    reset_in_traffic(3, 1'b1, DISJOINT, 1'b1);
    $display("resets: %0d, requests dropped %0d", resets_seen, dropped_total);
  endtask

  task automatic test_mixed();
    initial_reset(4, 1'b0);
    configure_standard();
    for (int k = 0; k < 4; k++) sum_positions[k] = below(DEPTH);
    traffic[0] = MIXED;
    traffic[1] = SUM_MIX;
    run_cycles(600);
    traffic[0] = SUM_MIX;
    traffic[1] = MIXED;
    run_cycles(600);
    traffic[0] = MIXED;
    traffic[1] = MIXED;
    run_cycles(600);
    drain();
    $display("mixed: %0d same-word pairs, %0d resolved port 1 first, %0d answers ahead of a SUM_LOOKUP", same_word_pairs,
             reversed_pairs, slot_exceptions);
  endtask

  // MAIN
  initial begin
    rst_n = 1'b0;
    for (int p = 0; p < 2; p++) begin
      request_valid[p] = 1'b0;
      request_data[p] = '0;
      holding[p] = 1'b0;
      wait_left[p] = 0;
      tag_given[p] = 1'b0;
      next_tag[p] = 0;
      traffic[p] = IDLE;
      seq_counter[p] = 0;
      sum_due_edge[p] = -1;
      sum_due_tag[p] = 0;
      last_seq[p] = -1;
      last_issue[p] = 0;
      last_issue_known[p] = 1'b0;
      last_sum_issue[p] = -100;
      older_sum_issue[p] = -100;
    end
    for (int m = 0; m < 16; m++) begin
      map_length[m] = 0;
      map_per_cpu[m] = 1'b0;
    end
    for (int s = 0; s < RING; s++) begin
      ring_count[s] = 0;
      ring_cycle[s] = -1;
      read_edge[s] = -1;
    end
    reads_for_sweep = 0;
    reads_for_operations = 0;
    reads_beside_reset = 0;
    foreach (status_seen[i]) status_seen[i] = 0;
    edge_count = 0;
    reset_low = 1'b0;
    reset_edge = -100;
    release_edge = -100;
    resets_seen = 0;
    first_reset_edge = 0;
    reset_handled = 1'b1;
    accepts_since_reset = 0;
    driving = 1'b0;
    exact_mode = 1'b0;
    errors = 0;
    accepted_total = 0;
    answered_total = 0;
    dropped_total = 0;
    window_open = 1'b0;
    window_cycles = 0;
    window_accepts = 0;
    window_sums = 0;
    window_start_edge = 0;
    window_end_edge = 0;
    same_word_pairs = 0;
    reversed_pairs = 0;
    sum_write_pairs = 0;
    slot_exceptions = 0;
    config_loaded = 0;
    fa_latency_max = 0;
    fa_latency_min = 1000;
    sr_latency_max = 0;
    sr_latency_min = 1000;
    waits_predicted = 0;
    wait_longest = 0;
    hot_index = 0;
    hot_core = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    short_run = $test$plusargs("short");
    if (!$value$plusargs("trace_word=%d", trace_word)) trace_word = -1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
    edge_limit = 40000;
    rng = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'hbf58_476d_1ce4_e5b9);
    void'(random64());
    model = new();
    $display("test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "hot_bank": test_hot_bank();
      "sum_mix": test_sum_mix();
      "sweep": test_sweep();
      "deferral_chain": test_deferral_chain();
      "errors_config": test_errors_config();
      "resets": test_resets();
      "random_start": test_random_start();
      "mixed": test_mixed();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    for (int p = 0; p < 2; p++)
      if (flight_order[p].size() > 0) fail($sformatf("port %0d: %0d requests never answered", p, flight_order[p].size()));
    for (int s = 0; s < RING; s++)
      if (ring_count[s] != 0) fail($sformatf("answers of issue cycle %0d were never checked", ring_cycle[s]));
    $display("%0d requests accepted, %0d answered, %0d dropped by reset, %0d edges, longest wait at the issue stage %0d cycles",
             accepted_total, answered_total, dropped_total, edge_count, wait_longest);
    if (READ_CHECK) begin
      $display("SRAM reads: %0d for operations, %0d for sweep rows, %0d of dropped requests beside a reset", reads_for_operations,
               reads_for_sweep, reads_beside_reset);
      if (reads_for_sweep == 0) fail("no clear sweep was seen at the SRAM read enables");
    end
    else $display("SRAM reads: not checked, since BENCH_READ_CHECK is not defined in this build");
    if (errors > 0) $display("BENCH FAIL %0d mismatches in test %s", errors, test_name);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
