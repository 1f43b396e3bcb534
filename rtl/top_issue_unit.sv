// Stage 3: bank reservations, port priority, the issue rules and the spine launch register.
module top_issue_unit
  import map_pkg::*;
(
  input  logic                            clk,
  input  logic                            engine_reset_n,
  input  logic                            scan_en,
  input  logic [1:0]                      op_valid,
  input  logic [1:0][2:0]                 op_status,
  input  logic [1:0]                      op_sum,
  input  logic [1:0]                      op_config,
  input  logic [1:0][SLICES-1:0]          op_slices,
  input  logic [1:0][BANKS-1:0]           op_banks,
  input  logic [1:0][BANK_BITS-1:0]       op_bank,
  input  logic [1:0][WORD_BITS-1:0]       op_offset,
  input  logic [1:0][1:0]                 op_region,
  input  logic [1:0][1:0]                 op_kind,
  input  logic [1:0][3:0]                 op_map,
  input  logic [1:0][63:0]                op_operand,
  input  logic [1:0]                      sum_two_ago,   // slot 11 of each tag line
  output logic [1:0]                      take,
  output logic [1:0]                      issue,
  output logic                            table_write,
  output logic [3:0]                      table_map,
  output logic [63:0]                     table_operand,
  output logic [1:0][SLICES-1:0]          lane_slices,
  output logic [1:0][SLICES/2-1:0]        lane_pairs,
  output logic [1:0]                      lane_defer,
  output logic [1:0][1:0]                 lane_kind,
  output logic [1:0][BANK_BITS-1:0]       lane_bank,
  output logic [1:0][ROW_BITS-1:0]        lane_row,
  output logic [1:0][63:0]                lane_operand
);

  localparam int PAIRS = SLICES / 2;
  localparam int ROW_SHIFT = 13;
  localparam int ROW_SCALE = ((1 << ROW_SHIFT) + BANKS - 1) / BANKS;   // exact for every word below 1024

  logic                               priority_q;      // 1: port 1 goes first
  logic                               redo;            // the table changed at the last edge
  logic [SLICES-1:0][BANKS-1:0]       reserved_q;      // banks taken by last cycle's deferrals
  logic [1:0]                         present;
  logic [1:0]                         allowed;
  logic [1:0]                         config_ok;
  logic [1:0]                         ready_to_issue;
  logic [1:0][SLICES-1:0][BANKS-1:0]  cells;
  logic [1:0]                         reserved;
  logic                               share;
  logic [1:0]                         blocks_second;
  logic [1:0]                         defer;
  logic [1:0]                         config_write;
  logic [SLICES-1:0][BANKS-1:0]       reserved_next;
  logic [1:0][WORD_BITS-1:0]          word;
  logic [1:0][WORD_BITS+ROW_SHIFT-1:0] scaled_word;
  logic [1:0]                         lane_clk;

  // PORT RULES
  // During the cycle after a CONFIG both ports re-read the table, so nothing is presented.
  assign present = op_valid & {2{!redo}};
  assign allowed = present & ~(~op_sum & sum_two_ago);
  assign config_ok[0] = !op_config[0] | !priority_q | !present[1];
  assign config_ok[1] = !op_config[1] | priority_q | !present[0];
  assign ready_to_issue = allowed & config_ok;

  // BANK CELLS
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int b = 0; b < BANKS; b++) begin
          cells[k][s][b] = op_slices[k][s] & op_banks[k][b];
        end
      end
      reserved[k] = |(cells[k] & reserved_q);
    end
  end

  assign share = (|(op_slices[0] & op_slices[1])) & (|(op_banks[0] & op_banks[1]));

  // ORDER IN ONE CYCLE
  // The port that goes first keeps its slot and at most defers one cycle. The
  // second defers behind it in a shared bank, and waits when that would need two cycles.
  assign blocks_second[0] = op_config[0] | (op_sum[0] & op_sum[1]) | (share & reserved[0]);
  assign blocks_second[1] = op_config[1] | (op_sum[0] & op_sum[1]) | (share & reserved[1]);

  assign issue[0] = ready_to_issue[0] & !(priority_q & ready_to_issue[1] & blocks_second[1]);
  assign issue[1] = ready_to_issue[1] & !(!priority_q & ready_to_issue[0] & blocks_second[0]);

  assign defer[0] = reserved[0] | (priority_q & ready_to_issue[1] & share);
  assign defer[1] = reserved[1] | (!priority_q & ready_to_issue[0] & share);

  assign take = ~op_valid | issue;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        reserved_next[s][b] = (issue[0] & defer[0] & cells[0][s][b]) | (issue[1] & defer[1] & cells[1][s][b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!engine_reset_n) begin
      priority_q <= 1'b0;
      reserved_q <= '0;
    end else begin
      priority_q <= priority_q ^ (present[0] & present[1]);
      reserved_q <= reserved_next;
    end
  end

  // DESCRIPTOR WRITE
  assign config_write[0] = issue[0] & op_config[0] & (op_status[0] == ST_OK);
  assign config_write[1] = issue[1] & op_config[1] & (op_status[1] == ST_OK);
  assign table_write = |config_write;
  assign table_map = config_write[1] ? op_map[1] : op_map[0];
  assign table_operand = config_write[1] ? op_operand[1] : op_operand[0];

  always_ff @(posedge clk) begin
    if (!engine_reset_n) begin
      redo <= 1'b0;
    end else begin
      redo <= table_write;
    end
  end

  // LAUNCH REGISTER
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (!engine_reset_n) begin
        lane_slices[k] <= '0;
        lane_pairs[k] <= '0;
      end else begin
        lane_slices[k] <= issue[k] ? op_slices[k] : '0;
        for (int j = 0; j < PAIRS; j++) begin
          lane_pairs[k][j] <= issue[k] & (op_slices[k][2*j] | op_slices[k][2*j+1]);
        end
      end
      lane_defer[k] <= defer[k];
    end
  end

  // The row is worked out here, beside the decision, by a reciprocal multiply.
  for (genvar k = 0; k < 2; k++) begin : g_lane
    assign word[k] = op_offset[k] + WORD_BITS'(op_region[k] * REPLICA_DEPTH);
    assign scaled_word[k] = (WORD_BITS+ROW_SHIFT)'(word[k]) * (WORD_BITS+ROW_SHIFT)'(ROW_SCALE);

    wrap_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (op_valid[k]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[k])
    );

    logic [1:0]           kind_q;
    logic [BANK_BITS-1:0] bank_q;
    logic [ROW_BITS-1:0]  row_q;
    logic [63:0]          operand_q;

    always_ff @(posedge lane_clk[k]) begin
      kind_q <= op_kind[k];
      bank_q <= op_bank[k];
      row_q <= scaled_word[k][ROW_SHIFT+ROW_BITS-1:ROW_SHIFT];
      operand_q <= op_operand[k];
    end

    assign lane_kind[k] = kind_q;
    assign lane_bank[k] = bank_q;
    assign lane_row[k] = row_q;
    assign lane_operand[k] = operand_q;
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

  // Every bank sees at most one access per cycle: this cycle's reservations,
  // the accesses issued without deferral, and next cycle's deferred ones.
  logic [1:0][SLICES-1:0][BANKS-1:0] now_cells;
  logic [1:0][SLICES-1:0][BANKS-1:0] later_cells;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      now_cells[k] = (issue[k] & !defer[k]) ? cells[k] : '0;
      later_cells[k] = (issue[k] & defer[k]) ? cells[k] : '0;
    end
  end

  bank_once_now : assert property (@(posedge clk) disable iff (!checks_armed || !engine_reset_n)
    ((now_cells[0] & now_cells[1]) == '0) && ((now_cells[0] & reserved_q) == '0) && ((now_cells[1] & reserved_q) == '0));
  bank_once_later : assert property (@(posedge clk) disable iff (!checks_armed || !engine_reset_n)
    (later_cells[0] & later_cells[1]) == '0);
  one_sum : assert property (@(posedge clk) disable iff (!checks_armed || !engine_reset_n)
    !(issue[0] & issue[1] & op_sum[0] & op_sum[1]));
  config_alone : assert property (@(posedge clk) disable iff (!checks_armed || !engine_reset_n)
    !(issue[0] & issue[1] & (op_config[0] | op_config[1])));

endmodule
