// Adds the two replicas of a summed read into the partial sum register.
module slice_replica_add (
  input  logic                             clk,
  input  logic                             reset_n,
  input  logic                             scan_en,
  input  logic [1:0]                       sum_due,
  input  logic [1:0][63:0]                 lane_value,
  input  logic [map_pkg::BANKS-1:0][63:0]  old_value,
  input  logic [map_pkg::BANKS-1:0][2:0]   old_path,
  input  logic [map_pkg::BANKS-1:0]        old_deferred,
  output logic                             psum_valid,
  output logic [63:0]                      psum_value
);

  logic [63:0] replica_value;
  logic [63:0] first_value;
  logic [63:0] total;
  logic        psum_due;
  logic        psum_load;
  logic        psum_clk;

  // REPLICA 1
  slice_collect #(
    .PATH (2)
  ) u_collect (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .old_value    (old_value),
    .old_path     (old_path),
    .old_deferred (old_deferred),
    .value        (replica_value)
  );

  // ADD
  assign first_value = sum_due[1] ? lane_value[1] : lane_value[0];
  assign total = first_value + replica_value;
  assign psum_due = |sum_due;
  assign psum_load = psum_due & reset_n;

  // PARTIAL SUM REGISTER
  // Clocked as the result lane registers are, so it reads zero while
  // psum_valid is low.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      psum_valid <= 1'b0;
    end else begin
      psum_valid <= psum_due;
    end
  end

  wrap_clock_gate u_psum_gate (
    .clk         (clk),
    .enable      (psum_due | psum_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (psum_clk)
  );

  always_ff @(posedge psum_clk) begin
    psum_value <= total & {64{psum_load}};
  end

  // INVARIANTS
  // Checks start once this module's own reset has acted, so that a random or
  // unknown start state is never checked. The flag feeds only assertions, and
  // its block is a plain always because the initial block also writes it.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && reset_n) begin
      assert (!(sum_due[0] && sum_due[1]));
    end
  end

endmodule
