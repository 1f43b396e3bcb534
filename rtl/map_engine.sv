// Top of the array-map engine: ingress, index units, issue, spine stations, reduction tree and eight slices.
module map_engine
  import map_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                req0_valid,
  output logic                req0_ready,
  input  logic [REQ_BITS-1:0] req0_data,
  input  logic                req1_valid,
  output logic                req1_ready,
  input  logic [REQ_BITS-1:0] req1_data,
  output logic                rsp0_valid,
  output logic [RSP_BITS-1:0] rsp0_data,
  output logic                rsp1_valid,
  output logic [RSP_BITS-1:0] rsp1_data,
  input  logic                scan_en,
  input  logic [19:0]         scan_in,
  output logic [19:0]         scan_out
);

  localparam int PAIRS = SLICES / 2;

  logic                             ready_reset_n;
  logic                             engine_reset_n;
  logic                             sweep_done;

  logic [1:0]                       head_valid;
  logic [1:0][REQ_BITS-1:0]         head_data;
  logic [1:0]                       take;
  logic [1:0]                       issue;

  logic [1:0][3:0]                  read_map;
  logic [1:0]                       desc_valid;
  logic [1:0]                       desc_per_cpu;
  logic [1:0][11:0]                 desc_base;
  logic [1:0][11:0]                 desc_length;
  logic [1:0][BANK_BITS-1:0]        desc_base_low;
  logic [1:0][BANK_BITS-1:0]        desc_base_high;
  logic                             table_write;
  logic [3:0]                       table_map;
  logic [63:0]                      table_operand;

  logic [1:0]                       op_valid;
  logic [1:0][2:0]                  op_status;
  logic [1:0]                       op_spine;
  logic [1:0]                       op_sum;
  logic [1:0]                       op_config;
  logic [1:0][SLICES-1:0]           op_slices;
  logic [1:0][BANKS-1:0]            op_banks;
  logic [1:0][BANK_BITS-1:0]        op_bank;
  logic [1:0][WORD_BITS-1:0]        op_offset;
  logic [1:0][1:0]                  op_region;
  logic [1:0][1:0]                  op_kind;
  logic [1:0][3:0]                  op_map;
  logic [1:0][3:0]                  op_core;
  logic [1:0][8:0]                  op_tag;
  logic [1:0][63:0]                 op_operand;

  logic [1:0]                       sum_two_ago;
  logic [1:0]                       slot_valid;
  logic [1:0]                       slot_sum;
  logic [1:0]                       slot_spine;
  logic [1:0][2:0]                  slot_status;
  logic [1:0][3:0]                  slot_core;
  logic [1:0][8:0]                  slot_tag;

  logic [1:0][SLICES-1:0]           lane_slices;
  logic [1:0][PAIRS-1:0]            lane_pairs;
  logic [1:0]                       lane_defer;
  logic [1:0][1:0]                  lane_kind;
  logic [1:0][BANK_BITS-1:0]        lane_bank;
  logic [1:0][ROW_BITS-1:0]         lane_row;
  logic [1:0][63:0]                 lane_operand;

  logic [PAIRS:0][1:0]              trunk_valid;     // entry k is the trunk north of pair k
  logic [PAIRS:0][1:0][63:0]        trunk_value;
  logic [PAIRS-1:0]                 pair_sum_valid;
  logic [PAIRS-1:0][63:0]           pair_sum_value;
  logic                             total_valid;
  logic [PAIRS-1:0]                 slice_reset_n;
  logic [PAIRS-1:0][1:0]            station_defer;
  logic [PAIRS-1:0][1:0][1:0]       station_kind;
  logic [PAIRS-1:0][1:0][BANK_BITS-1:0] station_bank;
  logic [PAIRS-1:0][1:0][ROW_BITS-1:0] station_row;
  logic [PAIRS-1:0][1:0][63:0]      station_operand;
  logic [SLICES-1:0][1:0]           slice_op_valid;
  logic [SLICES-1:0][1:0]           slice_res_valid;
  logic [SLICES-1:0][1:0][63:0]     slice_res_value;
  logic [SLICES-1:0]                slice_psum_valid;
  logic [SLICES-1:0][63:0]          slice_psum_value;
  logic [63:0]                      total_value;

  logic [1:0]                       rsp_valid;
  logic [1:0][RSP_BITS-1:0]         rsp_data;

  // RESET
  top_reset u_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .ready_reset_n  (ready_reset_n),
    .engine_reset_n (engine_reset_n),
    .sweep_done     (sweep_done)
  );

  // INGRESS
  top_ingress u_ingress0 (
    .clk            (clk),
    .engine_reset_n (engine_reset_n),
    .ready_reset_n  (ready_reset_n),
    .sweep_done     (sweep_done),
    .scan_en        (scan_en),
    .req_valid      (req0_valid),
    .req_ready      (req0_ready),
    .req_data       (req0_data),
    .head_valid     (head_valid[0]),
    .head_data      (head_data[0]),
    .take           (take[0])
  );

  top_ingress u_ingress1 (
    .clk            (clk),
    .engine_reset_n (engine_reset_n),
    .ready_reset_n  (ready_reset_n),
    .sweep_done     (sweep_done),
    .scan_en        (scan_en),
    .req_valid      (req1_valid),
    .req_ready      (req1_ready),
    .req_data       (req1_data),
    .head_valid     (head_valid[1]),
    .head_data      (head_data[1]),
    .take           (take[1])
  );

  // DESCRIPTORS
  top_descriptor_table u_descriptors (
    .clk             (clk),
    .engine_reset_n  (engine_reset_n),
    .write_enable    (table_write),
    .write_map       (table_map),
    .write_operand   (table_operand),
    .read0_map       (read_map[0]),
    .read0_valid     (desc_valid[0]),
    .read0_per_cpu   (desc_per_cpu[0]),
    .read0_base      (desc_base[0]),
    .read0_length    (desc_length[0]),
    .read0_base_low  (desc_base_low[0]),
    .read0_base_high (desc_base_high[0]),
    .read1_map       (read_map[1]),
    .read1_valid     (desc_valid[1]),
    .read1_per_cpu   (desc_per_cpu[1]),
    .read1_base      (desc_base[1]),
    .read1_length    (desc_length[1]),
    .read1_base_low  (desc_base_low[1]),
    .read1_base_high (desc_base_high[1])
  );

  // INDEX UNITS
  for (genvar k = 0; k < 2; k++) begin : g_port
    top_index_unit u_index (
      .clk            (clk),
      .engine_reset_n (engine_reset_n),
      .scan_en        (scan_en),
      .head_valid     (head_valid[k]),
      .head_data      (head_data[k]),
      .take           (take[k]),
      .table_write    (table_write),
      .read_map       (read_map[k]),
      .desc_valid     (desc_valid[k]),
      .desc_per_cpu   (desc_per_cpu[k]),
      .desc_base      (desc_base[k]),
      .desc_length    (desc_length[k]),
      .desc_base_low  (desc_base_low[k]),
      .desc_base_high (desc_base_high[k]),
      .op_valid       (op_valid[k]),
      .op_status      (op_status[k]),
      .op_spine       (op_spine[k]),
      .op_sum         (op_sum[k]),
      .op_config      (op_config[k]),
      .op_slices      (op_slices[k]),
      .op_banks       (op_banks[k]),
      .op_bank        (op_bank[k]),
      .op_offset      (op_offset[k]),
      .op_region      (op_region[k]),
      .op_kind        (op_kind[k]),
      .op_map         (op_map[k]),
      .op_core        (op_core[k]),
      .op_tag         (op_tag[k]),
      .op_operand     (op_operand[k])
    );

    top_tag_line u_tag_line (
      .clk            (clk),
      .engine_reset_n (engine_reset_n),
      .issue          (issue[k]),
      .sum            (op_sum[k]),
      .spine          (op_spine[k]),
      .status         (op_status[k]),
      .core           (op_core[k]),
      .tag            (op_tag[k]),
      .sum_two_ago    (sum_two_ago[k]),
      .head_valid     (slot_valid[k]),
      .head_sum       (slot_sum[k]),
      .head_spine     (slot_spine[k]),
      .head_status    (slot_status[k]),
      .head_core      (slot_core[k]),
      .head_tag       (slot_tag[k])
    );

    top_response_merge u_merge (
      .clk            (clk),
      .engine_reset_n (engine_reset_n),
      .scan_en        (scan_en),
      .lane_valid     (trunk_valid[0][k]),
      .lane_value     (trunk_value[0][k]),
      .sum_valid      (total_valid),
      .sum_value      (total_value),
      .slot_valid     (slot_valid[k]),
      .slot_sum       (slot_sum[k]),
      .slot_spine     (slot_spine[k]),
      .slot_status    (slot_status[k]),
      .slot_core      (slot_core[k]),
      .slot_tag       (slot_tag[k]),
      .rsp_valid      (rsp_valid[k]),
      .rsp_data       (rsp_data[k])
    );
  end

  // ISSUE
  top_issue_unit u_issue (
    .clk            (clk),
    .engine_reset_n (engine_reset_n),
    .scan_en        (scan_en),
    .op_valid       (op_valid),
    .op_status      (op_status),
    .op_sum         (op_sum),
    .op_config      (op_config),
    .op_slices      (op_slices),
    .op_banks       (op_banks),
    .op_bank        (op_bank),
    .op_offset      (op_offset),
    .op_region      (op_region),
    .op_kind        (op_kind),
    .op_map         (op_map),
    .op_operand     (op_operand),
    .sum_two_ago    (sum_two_ago),
    .take           (take),
    .issue          (issue),
    .table_write    (table_write),
    .table_map      (table_map),
    .table_operand  (table_operand),
    .lane_slices    (lane_slices),
    .lane_pairs     (lane_pairs),
    .lane_defer     (lane_defer),
    .lane_kind      (lane_kind),
    .lane_bank      (lane_bank),
    .lane_row       (lane_row),
    .lane_operand   (lane_operand)
  );

  // SPINE
  assign trunk_valid[PAIRS] = '0;
  assign trunk_value[PAIRS] = '0;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    top_pair_station u_station (
      .clk              (clk),
      .engine_reset_n   (engine_reset_n),
      .scan_en          (scan_en),
      .launch_left      ({lane_slices[1][2*p], lane_slices[0][2*p]}),
      .launch_right     ({lane_slices[1][2*p+1], lane_slices[0][2*p+1]}),
      .launch_pair      ({lane_pairs[1][p], lane_pairs[0][p]}),
      .launch_defer     (lane_defer),
      .launch_kind      (lane_kind),
      .launch_bank      (lane_bank),
      .launch_row       (lane_row),
      .launch_operand   (lane_operand),
      .slice_reset_n    (slice_reset_n[p]),
      .op_left_valid    (slice_op_valid[2*p]),
      .op_right_valid   (slice_op_valid[2*p+1]),
      .op_defer         (station_defer[p]),
      .op_kind          (station_kind[p]),
      .op_bank          (station_bank[p]),
      .op_row           (station_row[p]),
      .op_operand       (station_operand[p]),
      .res_left_valid   (slice_res_valid[2*p]),
      .res_left_value   (slice_res_value[2*p]),
      .res_right_valid  (slice_res_valid[2*p+1]),
      .res_right_value  (slice_res_value[2*p+1]),
      .psum_left_valid  (slice_psum_valid[2*p]),
      .psum_left_value  (slice_psum_value[2*p]),
      .psum_right_valid (slice_psum_valid[2*p+1]),
      .psum_right_value (slice_psum_value[2*p+1]),
      .south_valid      (trunk_valid[p+1]),
      .south_value      (trunk_value[p+1]),
      .north_valid      (trunk_valid[p]),
      .north_value      (trunk_value[p]),
      .pair_sum_valid   (pair_sum_valid[p]),
      .pair_sum_value   (pair_sum_value[p])
    );
  end

  // SLICES
  // Each pair's two slices form four scan chains, west slice first.
  logic [3:0][3:0] pair_scan;

  // Instance names are fixed by the floorplan. Slice 2k of the memory map is
  // u_slice_lk and slice 2k+1 is u_slice_rk.
  map_slice u_slice_l0 (
    .clk         (clk),
    .rst_n       (slice_reset_n[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (pair_scan[0]),
    .op0_valid   (slice_op_valid[0][0]),
    .op0_kind    (station_kind[0][0]),
    .op0_defer   (station_defer[0][0]),
    .op0_bank    (station_bank[0][0]),
    .op0_row     (station_row[0][0]),
    .op0_operand (station_operand[0][0]),
    .op1_valid   (slice_op_valid[0][1]),
    .op1_kind    (station_kind[0][1]),
    .op1_defer   (station_defer[0][1]),
    .op1_bank    (station_bank[0][1]),
    .op1_row     (station_row[0][1]),
    .op1_operand (station_operand[0][1]),
    .res0_valid  (slice_res_valid[0][0]),
    .res0_value  (slice_res_value[0][0]),
    .res1_valid  (slice_res_valid[0][1]),
    .res1_value  (slice_res_value[0][1]),
    .psum_valid  (slice_psum_valid[0]),
    .psum_value  (slice_psum_value[0])
  );

  map_slice u_slice_r0 (
    .clk         (clk),
    .rst_n       (slice_reset_n[0]),
    .scan_en     (scan_en),
    .scan_in     (pair_scan[0]),
    .scan_out    (scan_out[3:0]),
    .op0_valid   (slice_op_valid[1][0]),
    .op0_kind    (station_kind[0][0]),
    .op0_defer   (station_defer[0][0]),
    .op0_bank    (station_bank[0][0]),
    .op0_row     (station_row[0][0]),
    .op0_operand (station_operand[0][0]),
    .op1_valid   (slice_op_valid[1][1]),
    .op1_kind    (station_kind[0][1]),
    .op1_defer   (station_defer[0][1]),
    .op1_bank    (station_bank[0][1]),
    .op1_row     (station_row[0][1]),
    .op1_operand (station_operand[0][1]),
    .res0_valid  (slice_res_valid[1][0]),
    .res0_value  (slice_res_value[1][0]),
    .res1_valid  (slice_res_valid[1][1]),
    .res1_value  (slice_res_value[1][1]),
    .psum_valid  (slice_psum_valid[1]),
    .psum_value  (slice_psum_value[1])
  );

  map_slice u_slice_l1 (
    .clk         (clk),
    .rst_n       (slice_reset_n[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (pair_scan[1]),
    .op0_valid   (slice_op_valid[2][0]),
    .op0_kind    (station_kind[1][0]),
    .op0_defer   (station_defer[1][0]),
    .op0_bank    (station_bank[1][0]),
    .op0_row     (station_row[1][0]),
    .op0_operand (station_operand[1][0]),
    .op1_valid   (slice_op_valid[2][1]),
    .op1_kind    (station_kind[1][1]),
    .op1_defer   (station_defer[1][1]),
    .op1_bank    (station_bank[1][1]),
    .op1_row     (station_row[1][1]),
    .op1_operand (station_operand[1][1]),
    .res0_valid  (slice_res_valid[2][0]),
    .res0_value  (slice_res_value[2][0]),
    .res1_valid  (slice_res_valid[2][1]),
    .res1_value  (slice_res_value[2][1]),
    .psum_valid  (slice_psum_valid[2]),
    .psum_value  (slice_psum_value[2])
  );

  map_slice u_slice_r1 (
    .clk         (clk),
    .rst_n       (slice_reset_n[1]),
    .scan_en     (scan_en),
    .scan_in     (pair_scan[1]),
    .scan_out    (scan_out[7:4]),
    .op0_valid   (slice_op_valid[3][0]),
    .op0_kind    (station_kind[1][0]),
    .op0_defer   (station_defer[1][0]),
    .op0_bank    (station_bank[1][0]),
    .op0_row     (station_row[1][0]),
    .op0_operand (station_operand[1][0]),
    .op1_valid   (slice_op_valid[3][1]),
    .op1_kind    (station_kind[1][1]),
    .op1_defer   (station_defer[1][1]),
    .op1_bank    (station_bank[1][1]),
    .op1_row     (station_row[1][1]),
    .op1_operand (station_operand[1][1]),
    .res0_valid  (slice_res_valid[3][0]),
    .res0_value  (slice_res_value[3][0]),
    .res1_valid  (slice_res_valid[3][1]),
    .res1_value  (slice_res_value[3][1]),
    .psum_valid  (slice_psum_valid[3]),
    .psum_value  (slice_psum_value[3])
  );

  map_slice u_slice_l2 (
    .clk         (clk),
    .rst_n       (slice_reset_n[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (pair_scan[2]),
    .op0_valid   (slice_op_valid[4][0]),
    .op0_kind    (station_kind[2][0]),
    .op0_defer   (station_defer[2][0]),
    .op0_bank    (station_bank[2][0]),
    .op0_row     (station_row[2][0]),
    .op0_operand (station_operand[2][0]),
    .op1_valid   (slice_op_valid[4][1]),
    .op1_kind    (station_kind[2][1]),
    .op1_defer   (station_defer[2][1]),
    .op1_bank    (station_bank[2][1]),
    .op1_row     (station_row[2][1]),
    .op1_operand (station_operand[2][1]),
    .res0_valid  (slice_res_valid[4][0]),
    .res0_value  (slice_res_value[4][0]),
    .res1_valid  (slice_res_valid[4][1]),
    .res1_value  (slice_res_value[4][1]),
    .psum_valid  (slice_psum_valid[4]),
    .psum_value  (slice_psum_value[4])
  );

  map_slice u_slice_r2 (
    .clk         (clk),
    .rst_n       (slice_reset_n[2]),
    .scan_en     (scan_en),
    .scan_in     (pair_scan[2]),
    .scan_out    (scan_out[11:8]),
    .op0_valid   (slice_op_valid[5][0]),
    .op0_kind    (station_kind[2][0]),
    .op0_defer   (station_defer[2][0]),
    .op0_bank    (station_bank[2][0]),
    .op0_row     (station_row[2][0]),
    .op0_operand (station_operand[2][0]),
    .op1_valid   (slice_op_valid[5][1]),
    .op1_kind    (station_kind[2][1]),
    .op1_defer   (station_defer[2][1]),
    .op1_bank    (station_bank[2][1]),
    .op1_row     (station_row[2][1]),
    .op1_operand (station_operand[2][1]),
    .res0_valid  (slice_res_valid[5][0]),
    .res0_value  (slice_res_value[5][0]),
    .res1_valid  (slice_res_valid[5][1]),
    .res1_value  (slice_res_value[5][1]),
    .psum_valid  (slice_psum_valid[5]),
    .psum_value  (slice_psum_value[5])
  );

  map_slice u_slice_l3 (
    .clk         (clk),
    .rst_n       (slice_reset_n[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (pair_scan[3]),
    .op0_valid   (slice_op_valid[6][0]),
    .op0_kind    (station_kind[3][0]),
    .op0_defer   (station_defer[3][0]),
    .op0_bank    (station_bank[3][0]),
    .op0_row     (station_row[3][0]),
    .op0_operand (station_operand[3][0]),
    .op1_valid   (slice_op_valid[6][1]),
    .op1_kind    (station_kind[3][1]),
    .op1_defer   (station_defer[3][1]),
    .op1_bank    (station_bank[3][1]),
    .op1_row     (station_row[3][1]),
    .op1_operand (station_operand[3][1]),
    .res0_valid  (slice_res_valid[6][0]),
    .res0_value  (slice_res_value[6][0]),
    .res1_valid  (slice_res_valid[6][1]),
    .res1_value  (slice_res_value[6][1]),
    .psum_valid  (slice_psum_valid[6]),
    .psum_value  (slice_psum_value[6])
  );

  map_slice u_slice_r3 (
    .clk         (clk),
    .rst_n       (slice_reset_n[3]),
    .scan_en     (scan_en),
    .scan_in     (pair_scan[3]),
    .scan_out    (scan_out[15:12]),
    .op0_valid   (slice_op_valid[7][0]),
    .op0_kind    (station_kind[3][0]),
    .op0_defer   (station_defer[3][0]),
    .op0_bank    (station_bank[3][0]),
    .op0_row     (station_row[3][0]),
    .op0_operand (station_operand[3][0]),
    .op1_valid   (slice_op_valid[7][1]),
    .op1_kind    (station_kind[3][1]),
    .op1_defer   (station_defer[3][1]),
    .op1_bank    (station_bank[3][1]),
    .op1_row     (station_row[3][1]),
    .op1_operand (station_operand[3][1]),
    .res0_valid  (slice_res_valid[7][0]),
    .res0_value  (slice_res_value[7][0]),
    .res1_valid  (slice_res_valid[7][1]),
    .res1_value  (slice_res_value[7][1]),
    .psum_valid  (slice_psum_valid[7]),
    .psum_value  (slice_psum_value[7])
  );

  // REDUCTION TREE
  top_sum_tree u_sum_tree (
    .clk            (clk),
    .engine_reset_n (engine_reset_n),
    .scan_en        (scan_en),
    .pair_valid     (pair_sum_valid),
    .pair_value     (pair_sum_value),
    .total_valid    (total_valid),
    .total_value    (total_value)
  );

  // PORTS
  assign rsp0_valid = rsp_valid[0];
  assign rsp0_data = rsp_data[0];
  assign rsp1_valid = rsp_valid[1];
  assign rsp1_data = rsp_data[1];

  // The top's own four chains are stitched after placement
  assign scan_out[19:16] = '0;

endmodule
