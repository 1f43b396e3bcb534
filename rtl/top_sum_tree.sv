// Levels 2 and 3 of the summed-read tree, behind the trunk arrival registers.
module top_sum_tree
  import map_pkg::*;
(
  input  logic                   clk,
  input  logic                   engine_reset_n,
  input  logic                   scan_en,
  input  logic [SLICES/2-1:0]    pair_valid,
  input  logic [SLICES/2-1:0][63:0] pair_value,
  output logic                   total_valid,
  output logic [63:0]            total_value
);

  localparam int PAIRS = SLICES / 2;

  logic                   arrival_valid;
  logic [PAIRS-1:0][63:0] arrival_value;
  logic                   half_valid;
  logic [1:0][63:0]       half_value;
  logic                   arrival_clk;
  logic                   half_clk;
  logic                   total_clk;

  // VALIDS
  always_ff @(posedge clk) begin
    if (!engine_reset_n) begin
      arrival_valid <= 1'b0;
      half_valid <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      arrival_valid <= |pair_valid;
      half_valid <= arrival_valid;
      total_valid <= half_valid;
    end
  end

  // TRUNK ARRIVAL
  wrap_clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      (|pair_valid),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival_value <= pair_value;
  end

  // LEVEL 2
  wrap_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (arrival_valid),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_value[0] <= arrival_value[0] + arrival_value[1];
    half_value[1] <= arrival_value[2] + arrival_value[3];
  end

  // LEVEL 3
  wrap_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (half_valid),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total_value <= half_value[0] + half_value[1];
  end

  // CHECKS
  // Checks start once this module's own reset has acted, so that a random or
  // unknown start state is never checked. The flag feeds only assertions, and
  // its block is a plain always because the initial block also writes it.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!engine_reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  all_pairs : assert property (@(posedge clk) disable iff (!checks_armed || !engine_reset_n)
    (pair_valid == '0) || (pair_valid == '1));

endmodule
