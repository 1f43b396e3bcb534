// Read-modify-write pipeline of one bank with forwarding of its last three results.
module slice_bank (
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,
  input  logic                         request_valid,
  input  logic [map_pkg::ROW_BITS-1:0] request_row,
  input  logic                         request_write,
  input  logic                         request_zero_old,  // the new word ignores the old one
  input  logic [2:0]                   request_path,      // lane 0, lane 1, replica 1
  input  logic                         request_deferred,
  input  logic [1:0][63:0]             operand_now,
  input  logic [1:0][63:0]             operand_late,
  output logic [63:0]                  old_value,
  output logic [2:0]                   old_path,
  output logic                         old_deferred
);

  localparam int ROW_BITS = map_pkg::ROW_BITS;

  // Address stage, loaded one edge before the read
  logic                addr_valid;
  logic [ROW_BITS-1:0] addr_row;
  logic                addr_write;
  logic                addr_zero_old;
  logic [2:0]          addr_path;
  logic                addr_deferred;

  // Data stage, loaded at the read edge
  logic                data_valid;
  logic [ROW_BITS-1:0] data_row;
  logic                data_write;
  logic                data_zero_old;
  logic [2:0]          data_path;
  logic                data_deferred;
  logic                take_sum;
  logic                take_result;
  logic                take_older;
  logic                take_sram;
  logic [63:0]         data_operand;

  // Sum stage
  logic                sum_valid;
  logic [ROW_BITS-1:0] sum_row;
  logic                sum_write;
  logic [63:0]         sum_value;

  // Result stage, written to the SRAM at the next edge
  logic                result_valid;
  logic [ROW_BITS-1:0] result_row;
  logic                result_write;
  logic [63:0]         result_value;

  logic [63:0] older_value;

  logic        match_data;
  logic        match_sum;
  logic        match_result;
  logic [3:0]  operand_select;
  logic [63:0] operand_next;
  logic [63:0] read_data;
  logic [63:0] old_word;
  logic [63:0] augend;
  logic [63:0] new_word;

  logic operand_clk;
  logic sum_clk;
  logic old_clk;
  logic result_clk;
  logic older_clk;

  // ADDRESS STAGE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      addr_valid <= 1'b0;
      addr_row <= '0;
      addr_write <= 1'b0;
      addr_zero_old <= 1'b0;
      addr_path <= '0;
      addr_deferred <= 1'b0;
    end else begin
      addr_valid <= request_valid;
      addr_row <= request_row;
      addr_write <= request_write;
      addr_zero_old <= request_zero_old;
      addr_path <= request_path;
      addr_deferred <= request_deferred;
    end
  end

  // FORWARD MATCH
  // The accesses now in the data, sum and result stages will have written
  // nothing yet when this access reads, so their rows are compared here and
  // the select is registered with the read.
  assign match_data = data_valid && (data_row == addr_row);
  assign match_sum = sum_valid && (sum_row == addr_row);
  assign match_result = result_valid && (result_row == addr_row);

  // OPERAND SELECT
  assign operand_select[0] = addr_write & addr_path[0] & ~addr_deferred;
  assign operand_select[1] = addr_write & addr_path[1] & ~addr_deferred;
  assign operand_select[2] = addr_write & addr_path[0] & addr_deferred;
  assign operand_select[3] = addr_write & addr_path[1] & addr_deferred;

  assign operand_next = ({64{operand_select[0]}} & operand_now[0])
                      | ({64{operand_select[1]}} & operand_now[1])
                      | ({64{operand_select[2]}} & operand_late[0])
                      | ({64{operand_select[3]}} & operand_late[1]);

  // DATA STAGE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_valid <= 1'b0;
      data_row <= '0;
      data_write <= 1'b0;
      data_zero_old <= 1'b0;
      data_path <= '0;
      data_deferred <= 1'b0;
      take_sum <= 1'b0;
      take_result <= 1'b0;
      take_older <= 1'b0;
      take_sram <= 1'b0;
    end else begin
      data_valid <= addr_valid;
      data_row <= addr_row;
      data_write <= addr_write;
      data_zero_old <= addr_zero_old;
      data_path <= addr_path;
      data_deferred <= addr_deferred;
      take_sum <= match_data;
      take_result <= !match_data && match_sum;
      take_older <= !match_data && !match_sum && match_result;
      take_sram <= !match_data && !match_sum && !match_result;
    end
  end

  wrap_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (addr_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    data_operand <= operand_next;
  end

  // SRAM
  wrap_sram_128x64 u_sram (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (addr_valid),
    .read_row     (addr_row),
    .read_data    (read_data),
    .write_enable (result_valid & result_write),
    .write_row    (result_row),
    .write_data   (result_value)
  );

  // FORWARD SELECT AND ADD
  assign old_word = ({64{take_sum}} & sum_value)
                  | ({64{take_result}} & result_value)
                  | ({64{take_older}} & older_value)
                  | ({64{take_sram}} & read_data);

  assign augend = data_zero_old ? '0 : old_word;
  assign new_word = augend + data_operand;

  // SUM STAGE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
      sum_row <= '0;
      sum_write <= 1'b0;
      old_path <= '0;
      old_deferred <= 1'b0;
    end else begin
      sum_valid <= data_valid;
      sum_row <= data_row;
      sum_write <= data_write;
      old_path <= data_path;
      old_deferred <= data_deferred;
    end
  end

  wrap_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (data_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_value <= new_word;
  end

  wrap_clock_gate u_old_gate (
    .clk         (clk),
    .enable      (|data_path),
    .test_enable (scan_en),
    .gated_clk   (old_clk)
  );

  always_ff @(posedge old_clk) begin
    old_value <= old_word;
  end

  // RESULT STAGE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
      result_row <= '0;
      result_write <= 1'b0;
    end else begin
      result_valid <= sum_valid;
      result_row <= sum_row;
      result_write <= sum_write;
    end
  end

  wrap_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_value <= sum_value;
  end

  // OLDER ENTRY
  // Holds the word being written at this edge, which the SRAM cannot return
  // to a read of the same row at the same edge.
  wrap_clock_gate u_older_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (older_clk)
  );

  always_ff @(posedge older_clk) begin
    older_value <= result_value;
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

  logic [3:0] take;

  assign take = {take_sum, take_result, take_older, take_sram};

  always_ff @(posedge clk) begin
    if (checks_armed && reset_n) begin
      assert ((addr_path & (addr_path - 1'b1)) == '0);
      assert (!data_valid || ((take != '0) && ((take & (take - 1'b1)) == '0)));
    end
  end

endmodule
