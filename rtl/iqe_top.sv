// ============================================================================
// iqe_top.sv
// Balikesir-IQE engine top level
// ============================================================================

module iqe_top #(
  // Must equal the default of iqe_lane, which is built without overrides.
  parameter int TOPK_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // Scan
  input  logic         scan_en,
  input  logic [68:0]  scan_in,
  output logic [68:0]  scan_out,

  // Ingress stream
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [2:0]   s_axis_tdest,
  input  logic [4:0]   s_axis_tuser,
  input  logic         s_axis_tlast,

  // Egress stream
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tlast,

  // Register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic         reg_err,
  output logic [31:0]  reg_rdata
);

  // ==========================================================================
  // Signals
  // ==========================================================================

  // Reset and register access
  logic             core_reset;
  logic             access_valid;
  logic             access_write;
  logic [9:0]       access_address;
  logic [31:0]      access_wdata;
  logic             response_valid;
  logic             response_error;
  logic [31:0]      response_rdata;

  // Query
  logic             start;
  logic [7:0]       query_mask;
  logic [15:0]      query_tag;
  logic [2:0]       descriptor_terms;
  logic [3:0]       descriptor_shift;
  logic [63:0]      descriptor_weights;
  logic [31:0]      descriptor_norm;
  logic [7:0]       query_error_lanes;
  logic             packet_done;
  logic             malformed_beat;

  // Spine bus, segment c enters station c
  logic [4:0]         bus_valid;
  logic [4:0]         bus_ready;
  logic [4:0][2:0]    bus_dest;
  logic [4:0][2:0]    bus_kind;
  logic [4:0][1:0]    bus_count;
  logic [4:0][255:0]  bus_data;

  // Beats from station c to its two adapters
  logic [3:0][1:0]    beat_valid;
  logic [3:0][1:0]    beat_ready;
  logic [3:0][2:0]    beat_kind;
  logic [3:0][1:0]    beat_count;
  logic [3:0][255:0]  beat_data;

  // Per lane, lane L = 4 x side + column
  logic [7:0]         link_valid;
  logic [7:0][2:0]    link_kind;
  logic [7:0]         link_last;
  logic [7:0][63:0]   link_data;
  logic [7:0]         lane_ready;
  logic [7:0][3:0]    lane_credit;
  logic [7:0]         lane_busy;
  logic [7:0]         lane_error;
  logic [7:0]         lane_fresh;
  logic [7:0]         lane_rst_n;
  logic [7:0]         gate_enable;
  logic [7:0]         lane_clk;
  logic [7:0]         result_valid;
  logic [7:0]         result_last;
  logic [7:0][47:0]   result_data;
  logic [7:0]         result_ready;
  logic [7:0]         status_open;
  logic [7:0]         status_busy;
  logic [7:0]         error_event;
  logic [7:0]         closed_beat;
  logic [7:0]         postings_valid;
  logic [7:0][7:0]    postings_count;
  logic [7:0]         fed;

  // Lane pins
  logic [7:0]         lnk_valid;
  logic [7:0]         lnk_ready;
  logic [7:0][2:0]    lnk_kind;
  logic [7:0]         lnk_last;
  logic [7:0][63:0]   lnk_data;
  logic [7:0][3:0]    lnk_credit;
  logic [7:0]         res_valid;
  logic [7:0]         res_ready;
  logic [7:0]         res_last;
  logic [7:0][47:0]   res_data;
  logic [7:0]         sts_busy;
  logic [7:0]         sts_error;
  logic [7:0]         sts_fed;
  logic [7:0][2:0]    sts_postings;

  // Result merge: columns 0 to 3, pairs 4 and 5, root 6
  logic [6:0]         merge_valid;
  logic [6:0]         merge_last;
  logic [6:0][47:0]   merge_data;
  logic [6:0]         merge_ready;

  // ==========================================================================
  // Register port and resets
  // ==========================================================================

  iqe_reg_bridge u_bridge (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_err        (reg_err),
    .reg_rdata      (reg_rdata),
    .core_reset     (core_reset),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .response_valid (response_valid),
    .response_error (response_error),
    .response_rdata (response_rdata)
  );

  iqe_regs u_regs (
    .clk                (clk),
    .reset              (core_reset),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .response_valid     (response_valid),
    .response_error     (response_error),
    .response_rdata     (response_rdata),
    .start              (start),
    .query_mask         (query_mask),
    .query_tag          (query_tag),
    .descriptor_terms   (descriptor_terms),
    .descriptor_shift   (descriptor_shift),
    .descriptor_weights (descriptor_weights),
    .descriptor_norm    (descriptor_norm),
    .query_error_lanes  (query_error_lanes),
    .packet_done        (packet_done),
    .lane_busy          (status_busy),
    .lane_open          (status_open),
    .lane_error         (error_event),
    .closed_beat        (closed_beat),
    .malformed_beat     (malformed_beat),
    .postings_valid     (postings_valid),
    .postings_count     (postings_count),
    .fed                (fed)
  );

  // ==========================================================================
  // Ingress and spine stations
  // ==========================================================================

  iqe_ingress u_ingress (
    .clk            (clk),
    .reset          (core_reset),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tdest   (s_axis_tdest),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .bus_valid      (bus_valid[0]),
    .bus_ready      (bus_ready[0]),
    .bus_dest       (bus_dest[0]),
    .bus_kind       (bus_kind[0]),
    .bus_count      (bus_count[0]),
    .bus_data       (bus_data[0]),
    .malformed_beat (malformed_beat)
  );

  // Nothing lies east of the last station.
  assign bus_ready[4] = 1'b0;

  for (genvar c = 0; c < 4; c++) begin : g_column

    iqe_station #(
      .COLUMN (2'(c)),
      .LAST   (c == 3)
    ) u_station (
      .clk          (clk),
      .reset        (core_reset),
      .in_valid     (bus_valid[c]),
      .in_ready     (bus_ready[c]),
      .in_dest      (bus_dest[c]),
      .in_kind      (bus_kind[c]),
      .in_count     (bus_count[c]),
      .in_data      (bus_data[c]),
      .out_valid    (bus_valid[c+1]),
      .out_ready    (bus_ready[c+1]),
      .out_dest     (bus_dest[c+1]),
      .out_kind     (bus_kind[c+1]),
      .out_count    (bus_count[c+1]),
      .out_data     (bus_data[c+1]),
      .beat_valid   (beat_valid[c]),
      .beat_ready   (beat_ready[c]),
      .beat_kind    (beat_kind[c]),
      .beat_count   (beat_count[c]),
      .beat_data    (beat_data[c]),
      .link_valid   ({link_valid[c+4],   link_valid[c]}),
      .link_kind    ({link_kind[c+4],    link_kind[c]}),
      .link_last    ({link_last[c+4],    link_last[c]}),
      .link_data    ({link_data[c+4],    link_data[c]}),
      .lane_ready   ({lane_ready[c+4],   lane_ready[c]}),
      .lane_credit  ({lane_credit[c+4],  lane_credit[c]}),
      .lane_busy    ({lane_busy[c+4],    lane_busy[c]}),
      .lane_error   ({lane_error[c+4],   lane_error[c]}),
      .lane_fresh   ({lane_fresh[c+4],   lane_fresh[c]}),
      .result_valid ({result_valid[c+4], result_valid[c]}),
      .result_last  ({result_last[c+4],  result_last[c]}),
      .result_data  ({result_data[c+4],  result_data[c]}),
      .result_ready ({result_ready[c+4], result_ready[c]}),
      .lnk_valid    ({lnk_valid[c+4],    lnk_valid[c]}),
      .lnk_ready    ({lnk_ready[c+4],    lnk_ready[c]}),
      .lnk_kind     ({lnk_kind[c+4],     lnk_kind[c]}),
      .lnk_last     ({lnk_last[c+4],     lnk_last[c]}),
      .lnk_data     ({lnk_data[c+4],     lnk_data[c]}),
      .lnk_credit   ({lnk_credit[c+4],   lnk_credit[c]}),
      .res_valid    ({res_valid[c+4],    res_valid[c]}),
      .res_ready    ({res_ready[c+4],    res_ready[c]}),
      .res_last     ({res_last[c+4],     res_last[c]}),
      .res_data     ({res_data[c+4],     res_data[c]}),
      .sts_busy     ({sts_busy[c+4],     sts_busy[c]}),
      .sts_error    ({sts_error[c+4],    sts_error[c]})
    );

    // Column merge node: lane c on input A, lane c + 4 on input B
    iqe_result_merge_node #(
      .COLUMN     (1'b1),
      .COUNT_BITS (6),
      .DEPTH      (2),
      .ROUND_TRIP (4)
    ) u_merge (
      .clk          (clk),
      .reset        (core_reset),
      .start        (start),
      .start_enable ({query_mask[c+4], query_mask[c]}),
      .a_valid      (result_valid[c]),
      .a_last       (result_last[c]),
      .a_data       (result_data[c]),
      .a_ready      (result_ready[c]),
      .b_valid      (result_valid[c+4]),
      .b_last       (result_last[c+4]),
      .b_data       (result_data[c+4]),
      .b_ready      (result_ready[c+4]),
      .out_valid    (merge_valid[c]),
      .out_last     (merge_last[c]),
      .out_data     (merge_data[c]),
      .out_ready    (merge_ready[c])
    );

  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar l = 0; l < 8; l++) begin : g_lane

    iqe_lane_adapter u_adapter (
      .clk                (clk),
      .reset              (core_reset),
      .beat_valid         (beat_valid[l%4][l/4]),
      .beat_ready         (beat_ready[l%4][l/4]),
      .beat_kind          (beat_kind[l%4]),
      .beat_count         (beat_count[l%4]),
      .beat_data          (beat_data[l%4]),
      .start              (start),
      .start_enable       (query_mask[l]),
      .descriptor_terms   (descriptor_terms),
      .descriptor_shift   (descriptor_shift),
      .descriptor_weights (descriptor_weights),
      .descriptor_norm    (descriptor_norm),
      .link_valid         (link_valid[l]),
      .link_kind          (link_kind[l]),
      .link_last          (link_last[l]),
      .link_data          (link_data[l]),
      .lane_ready         (lane_ready[l]),
      .lane_credit        (lane_credit[l]),
      .lane_busy          (lane_busy[l]),
      .lane_error         (lane_error[l]),
      .sts_fed            (sts_fed[l]),
      .sts_postings       (sts_postings[l]),
      .lane_rst_n         (lane_rst_n[l]),
      .gate_enable        (gate_enable[l]),
      .lane_fresh         (lane_fresh[l]),
      .status_open        (status_open[l]),
      .status_busy        (status_busy[l]),
      .error_event        (error_event[l]),
      .closed_beat        (closed_beat[l]),
      .postings_valid     (postings_valid[l]),
      .postings_count     (postings_count[l]),
      .fed                (fed[l])
    );

    iqe_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable[l]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[l])
    );

    iqe_lane u_lane (
      .clk          (lane_clk[l]),
      .rst_n        (lane_rst_n[l]),
      .scan_en      (scan_en),
      .scan_in      (scan_in[8*l +: 8]),
      .scan_out     (scan_out[8*l +: 8]),
      .lnk_valid    (lnk_valid[l]),
      .lnk_ready    (lnk_ready[l]),
      .lnk_kind     (lnk_kind[l]),
      .lnk_last     (lnk_last[l]),
      .lnk_data     (lnk_data[l]),
      .lnk_credit   (lnk_credit[l]),
      .res_valid    (res_valid[l]),
      .res_ready    (res_ready[l]),
      .res_last     (res_last[l]),
      .res_data     (res_data[l]),
      .sts_busy     (sts_busy[l]),
      .sts_error    (sts_error[l]),
      .sts_fed      (sts_fed[l]),
      .sts_postings (sts_postings[l])
    );

  end

  // Top chains are stitched in layout.
  assign scan_out[68:64] = 5'd0;

  // ==========================================================================
  // Result merge and egress
  // ==========================================================================

  for (genvar p = 0; p < 2; p++) begin : g_pair

    iqe_result_merge_node #(
      .COLUMN     (1'b0),
      .COUNT_BITS (16),
      .DEPTH      (2),
      .ROUND_TRIP (2)
    ) u_merge (
      .clk          (clk),
      .reset        (core_reset),
      .start        (1'b0),
      .start_enable (2'b00),
      .a_valid      (merge_valid[2*p]),
      .a_last       (merge_last[2*p]),
      .a_data       (merge_data[2*p]),
      .a_ready      (merge_ready[2*p]),
      .b_valid      (merge_valid[2*p+1]),
      .b_last       (merge_last[2*p+1]),
      .b_data       (merge_data[2*p+1]),
      .b_ready      (merge_ready[2*p+1]),
      .out_valid    (merge_valid[4+p]),
      .out_last     (merge_last[4+p]),
      .out_data     (merge_data[4+p]),
      .out_ready    (merge_ready[4+p])
    );

  end

  iqe_result_merge_node #(
    .COLUMN     (1'b0),
    .COUNT_BITS (16),
    .DEPTH      (2),
    .ROUND_TRIP (2)
  ) u_merge_root (
    .clk          (clk),
    .reset        (core_reset),
    .start        (1'b0),
    .start_enable (2'b00),
    .a_valid      (merge_valid[4]),
    .a_last       (merge_last[4]),
    .a_data       (merge_data[4]),
    .a_ready      (merge_ready[4]),
    .b_valid      (merge_valid[5]),
    .b_last       (merge_last[5]),
    .b_data       (merge_data[5]),
    .b_ready      (merge_ready[5]),
    .out_valid    (merge_valid[6]),
    .out_last     (merge_last[6]),
    .out_data     (merge_data[6]),
    .out_ready    (merge_ready[6])
  );

  iqe_egress #(
    .TOPK_DEPTH (TOPK_DEPTH)
  ) u_egress (
    .clk               (clk),
    .reset             (core_reset),
    .in_valid          (merge_valid[6]),
    .in_last           (merge_last[6]),
    .in_data           (merge_data[6]),
    .in_ready          (merge_ready[6]),
    .query_tag         (query_tag),
    .query_mask        (query_mask),
    .query_error_lanes (query_error_lanes),
    .packet_done       (packet_done),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tkeep      (m_axis_tkeep),
    .m_axis_tlast      (m_axis_tlast)
  );

endmodule
