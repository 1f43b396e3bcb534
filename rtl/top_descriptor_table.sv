// Sixteen map descriptors, written by CONFIG in its issue cycle and read by both index units.
module top_descriptor_table
  import map_pkg::*;
(
  input  logic                 clk,
  input  logic                 engine_reset_n,
  input  logic                 write_enable,
  input  logic [3:0]           write_map,
  input  logic [63:0]          write_operand,
  input  logic [3:0]           read0_map,
  output logic                 read0_valid,
  output logic                 read0_per_cpu,
  output logic [11:0]          read0_base,
  output logic [11:0]          read0_length,
  output logic [BANK_BITS-1:0] read0_base_low,
  output logic [BANK_BITS-1:0] read0_base_high,
  input  logic [3:0]           read1_map,
  output logic                 read1_valid,
  output logic                 read1_per_cpu,
  output logic [11:0]          read1_base,
  output logic [11:0]          read1_length,
  output logic [BANK_BITS-1:0] read1_base_low,
  output logic [BANK_BITS-1:0] read1_base_high
);

  localparam int MAPS = 16;

  logic [MAPS-1:0]      entry_valid;
  logic [MAPS-1:0]      entry_per_cpu;
  logic [11:0]          entry_base [MAPS];
  logic [11:0]          entry_length [MAPS];
  logic [BANK_BITS-1:0] entry_base_low [MAPS];    // base mod BANKS
  logic [BANK_BITS-1:0] entry_base_high [MAPS];   // (base >> 3) mod BANKS
  logic [BANKS-1:0]     base_low;
  logic [BANKS-1:0]     base_high;
  logic [BANK_BITS-1:0] write_base_low;
  logic [BANK_BITS-1:0] write_base_high;

  function automatic logic [BANK_BITS-1:0] encode(input logic [BANKS-1:0] onehot);
    logic [BANK_BITS-1:0] result;
    result = '0;
    for (int b = 0; b < BANKS; b++) begin
      result = result | (onehot[b] ? BANK_BITS'(b) : '0);
    end
    return result;
  endfunction

  // The base residues are kept with the entry so that stage 2 needs no division
  top_residue u_base_residue (
    .value (write_operand[CFG_BASE_HI:CFG_BASE_LO]),
    .low   (base_low),
    .high  (base_high)
  );

  assign write_base_low = encode(base_low);
  assign write_base_high = encode(base_high);

  // WRITE
  always_ff @(posedge clk) begin
    for (int m = 0; m < MAPS; m++) begin
      if (!engine_reset_n) begin
        entry_valid[m] <= 1'b0;
      end else if (write_enable && write_map == 4'(m)) begin
        entry_valid[m] <= write_operand[CFG_VALID];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MAPS; m++) begin
      if (write_enable && write_map == 4'(m)) begin
        entry_per_cpu[m] <= write_operand[CFG_PER_CPU];
        entry_base[m] <= write_operand[CFG_BASE_HI:CFG_BASE_LO];
        entry_length[m] <= write_operand[CFG_LENGTH_HI:CFG_LENGTH_LO];
        entry_base_low[m] <= write_base_low;
        entry_base_high[m] <= write_base_high;
      end
    end
  end

  // READ PORTS
  assign read0_valid = entry_valid[read0_map];
  assign read0_per_cpu = entry_per_cpu[read0_map];
  assign read0_base = entry_base[read0_map];
  assign read0_length = entry_length[read0_map];
  assign read0_base_low = entry_base_low[read0_map];
  assign read0_base_high = entry_base_high[read0_map];

  assign read1_valid = entry_valid[read1_map];
  assign read1_per_cpu = entry_per_cpu[read1_map];
  assign read1_base = entry_base[read1_map];
  assign read1_length = entry_length[read1_map];
  assign read1_base_low = entry_base_low[read1_map];
  assign read1_base_high = entry_base_high[read1_map];

endmodule
