`timescale 1ns/1ps

module xprop_tb;

  import map_pkg::*;

  localparam real PERIOD_NS = 0.833;
  localparam int RESET_EDGES = 8;        // rst_n low at edges 1 to 8
  localparam int TRAFFIC_EDGE = RESET_EDGES + 1 + READY_EDGE + 1;
  localparam int TRAFFIC = 24;           // requests on each port
  localparam int DRAIN_EDGES = 40;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        request_valid [2];
  logic [95:0] request_data [2];
  wire         request_ready [2];
  wire         response_valid [2];
  wire  [79:0] response_data [2];
  wire  [19:0] scan_out;

  // DUT
  map_engine dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .req0_valid (request_valid[0]),
    .req0_ready (request_ready[0]),
    .req0_data  (request_data[0]),
    .req1_valid (request_valid[1]),
    .req1_ready (request_ready[1]),
    .req1_data  (request_data[1]),
    .rsp0_valid (response_valid[0]),
    .rsp0_data  (response_data[0]),
    .rsp1_valid (response_valid[1]),
    .rsp1_data  (response_data[1]),
    .scan_en    (1'b0),
    .scan_in    (20'd0),
    .scan_out   (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // CHECKER
  // From edge A + 4 every ready and response valid must be 0 or 1, and a
  // response word that is presented must be fully known. Ports are sampled
  // a quarter period ahead of each rising edge: the requests change at the
  // falling edge, and the registered outputs hold until the rising edge.
  int armed_edge = 5;                    // reset has acted on every control output (edge A + 4, A = 1)
  int edge_count = 0;
  int unknown_controls = 0;
  int unknown_words = 0;
  int accepted = 0;
  int responses = 0;

  always @(posedge clk) edge_count <= edge_count + 1;

  always @(negedge clk) begin
    #(PERIOD_NS / 4.0);
    if (edge_count + 1 >= armed_edge) begin
      for (int port = 0; port < 2; port++) begin
        if ($isunknown(request_ready[port]) || $isunknown(response_valid[port])) begin
          unknown_controls++;
          $error("X AFTER RESET at edge %0d: req%0d_ready %b rsp%0d_valid %b", edge_count + 1, port,
                 request_ready[port], port, response_valid[port]);
        end
        if (response_valid[port] === 1'b1 && $isunknown(response_data[port])) begin
          unknown_words++;
          $error("X AFTER RESET at edge %0d: rsp%0d_data %h", edge_count + 1, port, response_data[port]);
        end
      end
    end
    for (int port = 0; port < 2; port++) begin
      if (request_valid[port] === 1'b1 && request_ready[port] === 1'b1) accepted++;
      if (response_valid[port] === 1'b1) responses++;
    end
  end

  // REQUESTS
  function automatic logic [95:0] request(logic [2:0] opcode, int map, int core, int index, int tag,
                                          logic [63:0] operand);
    logic [95:0] word = '0;
    word[REQ_OPCODE_HI:REQ_OPCODE_LO] = opcode;
    word[REQ_MAP_HI:REQ_MAP_LO] = 4'(map);
    word[REQ_CORE_HI:REQ_CORE_LO] = 4'(core);
    word[REQ_INDEX_HI:REQ_INDEX_LO] = 12'(index);
    word[REQ_TAG_HI:REQ_TAG_LO] = 9'(tag);
    word[63:0] = operand;
    return word;
  endfunction

  // Called at a falling edge: presents word on port until a rising edge
  // takes it, and returns at the falling edge after that.
  task automatic send(int port, logic [95:0] word);
    request_data[port] = word;
    request_valid[port] = 1'b1;
    while (request_ready[port] !== 1'b1) @(negedge clk);
    @(negedge clk);
    request_valid[port] = 1'b0;
  endtask

  task automatic port_traffic(int port);
    logic [63:0] descriptor;
    descriptor = '0;
    descriptor[CFG_VALID] = 1'b1;
    descriptor[CFG_PER_CPU] = (port == 0);
    descriptor[CFG_LENGTH_HI:CFG_LENGTH_LO] = 12'd64;
    descriptor[CFG_BASE_HI:CFG_BASE_LO] = 12'(port * 64);
    send(port, request(OP_CONFIG, port, 0, 0, 0, descriptor));
    for (int number = 1; number <= TRAFFIC; number++) begin
      logic [2:0] opcode;
      case (number % 4)
        0: opcode = OP_FETCH_ADD;
        1: opcode = OP_LOOKUP;
        2: opcode = OP_UPDATE;
        default: opcode = (port == 0) ? OP_SUM_LOOKUP : OP_FETCH_ADD;
      endcase
      send(port, request(opcode, port, number % 16, number % 8, number, 64'(number * 3 + port)));
    end
  endtask

  initial begin
    void'($value$plusargs("armed_edge=%d", armed_edge));
    request_valid[0] = 1'b0;
    request_valid[1] = 1'b0;
    request_data[0] = '0;
    request_data[1] = '0;

    // RESET FROM X
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // TRAFFIC AFTER THE CLEAR SWEEP
    wait (edge_count >= TRAFFIC_EDGE);
    @(negedge clk);
    fork
      port_traffic(0);
      port_traffic(1);
    join
    repeat (DRAIN_EDGES) @(posedge clk);

    $display("FIGURE xprop_armed_edge %0d", armed_edge);
    $display("FIGURE xprop_edges %0d", edge_count);
    $display("FIGURE xprop_accepted %0d", accepted);
    $display("FIGURE xprop_responses %0d", responses);
    if (unknown_controls != 0 || unknown_words != 0) begin
      $error("XPROP FAIL: %0d unknown controls, %0d unknown response words", unknown_controls, unknown_words);
    end else if (accepted != 2 * (TRAFFIC + 1) || responses != accepted) begin
      $error("XPROP FAIL: %0d requests accepted and %0d responses, %0d sent", accepted, responses, 2 * (TRAFFIC + 1));
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD_NS * 2000);
    $error("XPROP FAIL: watchdog at edge %0d", edge_count);
    $finish;
  end

endmodule
