// Request port register pair with a registered ready for one request port.
module top_ingress
  import map_pkg::*;
(
  input  logic                clk,
  input  logic                engine_reset_n,
  input  logic                ready_reset_n,
  input  logic                sweep_done,
  input  logic                scan_en,
  input  logic                req_valid,
  output logic                req_ready,
  input  logic [REQ_BITS-1:0] req_data,
  output logic                head_valid,
  output logic [REQ_BITS-1:0] head_data,
  input  logic                take        // stage 2 loads the head this cycle
);

  // Two entries in arrival order: the stage-1 register and the skid buffer.
  // A request always lands straight in an entry, and ready falls once both
  // are full, so a request taken while stage 2 waits is never lost.
  logic [REQ_BITS-1:0] entry0;
  logic [REQ_BITS-1:0] entry1;
  logic                write_pointer;
  logic                read_pointer;
  logic [1:0]          count;
  logic                push;
  logic                pop;
  logic [1:0]          count_next;
  logic                entry0_clk;
  logic                entry1_clk;

  assign push = req_valid & req_ready;
  assign pop = take & head_valid;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // POINTERS
  always_ff @(posedge clk) begin
    if (!engine_reset_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      count <= count_next;
    end
  end

  // Ready clears one cycle ahead of the rest of the engine
  always_ff @(posedge clk) begin
    if (!ready_reset_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= sweep_done & (count_next != 2'd2);
    end
  end

  // ENTRIES
  wrap_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (push & !write_pointer),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  wrap_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (push & write_pointer),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0 <= req_data;
  end

  always_ff @(posedge entry1_clk) begin
    entry1 <= req_data;
  end

  // HEAD
  assign head_valid = count != 2'd0;
  assign head_data = read_pointer ? entry1 : entry0;

endmodule
