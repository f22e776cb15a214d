// ============================================================================
// iqe_result_merge_node.sv
// Two-way merge of sorted result lists
// ============================================================================

module iqe_result_merge_node #(
  parameter bit COLUMN     = 1'b0,
  parameter int COUNT_BITS = 16,
  parameter int DEPTH      = 3,
  parameter int ROUND_TRIP = 2
) (
  input  logic        clk,
  input  logic        reset,

  // Query start, column nodes only
  input  logic        start,
  input  logic [1:0]  start_enable,

  // Input A
  input  logic        a_valid,
  input  logic        a_last,
  input  logic [47:0] a_data,
  output logic        a_ready,

  // Input B
  input  logic        b_valid,
  input  logic        b_last,
  input  logic [47:0] b_data,
  output logic        b_ready,

  // Output
  output logic        out_valid,
  output logic        out_last,
  output logic [47:0] out_data,
  input  logic        out_ready
);

  logic        reset_q;

  logic        a_head_valid;
  logic        a_head_last;
  logic [47:0] a_head;
  logic        a_pop;
  logic        a_permit;
  logic        b_head_valid;
  logic        b_head_last;
  logic [47:0] b_head;
  logic        b_pop;
  logic        b_permit;

  logic        armed;
  logic        use_a;
  logic        use_b;
  logic        in_list;
  logic        done_a;
  logic        done_b;

  logic [15:0] count_a;
  logic [15:0] count_b;
  logic        ended_a;
  logic        ended_b;
  logic        go_head;

  logic        both_open;
  logic        a_wins;
  logic        take_a;
  logic        pick_valid;
  logic        pick_last;
  logic [47:0] pick;
  logic        pick_final;
  logic        go_merge;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // ==========================================================================
  // Input FIFOs
  // ==========================================================================

  iqe_top_result_fifo #(
    .DEPTH      (DEPTH),
    .ROUND_TRIP (ROUND_TRIP)
  ) u_fifo_a (
    .clk         (clk),
    .reset       (reset_q),
    .write_valid (a_valid),
    .write_last  (a_last),
    .write_data  (a_data),
    .ready       (a_permit),
    .head_valid  (a_head_valid),
    .head_last   (a_head_last),
    .head_data   (a_head),
    .pop         (a_pop)
  );

  iqe_top_result_fifo #(
    .DEPTH      (DEPTH),
    .ROUND_TRIP (ROUND_TRIP)
  ) u_fifo_b (
    .clk         (clk),
    .reset       (reset_q),
    .write_valid (b_valid),
    .write_last  (b_last),
    .write_data  (b_data),
    .ready       (b_permit),
    .head_valid  (b_head_valid),
    .head_last   (b_head_last),
    .head_data   (b_head),
    .pop         (b_pop)
  );

  // A column node hands its permission to the station, which registers it
  // toward the lane. Between nodes the receiver registers it here.
  generate
    if (COLUMN) begin : g_permit_direct
      assign a_ready = a_permit;
      assign b_ready = b_permit;
    end else begin : g_permit_registered
      always_ff @(posedge clk) begin
        if (reset_q) begin
          a_ready <= 1'b0;
          b_ready <= 1'b0;
        end else begin
          a_ready <= a_permit;
          b_ready <= b_permit;
        end
      end
    end
  endgenerate

  // ==========================================================================
  // Query arming
  // ==========================================================================

  // A column node sends one list for each query. A lane outside the mask
  // counts as an empty list, and nothing is read from its input.
  generate
    if (COLUMN) begin : g_arming
      always_ff @(posedge clk) begin
        if (reset_q) begin
          armed <= 1'b0;
          use_a <= 1'b0;
          use_b <= 1'b0;
        end else if (start) begin
          armed <= 1'b1;
          use_a <= start_enable[0];
          use_b <= start_enable[1];
        end else if (go_head) begin
          armed <= 1'b0;
        end
      end
    end else begin : g_always_armed
      assign armed = 1'b1;
      assign use_a = 1'b1;
      assign use_b = 1'b1;
    end
  endgenerate

  // ==========================================================================
  // Count words
  // ==========================================================================

  assign count_a = use_a ? 16'(a_head[COUNT_BITS-1:0]) : 16'd0;
  assign count_b = use_b ? 16'(b_head[COUNT_BITS-1:0]) : 16'd0;
  assign ended_a = ~use_a | a_head_last;
  assign ended_b = ~use_b | b_head_last;

  assign go_head = ~in_list & armed & out_ready & (~use_a | a_head_valid) & (~use_b | b_head_valid);

  // ==========================================================================
  // Entry merge
  // ==========================================================================

  // Higher score first, lower docID first among equal scores.
  assign a_wins = (a_head[47:32] > b_head[47:32]) |
                  ((a_head[47:32] == b_head[47:32]) & (a_head[31:0] <= b_head[31:0]));

  assign both_open  = ~done_a & ~done_b;
  assign take_a     = both_open ? a_wins : ~done_a;
  assign pick_valid = both_open ? (a_head_valid & b_head_valid) : (take_a ? a_head_valid : b_head_valid);
  assign pick_last  = take_a ? a_head_last : b_head_last;
  assign pick       = take_a ? a_head : b_head;
  assign pick_final = pick_last & (take_a ? done_b : done_a);

  assign go_merge = in_list & out_ready & pick_valid;

  assign a_pop = (go_head & use_a) | (go_merge & take_a);
  assign b_pop = (go_head & use_b) | (go_merge & ~take_a);

  // List state
  always_ff @(posedge clk) begin
    if (reset_q) begin
      in_list <= 1'b0;
      done_a  <= 1'b1;
      done_b  <= 1'b1;
    end else if (go_head) begin
      in_list <= ~(ended_a & ended_b);
      done_a  <= ended_a;
      done_b  <= ended_b;
    end else if (go_merge) begin
      if (pick_final) begin
        in_list <= 1'b0;
      end
      if (take_a && a_head_last) begin
        done_a <= 1'b1;
      end
      if (!take_a && b_head_last) begin
        done_b <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset_q) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= go_head | go_merge;
    end
  end

  always_ff @(posedge clk) begin
    if (go_head) begin
      out_last <= ended_a & ended_b;
      out_data <= {32'd0, count_a + count_b};
    end else if (go_merge) begin
      out_last <= pick_final;
      out_data <= pick;
    end
  end

endmodule
