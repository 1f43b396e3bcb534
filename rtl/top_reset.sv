// Reset synchronizer, its taps for ready and the engine, and the wait for the slices' clear sweep.
module top_reset
  import map_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic ready_reset_n,    // second register, clears both ready registers
  output logic engine_reset_n,   // third register, resets the rest of the engine
  output logic sweep_done        // ready may rise at the next edge
);

  // Counted from the first edge that samples rst_n high (edge 0): the engine
  // leaves reset at edge 3, and sweep_done rises one edge before READY_EDGE.
  localparam int DONE_COUNT = READY_EDGE - 4;

  logic [7:0] count;

  // SYNCHRONIZER
  wrap_sync #(
    .STAGES (2)
  ) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (ready_reset_n)
  );

  always_ff @(posedge clk) begin
    engine_reset_n <= ready_reset_n;
  end

  // SWEEP WAIT
  always_ff @(posedge clk) begin
    if (!engine_reset_n) begin
      count <= '0;
      sweep_done <= 1'b0;
    end else begin
      if (!sweep_done) begin
        count <= count + 8'd1;
      end
      if (count == 8'(DONE_COUNT)) begin
        sweep_done <= 1'b1;
      end
    end
  end

endmodule
