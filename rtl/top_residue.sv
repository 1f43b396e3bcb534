// Remainders of a 12-bit position by the bank count, one-hot, used in place of a divider.
module top_residue
  import map_pkg::*;
(
  input  logic [11:0]      value,
  output logic [BANKS-1:0] low,    // value mod BANKS
  output logic [BANKS-1:0] high    // (value >> 3) mod BANKS
);

  // Residues stay one-hot so that each addition mod BANKS is one AND-OR level.
  localparam int WEIGHT1 = 8 % BANKS;
  localparam int WEIGHT2 = 64 % BANKS;
  localparam int WEIGHT3 = 512 % BANKS;

  function automatic logic [BANKS-1:0] scaled(input logic [2:0] chunk, input int weight);
    logic [BANKS-1:0] result;
    result = '0;
    for (int k = 0; k < 8; k++) begin
      result[(k * weight) % BANKS] = result[(k * weight) % BANKS] | (chunk == 3'(k));
    end
    return result;
  endfunction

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

  logic [BANKS-1:0] part0;
  logic [BANKS-1:0] part1;
  logic [BANKS-1:0] part2;
  logic [BANKS-1:0] part3;
  logic [BANKS-1:0] upper1;
  logic [BANKS-1:0] upper2;
  logic [BANKS-1:0] upper3;

  // CHUNK WEIGHTS
  assign part0 = scaled(value[2:0], 1);
  assign part1 = scaled(value[5:3], WEIGHT1);
  assign part2 = scaled(value[8:6], WEIGHT2);
  assign part3 = scaled(value[11:9], WEIGHT3);
  assign upper1 = scaled(value[5:3], 1);
  assign upper2 = scaled(value[8:6], WEIGHT1);
  assign upper3 = scaled(value[11:9], WEIGHT2);

  // BALANCED SUMS
  assign low = add_mod(add_mod(part0, part1), add_mod(part2, part3));
  assign high = add_mod(add_mod(upper1, upper2), upper3);

endmodule
