`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_LENGTH = 4096;
  localparam int MAX_EDGES = 2 * MAX_LENGTH + 64;
  localparam int SEARCH = 16;            // lags tried around the traced length on a miss

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // DUT
  // Functional inputs are held at 0 and reset is off: in shift every flop
  // loads SI, so neither matters.
`ifdef SCAN_TOP
  map_engine dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .req0_valid (1'b0),
    .req0_data  (96'd0),
    .req0_ready (),
    .req1_valid (1'b0),
    .req1_data  (96'd0),
    .req1_ready (),
    .rsp0_valid (),
    .rsp0_data  (),
    .rsp1_valid (),
    .rsp1_data  ()
  );
`else
  map_slice dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .op0_valid   (1'b0),
    .op0_kind    (2'd0),
    .op0_defer   (1'b0),
    .op0_bank    (3'd0),
    .op0_row     (7'd0),
    .op0_operand (64'd0),
    .op1_valid   (1'b0),
    .op1_kind    (2'd0),
    .op1_defer   (1'b0),
    .op1_bank    (3'd0),
    .op1_row     (7'd0),
    .op1_operand (64'd0),
    .res0_valid  (),
    .res0_value  (),
    .res1_valid  (),
    .res1_value  (),
    .psum_valid  (),
    .psum_value  ()
  );
`endif

  // SETTINGS
  real period_ns;
  int  seed;
  int  chains;
  int  length [CHAINS];
  int  inverted [CHAINS];
  int  longest;
  int  edges;

  // PATTERN AND SAMPLES
  // pattern[c][k] is captured by the first flop of chain c at edge k, and
  // sample[c][j] is scan_out[c] between edges j and j + 1.
  logic pattern [CHAINS][MAX_EDGES + 2];
  logic sample [CHAINS][MAX_EDGES + 2];

  // Count of mismatches of chain c against the pattern delayed by lag edges
  // and inverted when flip is 1
  function automatic int misses(int c, int lag, int flip);
    int count = 0;
    for (int j = lag; j <= edges; j++) begin
      if (sample[c][j] !== (pattern[c][j - lag + 1] ^ flip[0])) count++;
    end
    return count;
  endfunction

  initial begin
    int failed;
    failed = 0;

    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 10.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("chains=%d", chains)) $fatal(1, "SCAN SHIFT FAIL: no +chains from the chain trace");
    if (chains != CHAINS) $fatal(1, "SCAN SHIFT FAIL: the trace found %0d chains, the testbench drives %0d", chains, CHAINS);

    // CHAIN LENGTHS FROM THE TRACE
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      string name;
      name = $sformatf("chain_length_%0d=%%d", c);
      if (!$value$plusargs(name, length[c])) $fatal(1, "SCAN SHIFT FAIL: no +chain_length_%0d", c);
      name = $sformatf("chain_inverted_%0d=%%d", c);
      if (!$value$plusargs(name, inverted[c])) $fatal(1, "SCAN SHIFT FAIL: no +chain_inverted_%0d", c);
      if (length[c] < 1 || length[c] > MAX_LENGTH) $fatal(1, "SCAN SHIFT FAIL: chain %0d length %0d", c, length[c]);
      if (length[c] > longest) longest = length[c];
    end
    edges = 2 * longest + 64;

    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    // PSEUDO-RANDOM PATTERN
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 0; k <= edges + 1; k++) pattern[c][k] = 1'($urandom);
    end

    // SHIFT
    for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern[c][1];
    for (int j = 1; j <= edges; j++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        sample[c][j] = scan_out[c];
        scan_in[c] = pattern[c][j + 1];
      end
    end

    // COMPARE
    // A chain of L flops returns bit k after edge k + L - 1, inverted when
    // the flops (each SDFH stage loads SI and drives QN) and the inverters
    // on its path add up to an odd count.
    for (int c = 0; c < CHAINS; c++) begin
      int count;
      count = misses(c, length[c], inverted[c]);
      $display("chain %2d: %4d flops, %s, %4d bits compared, %0d mismatches", c, length[c],
               inverted[c] ? "inverted" : "true", edges - length[c] + 1, count);
      if (count != 0) begin
        failed++;
        for (int lag = length[c] - SEARCH; lag <= length[c] + SEARCH; lag++) begin
          for (int flip = 0; flip < 2; flip++) begin
            if (lag >= 1 && misses(c, lag, flip) == 0) begin
              $display("  chain %2d matches %0d flops %s instead", c, lag, flip ? "inverted" : "true");
            end
          end
        end
      end
    end

    $display("FIGURE scan_chains %0d", CHAINS);
    $display("FIGURE scan_longest_chain %0d", longest);
    $display("FIGURE scan_shift_edges %0d", edges);
    if (failed != 0) $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $display("SCAN SHIFT PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #1ms;
    $fatal(1, "SCAN SHIFT FAIL: watchdog");
  end

endmodule
