// Stage 2 of one request port: descriptor read, status checks and the slice and bank of the word.
module top_index_unit
  import map_pkg::*;
(
  input  logic                  clk,
  input  logic                  engine_reset_n,
  input  logic                  scan_en,
  input  logic                  head_valid,
  input  logic [REQ_BITS-1:0]   head_data,
  input  logic                  take,
  input  logic                  table_write,   // a CONFIG rewrites the table at the end of this cycle
  output logic [3:0]            read_map,
  input  logic                  desc_valid,
  input  logic                  desc_per_cpu,
  input  logic [11:0]           desc_base,
  input  logic [11:0]           desc_length,
  input  logic [BANK_BITS-1:0]  desc_base_low,
  input  logic [BANK_BITS-1:0]  desc_base_high,
  output logic                  op_valid,
  output logic [2:0]            op_status,
  output logic                  op_spine,      // OK operation that uses a bank
  output logic                  op_sum,        // OK SUM_LOOKUP
  output logic                  op_config,
  output logic [SLICES-1:0]     op_slices,
  output logic [BANKS-1:0]      op_banks,
  output logic [BANK_BITS-1:0]  op_bank,
  output logic [WORD_BITS-1:0]  op_offset,
  output logic [1:0]            op_region,
  output logic [1:0]            op_kind,
  output logic [3:0]            op_map,
  output logic [3:0]            op_core,
  output logic [8:0]            op_tag,
  output logic [63:0]           op_operand
);

  localparam int SHARED_STEP = (2 * REPLICA_DEPTH) % BANKS;
  localparam int SHARED_STEP_CARRY = (2 * REPLICA_DEPTH + 1) % BANKS;

  // One-hot residue arithmetic: an addition mod BANKS is one AND-OR level and
  // adding a constant is a rotation.
  function automatic logic [BANKS-1:0] add_mod(input logic [BANKS-1:0] a, input logic [BANKS-1:0] b);
    logic [BANKS-1:0] result;
    result = '0;
    for (int r = 0; r < BANKS; r++) begin
      for (int i = 0; i < BANKS; i++) begin
        result[r] = result[r] | (a[i] & b[(r - i + BANKS) % BANKS]);
      end
    end
    return result;
  endfunction

  function automatic logic [BANKS-1:0] rotate(input logic [BANKS-1:0] a, input int step);
    logic [BANKS-1:0] result;
    for (int i = 0; i < BANKS; i++) begin
      result[(i + step) % BANKS] = a[i];
    end
    return result;
  endfunction

  function automatic logic [BANKS-1:0] decode(input logic [BANK_BITS-1:0] value);
    logic [BANKS-1:0] result;
    for (int b = 0; b < BANKS; b++) begin
      result[b] = value == BANK_BITS'(b);
    end
    return result;
  endfunction

  function automatic logic [BANK_BITS-1:0] encode(input logic [BANKS-1:0] onehot);
    logic [BANK_BITS-1:0] result;
    result = '0;
    for (int b = 0; b < BANKS; b++) begin
      result = result | (onehot[b] ? BANK_BITS'(b) : '0);
    end
    return result;
  endfunction

  logic [REQ_BITS-1:0]  held_request;
  logic [REQ_BITS-1:0]  source;
  logic                 load;
  logic                 reread;
  logic                 data_clk;
  logic [2:0]           opcode;
  logic [3:0]           core;
  logic [11:0]          index;
  logic [63:0]          operand;
  logic                 is_bad;
  logic                 is_config;
  logic                 is_sum;
  logic [12:0]          config_end;
  logic [12:0]          config_limit;
  logic                 config_reject;
  logic [2:0]           status;
  logic                 spine;
  logic                 shared;
  logic [11:0]          position;
  logic                 low_carry;
  logic [2:0]           slice;
  logic [SLICES-1:0]    slices;
  logic [WORD_BITS-1:0] offset;
  logic [1:0]           region;
  logic [BANKS-1:0]     index_low;
  logic [BANKS-1:0]     index_high;
  logic [BANKS-1:0]     base_low;
  logic [BANKS-1:0]     base_high;
  logic [BANKS-1:0]     private_base;
  logic [BANKS-1:0]     shared_base;
  logic [BANKS-1:0]     private_bank;
  logic [BANKS-1:0]     second_bank;
  logic [BANKS-1:0]     shared_bank;
  logic [BANKS-1:0]     first_bank;
  logic [BANKS-1:0]     banks;

  // SOURCE
  // After a CONFIG the held request runs through this stage again against the
  // new table. The select is registered because it fans out to the whole word.
  assign source = reread ? held_request : head_data;
  assign opcode = source[REQ_OPCODE_HI:REQ_OPCODE_LO];
  assign read_map = source[REQ_MAP_HI:REQ_MAP_LO];
  assign core = source[REQ_CORE_HI:REQ_CORE_LO];
  assign index = source[REQ_INDEX_HI:REQ_INDEX_LO];
  assign operand = source[63:0];

  // CONFIG CHECK
  assign config_end = {1'b0, operand[CFG_BASE_HI:CFG_BASE_LO]} + {1'b0, operand[CFG_LENGTH_HI:CFG_LENGTH_LO]};
  assign config_limit = operand[CFG_PER_CPU] ? 13'(REPLICA_DEPTH) : 13'(SHARED_DEPTH);
  assign config_reject = operand[CFG_VALID] & ((operand[CFG_LENGTH_HI:CFG_LENGTH_LO] == '0) | (config_end > config_limit));

  // STATUS
  assign is_bad = opcode > OP_CONFIG;
  assign is_config = opcode == OP_CONFIG;
  assign is_sum = opcode == OP_SUM_LOOKUP;

  always_comb begin
    if (is_bad) begin
      status = ST_BAD_OPCODE;
    end else if (is_config) begin
      status = config_reject ? ST_CONFIG_REJECTED : ST_OK;
    end else if (!desc_valid) begin
      status = ST_NO_MAP;
    end else if (is_sum && !desc_per_cpu) begin
      status = ST_NOT_PERCPU;
    end else if (index >= desc_length) begin
      status = ST_RANGE;
    end else begin
      status = ST_OK;
    end
  end

  assign spine = (status == ST_OK) & !is_bad & !is_config;

  // POSITION AND WORD
  assign shared = !desc_per_cpu;
  assign position = desc_base + index;
  assign low_carry = position[3] ^ desc_base[3] ^ index[3];
  assign slice = shared ? position[2:0] : core[3:1];
  assign offset = shared ? WORD_BITS'(position[11:3]) : position[WORD_BITS-1:0];

  always_comb begin
    if (shared) begin
      region = 2'd2;
    end else if (is_sum) begin
      region = 2'd0;
    end else begin
      region = {1'b0, core[0]};
    end
  end

  always_comb begin
    slices = '0;
    if (is_sum) begin
      slices = '1;
    end else begin
      slices[slice] = 1'b1;
    end
    if (!spine) begin
      slices = '0;
    end
  end

  // BANK
  // Word mod BANKS is summed from the residues of base, index and the region
  // offset, which keeps the adder and a divider off this path.
  top_residue u_index_residue (
    .value (index),
    .low   (index_low),
    .high  (index_high)
  );

  assign base_low = decode(desc_base_low);
  assign base_high = decode(desc_base_high);
  assign private_base = (core[0] & !is_sum) ? rotate(base_low, REPLICA_BANK_STEP) : base_low;
  assign shared_base = low_carry ? rotate(base_high, SHARED_STEP_CARRY) : rotate(base_high, SHARED_STEP);
  assign private_bank = add_mod(index_low, private_base);
  assign second_bank = add_mod(index_low, rotate(base_low, REPLICA_BANK_STEP));
  assign shared_bank = add_mod(index_high, shared_base);
  assign first_bank = shared ? shared_bank : private_bank;
  assign banks = first_bank | (is_sum ? second_bank : '0);

  // STAGE-2 REGISTER
  assign load = (take & head_valid) | reread;

  always_ff @(posedge clk) begin
    if (!engine_reset_n) begin
      op_valid <= 1'b0;
      reread <= 1'b0;
    end else begin
      if (take) begin
        op_valid <= head_valid;
      end
      reread <= table_write & (take ? head_valid : op_valid);
    end
  end

  wrap_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    held_request <= source;
    op_status <= status;
    op_spine <= spine;
    op_sum <= spine & is_sum;
    op_config <= is_config;
    op_slices <= slices;
    op_banks <= banks;
    op_bank <= encode(first_bank);
    op_offset <= offset;
    op_region <= region;
  end

  assign op_kind = held_request[REQ_OPCODE_LO+1:REQ_OPCODE_LO];
  assign op_map = held_request[REQ_MAP_HI:REQ_MAP_LO];
  assign op_core = held_request[REQ_CORE_HI:REQ_CORE_LO];
  assign op_tag = held_request[REQ_TAG_HI:REQ_TAG_LO];
  assign op_operand = held_request[63:0];

endmodule
