// Reset pipeline and clear sweep of the slice.
module slice_reset (
  input  logic                         clk,
  input  logic                         rst_n,
  output logic                         reset_n,
  output logic                         sweep_valid,
  output logic [map_pkg::ROW_BITS-1:0] sweep_row
);

  localparam logic [map_pkg::ROW_BITS-1:0] LAST_ROW = map_pkg::ROW_BITS'(map_pkg::ROWS - 1);

  logic reset_first;

  // RESET PIPELINE
  // The port is already synchronous to clk, so these are plain pipeline
  // registers and not a synchronizer.
  always_ff @(posedge clk) begin
    reset_first <= rst_n;
    reset_n <= reset_first;
  end

  // CLEAR SWEEP
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_valid <= 1'b1;
      sweep_row <= '0;
    end else if (sweep_valid) begin
      sweep_row <= sweep_row + 1'b1;
      sweep_valid <= sweep_row != LAST_ROW;
    end
  end

endmodule
