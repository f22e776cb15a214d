// ============================================================================
// iqe_egress.sv
// Result packet egress: header and entry beats
// ============================================================================

module iqe_egress #(
  parameter int TOPK_DEPTH = 16
) (
  input  logic         clk,
  input  logic         reset,

  // Merged list from the root node
  input  logic         in_valid,
  input  logic         in_last,
  input  logic [47:0]  in_data,
  output logic         in_ready,

  // Query
  input  logic [15:0]  query_tag,
  input  logic [7:0]   query_mask,
  input  logic [7:0]   query_error_lanes,
  output logic         packet_done,

  // Egress stream
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tlast
);

  localparam int          KeepBits   = $clog2(TOPK_DEPTH + 1);
  localparam logic [15:0] KeepHeader = 16'h003F;
  localparam logic [15:0] KeepPair   = 16'hFFFF;
  localparam logic [15:0] KeepSingle = 16'h00FF;

  logic                reset_q;
  logic                output_valid;

  logic                head_valid;
  logic                head_last;
  logic [47:0]         head;
  logic                head_pop;
  logic                in_permit;

  logic                in_packet;
  logic [KeepBits-1:0] keep_left;
  logic                keep_one;
  logic                held;
  logic [47:0]         held_entry;

  logic [15:0]         kept;
  logic                keeping;
  logic                final_entry;
  logic                emit_entry;
  logic                take_header;
  logic                take_entry;

  logic                beat_valid;
  logic                beat_ready;
  logic [127:0]        beat_data;
  logic [15:0]         beat_keep;
  logic                beat_last;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // ==========================================================================
  // Input FIFO
  // ==========================================================================

  iqe_top_result_fifo #(
    .DEPTH      (2),
    .ROUND_TRIP (2)
  ) u_fifo (
    .clk         (clk),
    .reset       (reset_q),
    .write_valid (in_valid),
    .write_last  (in_last),
    .write_data  (in_data),
    .ready       (in_permit),
    .head_valid  (head_valid),
    .head_last   (head_last),
    .head_data   (head),
    .pop         (head_pop)
  );

  always_ff @(posedge clk) begin
    if (reset_q) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= in_permit;
    end
  end

  // ==========================================================================
  // Beat assembly
  // ==========================================================================

  assign kept = (head[15:0] > 16'(TOPK_DEPTH)) ? 16'(TOPK_DEPTH) : head[15:0];

  // Entries past TOPK_DEPTH are read and dropped. The entry that carries the
  // list's last flag always closes the packet, so a wrong count cannot leave
  // it open.
  assign keeping     = (keep_left != '0);
  assign final_entry = keep_one | head_last;
  assign emit_entry  = keeping & (held | final_entry);

  assign take_header = ~in_packet & head_valid & beat_ready;
  assign take_entry  = in_packet & head_valid & (~emit_entry | beat_ready);
  assign head_pop    = take_header | take_entry;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      in_packet <= 1'b0;
      keep_left <= '0;
      keep_one  <= 1'b0;
      held      <= 1'b0;
    end else if (take_header) begin
      in_packet <= ~head_last;
      keep_left <= KeepBits'(kept);
      keep_one  <= (kept == 16'd1);
      held      <= 1'b0;
    end else if (take_entry) begin
      if (head_last) begin
        in_packet <= 1'b0;
      end
      if (keeping) begin
        held      <= ~emit_entry;
        keep_left <= final_entry ? '0 : keep_left - 1'b1;
        keep_one  <= ~final_entry & (keep_left == KeepBits'(2));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_entry && keeping && !emit_entry) begin
      held_entry <= head;
    end
  end

  always_comb begin
    beat_valid = take_header | (take_entry & emit_entry);
    if (!in_packet) begin
      beat_data = {80'd0, query_error_lanes, query_mask, kept, query_tag};
      beat_keep = KeepHeader;
      beat_last = (kept == 16'd0) | head_last;
    end else if (held) begin
      beat_data = {16'd0, head, 16'd0, held_entry};
      beat_keep = KeepPair;
      beat_last = final_entry;
    end else begin
      beat_data = {80'd0, head};
      beat_keep = KeepSingle;
      beat_last = final_entry;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  // m_axis_tready reaches only the enable of this register, which fits its
  // input budget. A new beat is built while the register is empty, one beat
  // every two cycles, which carries the one entry a cycle of the merge.
  assign beat_ready = ~output_valid;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      output_valid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (beat_ready || m_axis_tready) begin
      output_valid <= beat_valid;
      m_axis_tlast <= beat_valid & beat_last;
    end
  end

  // The unstaged reset closes the port from the edge at which the core reset
  // takes hold, a cycle before the register is cleared.
  assign m_axis_tvalid = output_valid & ~reset;

  // Beat fields load only with a beat and hold while the bus is idle.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      m_axis_tkeep <= 16'd0;
      m_axis_tdata <= 128'd0;
    end else if (beat_valid && (beat_ready || m_axis_tready)) begin
      m_axis_tkeep <= beat_keep;
      m_axis_tdata <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      packet_done <= 1'b0;
    end else begin
      packet_done <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
    end
  end

endmodule
