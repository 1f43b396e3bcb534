// One slice of the map engine: two operation lanes over BANKS bank pipelines.
module map_slice (
  input  logic                          op0_valid,
  input  logic [1:0]                    op0_kind,
  input  logic                          op0_defer,
  input  logic [map_pkg::BANK_BITS-1:0] op0_bank,
  input  logic [map_pkg::ROW_BITS-1:0]  op0_row,
  input  logic [63:0]                   op0_operand,
  output logic                          res0_valid,
  output logic [63:0]                   res0_value,
  output logic                          psum_valid,
  output logic [63:0]                   psum_value,
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [3:0]                    scan_in,
  output logic [3:0]                    scan_out,
  output logic                          res1_valid,
  output logic [63:0]                   res1_value,
  input  logic                          op1_valid,
  input  logic [1:0]                    op1_kind,
  input  logic                          op1_defer,
  input  logic [map_pkg::BANK_BITS-1:0] op1_bank,
  input  logic [map_pkg::ROW_BITS-1:0]  op1_row,
  input  logic [63:0]                   op1_operand
);

  localparam int BANKS = map_pkg::BANKS;
  localparam int BANK_BITS = map_pkg::BANK_BITS;
  localparam int ROW_BITS = map_pkg::ROW_BITS;

  logic                reset_n;
  logic                sweep_valid;
  logic [ROW_BITS-1:0] sweep_row;

  logic [1:0]                lane_valid;
  logic [1:0][1:0]           lane_kind;
  logic [1:0]                lane_defer;
  logic [1:0][BANK_BITS-1:0] lane_bank;
  logic [1:0][ROW_BITS-1:0]  lane_row;
  logic [1:0][63:0]          lane_operand;

  logic [1:0][63:0] operand_now;
  logic [1:0][63:0] operand_late;

  logic [BANKS-1:0]               request_valid;
  logic [BANKS-1:0][ROW_BITS-1:0] request_row;
  logic [BANKS-1:0]               request_write;
  logic [BANKS-1:0]               request_zero_old;
  logic [BANKS-1:0][2:0]          request_path;
  logic [BANKS-1:0]               request_deferred;

  logic [BANKS-1:0][63:0] old_value;
  logic [BANKS-1:0][2:0]  old_path;
  logic [BANKS-1:0]       old_deferred;

  logic [1:0]       sum_due;
  logic [1:0][63:0] lane_value;

  // SCAN
  // The chains are stitched after placement.
  assign scan_out = '0;

  // RESET
  slice_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .reset_n     (reset_n),
    .sweep_valid (sweep_valid),
    .sweep_row   (sweep_row)
  );

  // LANE INGRESS
  slice_ingress u_ingress0 (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .op_valid     (op0_valid),
    .op_kind      (op0_kind),
    .op_defer     (op0_defer),
    .op_bank      (op0_bank),
    .op_row       (op0_row),
    .op_operand   (op0_operand),
    .lane_valid   (lane_valid[0]),
    .lane_kind    (lane_kind[0]),
    .lane_defer   (lane_defer[0]),
    .lane_bank    (lane_bank[0]),
    .lane_row     (lane_row[0]),
    .lane_operand (lane_operand[0])
  );

  slice_ingress u_ingress1 (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .op_valid     (op1_valid),
    .op_kind      (op1_kind),
    .op_defer     (op1_defer),
    .op_bank      (op1_bank),
    .op_row       (op1_row),
    .op_operand   (op1_operand),
    .lane_valid   (lane_valid[1]),
    .lane_kind    (lane_kind[1]),
    .lane_defer   (lane_defer[1]),
    .lane_bank    (lane_bank[1]),
    .lane_row     (lane_row[1]),
    .lane_operand (lane_operand[1])
  );

  // BANK STEERING
  slice_steer u_steer (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .lane_valid       (lane_valid),
    .lane_kind        (lane_kind),
    .lane_defer       (lane_defer),
    .lane_bank        (lane_bank),
    .lane_row         (lane_row),
    .lane_operand     (lane_operand),
    .sweep_valid      (sweep_valid),
    .sweep_row        (sweep_row),
    .operand_now      (operand_now),
    .operand_late     (operand_late),
    .request_valid    (request_valid),
    .request_row      (request_row),
    .request_write    (request_write),
    .request_zero_old (request_zero_old),
    .request_path     (request_path),
    .request_deferred (request_deferred)
  );

  // BANKS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    slice_bank u_bank (
      .clk              (clk),
      .reset_n          (reset_n),
      .scan_en          (scan_en),
      .request_valid    (request_valid[b]),
      .request_row      (request_row[b]),
      .request_write    (request_write[b]),
      .request_zero_old (request_zero_old[b]),
      .request_path     (request_path[b]),
      .request_deferred (request_deferred[b]),
      .operand_now      (operand_now),
      .operand_late     (operand_late),
      .old_value        (old_value[b]),
      .old_path         (old_path[b]),
      .old_deferred     (old_deferred[b])
    );
  end

  // RESULT LANES
  slice_lane_mux #(
    .LANE (0)
  ) u_lane0 (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .lane_valid   (lane_valid[0]),
    .lane_kind    (lane_kind[0]),
    .old_value    (old_value),
    .old_path     (old_path),
    .old_deferred (old_deferred),
    .sum_due      (sum_due[0]),
    .lane_value   (lane_value[0]),
    .res_valid    (res0_valid),
    .res_value    (res0_value)
  );

  slice_lane_mux #(
    .LANE (1)
  ) u_lane1 (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .lane_valid   (lane_valid[1]),
    .lane_kind    (lane_kind[1]),
    .old_value    (old_value),
    .old_path     (old_path),
    .old_deferred (old_deferred),
    .sum_due      (sum_due[1]),
    .lane_value   (lane_value[1]),
    .res_valid    (res1_valid),
    .res_value    (res1_value)
  );

  // PARTIAL SUM
  slice_replica_add u_replica_add (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .sum_due      (sum_due),
    .lane_value   (lane_value),
    .old_value    (old_value),
    .old_path     (old_path),
    .old_deferred (old_deferred),
    .psum_valid   (psum_valid),
    .psum_value   (psum_value)
  );

endmodule
