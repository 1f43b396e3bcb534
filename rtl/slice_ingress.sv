// Ingress register of one operation lane.
module slice_ingress (
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,
  input  logic                          op_valid,
  input  logic [1:0]                    op_kind,
  input  logic                          op_defer,
  input  logic [map_pkg::BANK_BITS-1:0] op_bank,
  input  logic [map_pkg::ROW_BITS-1:0]  op_row,
  input  logic [63:0]                   op_operand,
  output logic                          lane_valid,
  output logic [1:0]                    lane_kind,
  output logic                          lane_defer,
  output logic [map_pkg::BANK_BITS-1:0] lane_bank,
  output logic [map_pkg::ROW_BITS-1:0]  lane_row,
  output logic [63:0]                   lane_operand
);

  logic operand_clk;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_valid <= 1'b0;
      lane_kind <= '0;
      lane_defer <= 1'b0;
      lane_bank <= '0;
      lane_row <= '0;
    end else begin
      lane_valid <= op_valid;
      lane_kind <= op_kind;
      lane_defer <= op_defer;
      lane_bank <= op_bank;
      lane_row <= op_row;
    end
  end

  // OPERAND
  wrap_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (op_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    lane_operand <= op_operand;
  end

endmodule
