// Response slots of one port: one slot per response cycle, filled at issue.
module top_tag_line
  import map_pkg::*;
(
  input  logic       clk,
  input  logic       engine_reset_n,
  input  logic       issue,
  input  logic       sum,
  input  logic       spine,
  input  logic [2:0] status,
  input  logic [3:0] core,
  input  logic [8:0] tag,
  output logic       sum_two_ago,
  output logic       head_valid,
  output logic       head_sum,
  output logic       head_spine,
  output logic [2:0] head_status,
  output logic [3:0] head_core,
  output logic [8:0] head_tag
);

  // A non-summed request enters at slot 10 and a SUM_LOOKUP at slot 12, and
  // slot 1 feeds the response register. Slots 11 and 12 only ever hold a SUM.
  localparam int DEPTH = 10;

  logic [1:0]       far_valid;      // slots 11 and 12
  logic [3:0]       far_core [2];
  logic [8:0]       far_tag [2];
  logic [DEPTH-1:0] near_valid;     // slots 1 to 10
  logic [DEPTH-1:0] near_sum;
  logic [DEPTH-1:0] near_spine;
  logic [2:0]       near_status [DEPTH];
  logic [3:0]       near_core [DEPTH];
  logic [8:0]       near_tag [DEPTH];
  logic             enter_near;

  assign enter_near = issue & !sum;

  // VALID
  always_ff @(posedge clk) begin
    if (!engine_reset_n) begin
      far_valid <= '0;
      near_valid <= '0;
    end else begin
      far_valid[1] <= issue & sum;
      far_valid[0] <= far_valid[1];
      near_valid[DEPTH-1] <= enter_near | far_valid[0];
      near_valid[DEPTH-2:0] <= near_valid[DEPTH-1:1];
    end
  end

  // CONTENTS
  always_ff @(posedge clk) begin
    far_core[1] <= core;
    far_tag[1] <= tag;
    far_core[0] <= far_core[1];
    far_tag[0] <= far_tag[1];
    if (enter_near) begin
      near_sum[DEPTH-1] <= 1'b0;
      near_spine[DEPTH-1] <= spine;
      near_status[DEPTH-1] <= status;
      near_core[DEPTH-1] <= core;
      near_tag[DEPTH-1] <= tag;
    end else begin
      near_sum[DEPTH-1] <= 1'b1;
      near_spine[DEPTH-1] <= 1'b1;
      near_status[DEPTH-1] <= ST_OK;
      near_core[DEPTH-1] <= far_core[0];
      near_tag[DEPTH-1] <= far_tag[0];
    end
    for (int j = 0; j < DEPTH - 1; j++) begin
      near_sum[j] <= near_sum[j+1];
      near_spine[j] <= near_spine[j+1];
      near_status[j] <= near_status[j+1];
      near_core[j] <= near_core[j+1];
      near_tag[j] <= near_tag[j+1];
    end
  end

  assign sum_two_ago = far_valid[0];
  assign head_valid = near_valid[0];
  assign head_sum = near_sum[0];
  assign head_spine = near_spine[0];
  assign head_status = near_status[0];
  assign head_core = near_core[0];
  assign head_tag = near_tag[0];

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

  // A response cycle is claimed once
  slot_once : assert property (@(posedge clk) disable iff (!checks_armed || !engine_reset_n)
    !(enter_near & far_valid[0]));

endmodule
