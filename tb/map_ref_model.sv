`timescale 1ns/1ps

package map_ref_model_pkg;

  import map_pkg::*;

  localparam int CORES = 16;
  localparam int MAPS = 16;

  typedef struct {
    bit [2:0]  opcode;
    bit [3:0]  map;
    bit [3:0]  core;
    bit [11:0] index;
    bit [8:0]  tag;
    bit [63:0] operand;
  } map_request;

  typedef struct {
    bit [2:0]  status;
    bit [63:0] value;
  } map_result;

  typedef struct {
    bit        is_descriptor; // else a storage word
    int        slot;          // map number, or word address in the flat storage
    bit [63:0] old_word;
    bit [11:0] old_base;
    bit [11:0] old_length;
    bit        old_per_cpu;
    bit        old_valid;
  } undo_entry;

  function automatic map_request unpack_request(bit [95:0] data);
    map_request request;
    request.opcode = data[REQ_OPCODE_HI:REQ_OPCODE_LO];
    request.map = data[REQ_MAP_HI:REQ_MAP_LO];
    request.core = data[REQ_CORE_HI:REQ_CORE_LO];
    request.index = data[REQ_INDEX_HI:REQ_INDEX_LO];
    request.tag = data[REQ_TAG_HI:REQ_TAG_LO];
    request.operand = data[63:0];
    return request;
  endfunction

  function automatic string opcode_name(bit [2:0] opcode);
    case (opcode)
      OP_LOOKUP: return "LOOKUP";
      OP_UPDATE: return "UPDATE";
      OP_FETCH_ADD: return "FETCH_ADD";
      OP_SUM_LOOKUP: return "SUM_LOOKUP";
      OP_CONFIG: return "CONFIG";
      default: return $sformatf("OP%0d", opcode);
    endcase
  endfunction

  function automatic string status_name(bit [2:0] status);
    case (status)
      ST_OK: return "OK";
      ST_RANGE: return "RANGE";
      ST_NO_MAP: return "NO_MAP";
      ST_NOT_PERCPU: return "NOT_PERCPU";
      ST_BAD_OPCODE: return "BAD_OPCODE";
      ST_CONFIG_REJECTED: return "CONFIG_REJECTED";
      default: return $sformatf("ST%0d", status);
    endcase
  endfunction

  function automatic string describe(map_request request);
    return $sformatf("%s map %0d core %0d index %0d tag %0d operand 0x%016h", opcode_name(request.opcode),
                     request.map, request.core, request.index, request.tag, request.operand);
  endfunction

  class map_ref_model;

    // STORAGE
    // Replica c occupies words c*D to c*D+D-1, and the shared region follows at 16*D.
    localparam int DEPTH = REPLICA_DEPTH;
    localparam int SHARED = SHARED_DEPTH;
    localparam int SHARED_START = CORES * DEPTH;
    localparam int WORDS = SHARED_START + SHARED;

    bit [63:0] words [WORDS];
    bit [11:0] base [MAPS];
    bit [11:0] length [MAPS];
    bit        per_cpu [MAPS];
    bit        valid [MAPS];

    undo_entry undo_log [$];

    function new();
      clear();
    endfunction

    // Reset: every word reads 0 and every descriptor is invalid
    function void clear();
      foreach (words[i]) words[i] = '0;
      for (int m = 0; m < MAPS; m++) begin
        base[m] = '0;
        length[m] = '0;
        per_cpu[m] = 1'b0;
        valid[m] = 1'b0;
      end
      undo_log.delete();
    endfunction

    function int capacity(bit is_per_cpu);
      return is_per_cpu ? DEPTH : SHARED;
    endfunction

    // STATUS
    function bit [2:0] status_of(map_request request);
      if (request.opcode > OP_CONFIG) return ST_BAD_OPCODE;
      if (request.opcode == OP_CONFIG) return config_status(request.operand);
      if (!valid[request.map]) return ST_NO_MAP;
      if (request.opcode == OP_SUM_LOOKUP && !per_cpu[request.map]) return ST_NOT_PERCPU;
      if (request.index >= length[request.map]) return ST_RANGE;
      return ST_OK;
    endfunction

    function bit [2:0] config_status(bit [63:0] operand);
      int unsigned new_base = operand[CFG_BASE_HI:CFG_BASE_LO];
      int unsigned new_length = operand[CFG_LENGTH_HI:CFG_LENGTH_LO];
      if (!operand[CFG_VALID]) return ST_OK;
      if (new_length == 0 || new_base + new_length > capacity(operand[CFG_PER_CPU])) return ST_CONFIG_REJECTED;
      return ST_OK;
    endfunction

    // Flat word address of an OK non-summed operation
    function int address_of(map_request request);
      int position = int'(base[request.map]) + int'(request.index);
      if (per_cpu[request.map]) return int'(request.core) * DEPTH + position;
      return SHARED_START + position;
    endfunction

    // Words that an operation reads or writes, for the collision counters; empty for errors and CONFIG
    function void touched(map_request request, ref int addresses [$], output bit writes);
      addresses.delete();
      writes = request.opcode == OP_UPDATE || request.opcode == OP_FETCH_ADD;
      if (status_of(request) != ST_OK || request.opcode == OP_CONFIG) return;
      if (request.opcode == OP_SUM_LOOKUP) begin
        int position = int'(base[request.map]) + int'(request.index);
        for (int c = 0; c < CORES; c++) addresses.push_back(c * DEPTH + position);
      end
      else addresses.push_back(address_of(request));
    endfunction

    // Names the word that holds a value, to help read a mismatch
    function string holder(bit [63:0] value);
      if (value == 0) return "";
      foreach (words[i])
        if (words[i] == value)
          return i < SHARED_START ? $sformatf("; the model holds it in core %0d position %0d", i / DEPTH, i % DEPTH)
                                  : $sformatf("; the model holds it in shared position %0d", i - SHARED_START);
      return "";
    endfunction

    // EXECUTION
    function void write_word(int address, bit [63:0] value);
      undo_entry entry;
      entry = '{default: '0};
      entry.slot = address;
      entry.old_word = words[address];
      undo_log.push_back(entry);
      words[address] = value;
    endfunction

    function void write_descriptor(int map, bit [11:0] new_base, bit [11:0] new_length, bit new_per_cpu, bit new_valid);
      undo_entry entry;
      entry = '{default: '0};
      entry.is_descriptor = 1'b1;
      entry.slot = map;
      entry.old_base = base[map];
      entry.old_length = length[map];
      entry.old_per_cpu = per_cpu[map];
      entry.old_valid = valid[map];
      undo_log.push_back(entry);
      base[map] = new_base;
      length[map] = new_length;
      per_cpu[map] = new_per_cpu;
      valid[map] = new_valid;
    endfunction

    function map_result execute(map_request request);
      map_result result;
      int address;
      result.status = status_of(request);
      result.value = '0;
      if (result.status != ST_OK) return result;

      case (request.opcode)
        OP_CONFIG: begin
          if (request.operand[CFG_VALID])
            write_descriptor(request.map, request.operand[CFG_BASE_HI:CFG_BASE_LO], request.operand[CFG_LENGTH_HI:CFG_LENGTH_LO],
                             request.operand[CFG_PER_CPU], 1'b1);
          else
            write_descriptor(request.map, base[request.map], length[request.map], per_cpu[request.map], 1'b0);
        end
        OP_SUM_LOOKUP: begin
          int position = int'(base[request.map]) + int'(request.index);
          for (int c = 0; c < CORES; c++) result.value += words[c * DEPTH + position];
        end
        default: begin
          address = address_of(request);
          result.value = words[address];
          if (request.opcode == OP_UPDATE) write_word(address, request.operand);
          if (request.opcode == OP_FETCH_ADD) write_word(address, words[address] + request.operand);
        end
      endcase
      return result;
    endfunction

    function int mark();
      return undo_log.size();
    endfunction

    function void undo_to(int level);
      while (undo_log.size() > level) begin
        undo_entry entry = undo_log.pop_back();
        if (entry.is_descriptor) begin
          base[entry.slot] = entry.old_base;
          length[entry.slot] = entry.old_length;
          per_cpu[entry.slot] = entry.old_per_cpu;
          valid[entry.slot] = entry.old_valid;
        end
        else words[entry.slot] = entry.old_word;
      end
    endfunction

    // ONE ISSUE CYCLE
    // Runs the operations of one issue cycle in the order given by order[], compares each result with
    // the observed one and returns the number of mismatches. expected[] gets the model's results.
    function int try_order(map_request requests [], map_result observed [], int order [], ref map_result expected []);
      int mismatches = 0;
      expected = new[requests.size()];
      foreach (order[k]) begin
        int i = order[k];
        expected[i] = execute(requests[i]);
        if (expected[i].status != observed[i].status || expected[i].value != observed[i].value) mismatches++;
      end
      return mismatches;
    endfunction

    // Executes one issue cycle. Operations of one cycle may take any order, so every order is tried
    // (at most two operations issue together) and the first one that the results show is kept.
    // Returns the index of the order kept, or -1 when none fits; the state then follows the first order.
    function int issue_cycle(map_request requests [], map_result observed [], ref map_result expected [], ref int order []);
      int start = mark();
      int forward [] = new[requests.size()];
      int backward [] = new[requests.size()];
      map_result first [];
      foreach (forward[i]) begin
        forward[i] = i;
        backward[i] = requests.size() - 1 - i;
      end

      order = forward;
      if (try_order(requests, observed, forward, first) == 0) begin
        expected = first;
        undo_log.delete();
        return 0;
      end
      undo_to(start);
      if (requests.size() > 1 && try_order(requests, observed, backward, expected) == 0) begin
        order = backward;
        undo_log.delete();
        return 1;
      end
      undo_to(start);
      void'(try_order(requests, observed, forward, expected));
      undo_log.delete();
      return -1;
    endfunction

  endclass

endpackage
