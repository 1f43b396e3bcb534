// Trunk arrival of one result lane and the response port register.
module top_response_merge
  import map_pkg::*;
(
  input  logic                clk,
  input  logic                engine_reset_n,
  input  logic                scan_en,
  input  logic                lane_valid,
  input  logic [63:0]         lane_value,
  input  logic                sum_valid,
  input  logic [63:0]         sum_value,
  input  logic                slot_valid,
  input  logic                slot_sum,
  input  logic                slot_spine,
  input  logic [2:0]          slot_status,
  input  logic [3:0]          slot_core,
  input  logic [8:0]          slot_tag,
  output logic                rsp_valid,
  output logic [RSP_BITS-1:0] rsp_data
);

  logic        arrival_valid;
  logic [63:0] arrival_value;
  logic        arrival_clk;
  logic [63:0] value;
  logic        response_load;
  logic        response_clk;

  // TRUNK ARRIVAL
  always_ff @(posedge clk) begin
    if (!engine_reset_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= lane_valid;
    end
  end

  wrap_clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      (lane_valid),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival_value <= lane_value;
  end

  // RESPONSE REGISTER
  // Data reloads on the cycle after a response as well, so it reads zero while valid is low.
  always_comb begin
    if (!slot_spine) begin
      value = '0;
    end else if (slot_sum) begin
      value = sum_value;
    end else begin
      value = arrival_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!engine_reset_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= slot_valid;
    end
  end

  assign response_load = slot_valid | rsp_valid | !engine_reset_n;

  wrap_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_data <= '0;
    if (engine_reset_n && slot_valid) begin
      rsp_data[RSP_STATUS_HI:RSP_STATUS_LO] <= slot_status;
      rsp_data[RSP_CORE_HI:RSP_CORE_LO] <= slot_core;
      rsp_data[RSP_TAG_HI:RSP_TAG_LO] <= slot_tag;
      rsp_data[63:0] <= value;
    end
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

  // Spine values arrive exactly in their slots
  lane_in_slot : assert property (@(posedge clk) disable iff (!checks_armed || !engine_reset_n)
    arrival_valid == (slot_valid & slot_spine & !slot_sum));
  sum_in_slot : assert property (@(posedge clk) disable iff (!checks_armed || !engine_reset_n)
    !(slot_valid & slot_sum) || sum_valid);

endmodule
