// Result lane multiplexer and result lane register of one lane.
module slice_lane_mux #(
  parameter int LANE = 0
) (
  input  logic                             clk,
  input  logic                             reset_n,
  input  logic                             scan_en,
  input  logic                             lane_valid,
  input  logic [1:0]                       lane_kind,
  input  logic [map_pkg::BANKS-1:0][63:0]  old_value,
  input  logic [map_pkg::BANKS-1:0][2:0]   old_path,
  input  logic [map_pkg::BANKS-1:0]        old_deferred,
  output logic                             sum_due,     // replica 0 of a summed read is on lane_value
  output logic [63:0]                      lane_value,
  output logic                             res_valid,
  output logic [63:0]                      res_value
);

  logic [3:0] result_line;
  logic [3:0] sum_line;
  logic       result_due;
  logic       result_load;
  logic       res_clk;

  // LANE CONTROL
  // Four edges from the ingress register to the cycle before the result register.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_line <= '0;
      sum_line <= '0;
    end else begin
      result_line <= {result_line[2:0], lane_valid && (lane_kind != map_pkg::KIND_SUM)};
      sum_line <= {sum_line[2:0], lane_valid && (lane_kind == map_pkg::KIND_SUM)};
    end
  end

  assign result_due = result_line[3];
  assign sum_due = sum_line[3];
  assign result_load = result_due & reset_n;

  // BANK SELECT
  slice_collect #(
    .PATH (LANE)
  ) u_collect (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .old_value    (old_value),
    .old_path     (old_path),
    .old_deferred (old_deferred),
    .value        (lane_value)
  );

  // RESULT LANE REGISTER
  // The value register is also clocked in the cycle after a result and during
  // reset, and loads zero unless a result is due and reset is released, so
  // that it reads zero whenever res_valid is low.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= result_due;
    end
  end

  wrap_clock_gate u_res_gate (
    .clk         (clk),
    .enable      (result_due | res_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (res_clk)
  );

  always_ff @(posedge res_clk) begin
    res_value <= lane_value & {64{result_load}};
  end

endmodule
