// Spine station at one slice pair: down lanes, up lanes and the pair sum.
module top_pair_station
  import map_pkg::*;
(
  input  logic                      clk,
  input  logic                      engine_reset_n,
  input  logic                      scan_en,
  input  logic [1:0]                launch_left,      // lane valid for the west slice
  input  logic [1:0]                launch_right,     // lane valid for the east slice
  input  logic [1:0]                launch_pair,      // either of the two
  input  logic [1:0]                launch_defer,
  input  logic [1:0][1:0]           launch_kind,
  input  logic [1:0][BANK_BITS-1:0] launch_bank,
  input  logic [1:0][ROW_BITS-1:0]  launch_row,
  input  logic [1:0][63:0]          launch_operand,
  output logic                      slice_reset_n,
  output logic [1:0]                op_left_valid,
  output logic [1:0]                op_right_valid,
  output logic [1:0]                op_defer,
  output logic [1:0][1:0]           op_kind,
  output logic [1:0][BANK_BITS-1:0] op_bank,
  output logic [1:0][ROW_BITS-1:0]  op_row,
  output logic [1:0][63:0]          op_operand,
  input  logic [1:0]                res_left_valid,
  input  logic [1:0][63:0]          res_left_value,
  input  logic [1:0]                res_right_valid,
  input  logic [1:0][63:0]          res_right_value,
  input  logic                      psum_left_valid,
  input  logic [63:0]               psum_left_value,
  input  logic                      psum_right_valid,
  input  logic [63:0]               psum_right_value,
  input  logic [1:0]                south_valid,
  input  logic [1:0][63:0]          south_value,
  output logic [1:0]                north_valid,
  output logic [1:0][63:0]          north_value,
  output logic                      pair_sum_valid,
  output logic [63:0]               pair_sum_value
);

  logic [1:0]        down_clk;
  logic [1:0]        up_clk;
  logic [1:0]        up_load;
  logic [1:0]        lane_valid;
  logic [1:0][63:0]  lane_value;
  logic              sum_clk;
  logic              slice_reset_first;  // copy of the slices' first reset register
  logic              results_open;
  logic              results_shut;
  logic              sum_load;

  // SLICE RESET
  // The slices enter reset three edges after the top and go on delivering the
  // results of dropped operations until then. Their valids are ignored until
  // the slices' own reset has acted, which a copy of their reset pipeline tells.
  always_ff @(posedge clk) begin
    slice_reset_n <= engine_reset_n;
    slice_reset_first <= slice_reset_n;
    results_open <= engine_reset_n & slice_reset_n & slice_reset_first;
  end

  assign results_shut = !engine_reset_n | !results_open;

  // DOWN LANES
  always_ff @(posedge clk) begin
    if (!engine_reset_n) begin
      op_left_valid <= '0;
      op_right_valid <= '0;
    end else begin
      op_left_valid <= launch_left;
      op_right_valid <= launch_right;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_lane
    wrap_clock_gate u_down_gate (
      .clk         (clk),
      .enable      (launch_pair[k]),
      .test_enable (scan_en),
      .gated_clk   (down_clk[k])
    );

    logic                 defer_q;
    logic [1:0]           kind_q;
    logic [BANK_BITS-1:0] bank_q;
    logic [ROW_BITS-1:0]  row_q;
    logic [63:0]          operand_q;
    logic [63:0]          value_q;

    always_ff @(posedge down_clk[k]) begin
      defer_q <= launch_defer[k];
      kind_q <= launch_kind[k];
      bank_q <= launch_bank[k];
      row_q <= launch_row[k];
      operand_q <= launch_operand[k];
    end

    assign op_defer[k] = defer_q;
    assign op_kind[k] = kind_q;
    assign op_bank[k] = bank_q;
    assign op_row[k] = row_q;
    assign op_operand[k] = operand_q;

    // UP LANES
    // The lane register must read zero when idle because it is ORed into the
    // lanes from the south, so it also loads on the cycle after a result and
    // while slice results are ignored.
    assign up_load[k] = res_left_valid[k] | res_right_valid[k] | lane_valid[k] | results_shut;

    wrap_clock_gate u_up_gate (
      .clk         (clk),
      .enable      (up_load[k]),
      .test_enable (scan_en),
      .gated_clk   (up_clk[k])
    );

    always_ff @(posedge up_clk[k]) begin
      if (results_shut) begin
        value_q <= '0;
      end else begin
        value_q <= res_left_value[k] | res_right_value[k];
      end
    end

    assign lane_value[k] = value_q;
  end

  always_ff @(posedge clk) begin
    if (results_shut) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= res_left_valid | res_right_valid;
    end
  end

  assign north_valid = lane_valid | south_valid;

  for (genvar k = 0; k < 2; k++) begin : g_north
    assign north_value[k] = lane_value[k] | south_value[k];
  end

  // PAIR SUM
  assign sum_load = (psum_left_valid | psum_right_valid) & !results_shut;

  always_ff @(posedge clk) begin
    if (!engine_reset_n) begin
      pair_sum_valid <= 1'b0;
    end else begin
      pair_sum_valid <= sum_load;
    end
  end

  wrap_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_load),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    pair_sum_value <= psum_left_value + psum_right_value;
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

  // One slice at most answers on a lane. Slice outputs are checked only while
  // the station takes them.
  lane_once : assert property (@(posedge clk) disable iff (!checks_armed || results_shut)
    (res_left_valid & res_right_valid) == '0);
  lane_free : assert property (@(posedge clk) disable iff (!checks_armed || !engine_reset_n)
    (lane_valid & south_valid) == '0);
  sum_together : assert property (@(posedge clk) disable iff (!checks_armed || results_shut)
    psum_left_valid == psum_right_valid);

endmodule
