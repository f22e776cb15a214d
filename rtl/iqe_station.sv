// ============================================================================
// iqe_station.sv
// Spine station: bus stage and lane link registers
// ============================================================================

module iqe_station #(
  parameter logic [1:0] COLUMN = 2'd0,
  parameter bit         LAST   = 1'b0
) (
  input  logic              clk,
  input  logic              reset,

  // Spine bus from the west
  input  logic              in_valid,
  output logic              in_ready,
  input  logic [2:0]        in_dest,
  input  logic [2:0]        in_kind,
  input  logic [1:0]        in_count,
  input  logic [255:0]      in_data,

  // Spine bus to the east
  output logic              out_valid,
  input  logic              out_ready,
  output logic [2:0]        out_dest,
  output logic [2:0]        out_kind,
  output logic [1:0]        out_count,
  output logic [255:0]      out_data,

  // Beats to the adapters (index 0 north, 1 south)
  output logic [1:0]        beat_valid,
  input  logic [1:0]        beat_ready,
  output logic [2:0]        beat_kind,
  output logic [1:0]        beat_count,
  output logic [255:0]      beat_data,

  // Link words from the adapters
  input  logic [1:0]        link_valid,
  input  logic [1:0][2:0]   link_kind,
  input  logic [1:0]        link_last,
  input  logic [1:0][63:0]  link_data,

  // Lane status to the adapters
  output logic [1:0]        lane_ready,
  output logic [1:0][3:0]   lane_credit,
  output logic [1:0]        lane_busy,
  output logic [1:0]        lane_error,
  input  logic [1:0]        lane_fresh,

  // Result words to the merge
  output logic [1:0]        result_valid,
  output logic [1:0]        result_last,
  output logic [1:0][47:0]  result_data,
  input  logic [1:0]        result_ready,

  // Lane pins
  output logic [1:0]        lnk_valid,
  input  logic [1:0]        lnk_ready,
  output logic [1:0][2:0]   lnk_kind,
  output logic [1:0]        lnk_last,
  output logic [1:0][63:0]  lnk_data,
  input  logic [1:0][3:0]   lnk_credit,
  input  logic [1:0]        res_valid,
  output logic [1:0]        res_ready,
  input  logic [1:0]        res_last,
  input  logic [1:0][47:0]  res_data,
  input  logic [1:0]        sts_busy,
  input  logic [1:0]        sts_error
);

  localparam int BeatBits = 264;

  logic                reset_q;
  logic                stage_valid;
  logic                stage_ready;
  logic [BeatBits-1:0] stage;
  logic [2:0]          stage_dest;
  logic                stage_local;
  logic [1:0]          result_raw;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // ==========================================================================
  // Bus stage
  // ==========================================================================

  iqe_top_skid #(
    .WIDTH (BeatBits)
  ) u_stage (
    .clk       (clk),
    .reset     (reset_q),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   ({in_dest, in_kind, in_count, in_data}),
    .out_valid (stage_valid),
    .out_ready (stage_ready),
    .out_data  (stage)
  );

  assign stage_dest = stage[263:261];
  assign beat_kind  = stage[260:258];
  assign beat_count = stage[257:256];
  assign beat_data  = stage[255:0];

  // Routing
  // Station c serves lanes c and c + 4; the last station takes every beat
  // that reaches it.
  assign stage_local   = LAST | (stage_dest[1:0] == COLUMN);
  assign beat_valid[0] = stage_valid & stage_local & ~stage_dest[2];
  assign beat_valid[1] = stage_valid & stage_local & stage_dest[2];

  assign out_valid = stage_valid & ~stage_local;
  assign out_dest  = stage_dest;
  assign out_kind  = beat_kind;
  assign out_count = beat_count;
  assign out_data  = beat_data;

  assign stage_ready = stage_local ? beat_ready[stage_dest[2]] : out_ready;

  // ==========================================================================
  // Lane link registers
  // ==========================================================================

  // Control
  always_ff @(posedge clk) begin
    if (reset_q) begin
      lnk_valid   <= '0;
      lane_ready  <= '0;
      lane_credit <= '0;
      lane_busy   <= '0;
      lane_error  <= '0;
      result_raw  <= '0;
      res_ready   <= '0;
    end else begin
      lnk_valid   <= link_valid;
      lane_ready  <= lnk_ready;
      lane_credit <= lnk_credit;
      lane_busy   <= sts_busy;
      lane_error  <= sts_error;
      result_raw  <= res_valid;
      res_ready   <= result_ready;
    end
  end

  // Data, loaded only with a valid word
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (link_valid[i]) begin
        lnk_kind[i] <= link_kind[i];
        lnk_last[i] <= link_last[i];
        lnk_data[i] <= link_data[i];
      end
      if (res_valid[i]) begin
        result_last[i] <= res_last[i];
        result_data[i] <= res_data[i];
      end
    end
  end

  // A lane output repeats while its clock is stopped, so a result word counts
  // only when the gate passed the edge that launched it.
  assign result_valid = result_raw & lane_fresh;

endmodule
