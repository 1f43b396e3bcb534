// Gathers the old words of one result path from the banks.
module slice_collect #(
  parameter int PATH = 0
) (
  input  logic                             clk,
  input  logic                             reset_n,
  input  logic                             scan_en,
  input  logic [map_pkg::BANKS-1:0][63:0]  old_value,
  input  logic [map_pkg::BANKS-1:0][2:0]   old_path,
  input  logic [map_pkg::BANKS-1:0]        old_deferred,
  output logic [63:0]                      value
);

  localparam int BANKS = map_pkg::BANKS;

  logic [BANKS-1:0] direct_select;
  logic [BANKS-1:0] delay_select;
  logic [63:0]      direct_word;
  logic [63:0]      delay_word;
  logic             delay_valid;
  logic [63:0]      delay_value;
  logic             delay_clk;

  // BANK SELECT
  // A deferred access reads one edge late, so its word is taken straight from
  // the bank, while every other word waits one cycle in the delay register.
  always_comb begin
    direct_word = '0;
    delay_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      direct_select[b] = old_path[b][PATH] & old_deferred[b];
      delay_select[b] = old_path[b][PATH] & ~old_deferred[b];
      direct_word = direct_word | (old_value[b] & {64{direct_select[b]}});
      delay_word = delay_word | (old_value[b] & {64{delay_select[b]}});
    end
  end

  // DELAY
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      delay_valid <= 1'b0;
    end else begin
      delay_valid <= |delay_select;
    end
  end

  wrap_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (|delay_select),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay_value <= delay_word;
  end

  assign value = direct_word | (delay_value & {64{delay_valid}});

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
      assert ((direct_select & (direct_select - 1'b1)) == '0);
      assert ((delay_select & (delay_select - 1'b1)) == '0);
      assert (!(delay_valid && (|direct_select)));
    end
  end

endmodule
