// Bank steering of both lanes and the summed-read replica, with the deferral hold.
module slice_steer (
  input  logic                                             clk,
  input  logic                                             reset_n,
  input  logic                                             scan_en,
  input  logic [1:0]                                       lane_valid,
  input  logic [1:0][1:0]                                  lane_kind,
  input  logic [1:0]                                       lane_defer,
  input  logic [1:0][map_pkg::BANK_BITS-1:0]               lane_bank,
  input  logic [1:0][map_pkg::ROW_BITS-1:0]                lane_row,
  input  logic [1:0][63:0]                                 lane_operand,
  input  logic                                             sweep_valid,
  input  logic [map_pkg::ROW_BITS-1:0]                     sweep_row,
  output logic [1:0][63:0]                                 operand_now,  // for reads one edge ahead
  output logic [1:0][63:0]                                 operand_late, // for deferred reads
  output logic [map_pkg::BANKS-1:0]                        request_valid,
  output logic [map_pkg::BANKS-1:0][map_pkg::ROW_BITS-1:0] request_row,
  output logic [map_pkg::BANKS-1:0]                        request_write,
  output logic [map_pkg::BANKS-1:0]                        request_zero_old,
  output logic [map_pkg::BANKS-1:0][2:0]                   request_path,
  output logic [map_pkg::BANKS-1:0]                        request_deferred
);

  localparam int BANKS = map_pkg::BANKS;
  localparam int BANK_BITS = map_pkg::BANK_BITS;
  localparam int ROW_BITS = map_pkg::ROW_BITS;
  localparam int SOURCES = 6;

  logic [1:0] lane_write;
  logic [1:0] lane_zero_old;
  logic [1:0] lane_sum;

  logic                 replica_valid;
  logic                 replica_defer;
  logic [BANK_BITS-1:0] replica_base_bank;
  logic [ROW_BITS-1:0]  replica_base_row;
  logic [BANK_BITS:0]   replica_bank_sum;
  logic                 replica_carry;
  logic [BANK_BITS-1:0] replica_bank;
  logic [ROW_BITS-1:0]  replica_row;

  logic [1:0]                hold_valid;
  logic [1:0][BANK_BITS-1:0] hold_bank;
  logic [1:0][ROW_BITS-1:0]  hold_row;
  logic [1:0]                hold_write;
  logic [1:0]                hold_zero_old;
  logic                      hold_replica_valid;
  logic [BANK_BITS-1:0]      hold_replica_bank;
  logic [ROW_BITS-1:0]       hold_replica_row;

  logic [1:0] now_clk;
  logic [1:0] late_clk;

  logic [SOURCES-1:0]                source_valid;
  logic [SOURCES-1:0][BANK_BITS-1:0] source_bank;
  logic [SOURCES-1:0][ROW_BITS-1:0]  source_row;
  logic [SOURCES-1:0]                source_write;
  logic [SOURCES-1:0]                source_zero_old;
  logic [SOURCES-1:0][2:0]           source_path;
  logic [SOURCES-1:0]                source_deferred;

  // KIND DECODE
  for (genvar k = 0; k < 2; k++) begin : g_decode
    assign lane_write[k] = (lane_kind[k] == map_pkg::KIND_UPDATE) || (lane_kind[k] == map_pkg::KIND_FETCH_ADD);
    assign lane_zero_old[k] = lane_kind[k] == map_pkg::KIND_UPDATE;
    assign lane_sum[k] = lane_valid[k] && (lane_kind[k] == map_pkg::KIND_SUM);
  end

  // SUMMED READ REPLICA 1
  // Word w + D sits REPLICA_BANK_STEP banks and REPLICA_ROW_STEP rows further on,
  // plus one row when the bank wraps.
  assign replica_valid = lane_sum[0] | lane_sum[1];
  assign replica_defer = lane_sum[1] ? lane_defer[1] : lane_defer[0];
  assign replica_base_bank = lane_sum[1] ? lane_bank[1] : lane_bank[0];
  assign replica_base_row = lane_sum[1] ? lane_row[1] : lane_row[0];
  assign replica_bank_sum = {1'b0, replica_base_bank} + (BANK_BITS+1)'(map_pkg::REPLICA_BANK_STEP);
  assign replica_carry = replica_bank_sum >= (BANK_BITS+1)'(BANKS);
  assign replica_bank = replica_carry ? BANK_BITS'(replica_bank_sum - (BANK_BITS+1)'(BANKS)) : BANK_BITS'(replica_bank_sum);
  assign replica_row = replica_base_row + ROW_BITS'(map_pkg::REPLICA_ROW_STEP) + ROW_BITS'(replica_carry);

  // DEFERRAL HOLD
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_valid <= '0;
      hold_bank <= '0;
      hold_row <= '0;
      hold_write <= '0;
      hold_zero_old <= '0;
      hold_replica_valid <= 1'b0;
      hold_replica_bank <= '0;
      hold_replica_row <= '0;
    end else begin
      hold_valid <= lane_valid & lane_defer;
      hold_bank <= lane_bank;
      hold_row <= lane_row;
      hold_write <= lane_write;
      hold_zero_old <= lane_zero_old;
      hold_replica_valid <= replica_valid & replica_defer;
      hold_replica_bank <= replica_bank;
      hold_replica_row <= replica_row;
    end
  end

  // LANE OPERANDS
  // Every operand waits one edge in operand_now, and a deferred one a second
  // edge in operand_late, so that it reaches its bank at the read edge.
  for (genvar k = 0; k < 2; k++) begin : g_operand
    wrap_clock_gate u_now_gate (
      .clk         (clk),
      .enable      (lane_valid[k] & lane_write[k]),
      .test_enable (scan_en),
      .gated_clk   (now_clk[k])
    );

    logic [63:0] now_value;
    logic [63:0] late_value;

    always_ff @(posedge now_clk[k]) begin
      now_value <= lane_operand[k];
    end

    assign operand_now[k] = now_value;

    wrap_clock_gate u_late_gate (
      .clk         (clk),
      .enable      (hold_valid[k] & hold_write[k]),
      .test_enable (scan_en),
      .gated_clk   (late_clk[k])
    );

    always_ff @(posedge late_clk[k]) begin
      late_value <= now_value;
    end

    assign operand_late[k] = late_value;
  end

  // ACCESS SOURCES
  // Sources 0 to 2 read at the next edge, 3 to 5 come from the hold a cycle late.
  assign source_valid = {hold_replica_valid, hold_valid[1], hold_valid[0], replica_valid & ~replica_defer, lane_valid[1] & ~lane_defer[1], lane_valid[0] & ~lane_defer[0]};
  assign source_bank = {hold_replica_bank, hold_bank[1], hold_bank[0], replica_bank, lane_bank[1], lane_bank[0]};
  assign source_row = {hold_replica_row, hold_row[1], hold_row[0], replica_row, lane_row[1], lane_row[0]};
  assign source_write = {1'b0, hold_write[1], hold_write[0], 1'b0, lane_write[1], lane_write[0]};
  assign source_zero_old = {1'b0, hold_zero_old[1], hold_zero_old[0], 1'b0, lane_zero_old[1], lane_zero_old[0]};
  assign source_path = {3'b100, 3'b010, 3'b001, 3'b100, 3'b010, 3'b001};
  assign source_deferred = 6'b111000;

  // CHECKS
  // These checks rest on the issue unit's guarantees, which hold only once the
  // top's reset has reached the stations. From a random start the reset
  // registers ahead of this slice (three in the synchronizer, one in the
  // station and two here) can show at most five low edges before a high one,
  // so the checks start only after six consecutive low edges, which must
  // include the real reset. The flag and count feed only assertions, and
  // their block is a plain always because the initial blocks also write them.
  localparam logic [2:0] ARM_EDGES = 3'd6;

  logic       checks_armed;
  logic [2:0] reset_edges;

  initial checks_armed = 1'b0;
  initial reset_edges = '0;

  always @(posedge clk) begin
    if (reset_n) begin
      reset_edges <= '0;
    end else if (reset_edges != ARM_EDGES) begin
      reset_edges <= reset_edges + 3'd1;
    end

    if (!reset_n && reset_edges == ARM_EDGES - 3'd1) begin
      checks_armed <= 1'b1;
    end
  end

  // BANK REQUESTS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [SOURCES-1:0] hit;
    logic [SOURCES:0]   claim;

    for (genvar s = 0; s < SOURCES; s++) begin : g_hit
      assign hit[s] = source_valid[s] && (source_bank[s] == BANK_BITS'(b));
    end

    always_comb begin
      request_valid[b] = sweep_valid | (|hit);
      request_row[b] = sweep_valid ? sweep_row : '0;
      request_write[b] = sweep_valid;
      request_zero_old[b] = sweep_valid;
      request_path[b] = '0;
      request_deferred[b] = |(hit & source_deferred);
      for (int s = 0; s < SOURCES; s++) begin
        request_row[b] = request_row[b] | (source_row[s] & {ROW_BITS{hit[s]}});
        request_write[b] = request_write[b] | (source_write[s] & hit[s]);
        request_zero_old[b] = request_zero_old[b] | (source_zero_old[s] & hit[s]);
        request_path[b] = request_path[b] | (source_path[s] & {3{hit[s]}});
      end
    end

    // The issue unit gives a bank at most one access per cycle, and the
    // sweep runs before the first operation arrives.
    assign claim = {sweep_valid, hit};

    always_ff @(posedge clk) begin
      if (checks_armed && reset_n) begin
        assert ((claim & (claim - 1'b1)) == '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && reset_n) begin
      assert (!(lane_sum[0] && lane_sum[1]));
    end
  end

endmodule
