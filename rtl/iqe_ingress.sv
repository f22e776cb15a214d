// ============================================================================
// iqe_ingress.sv
// Ingress input register and beat checks
// ============================================================================

module iqe_ingress (
  input  logic         clk,
  input  logic         reset,

  // Ingress stream
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [2:0]   s_axis_tdest,
  input  logic [4:0]   s_axis_tuser,
  input  logic         s_axis_tlast,

  // Spine bus
  output logic         bus_valid,
  input  logic         bus_ready,
  output logic [2:0]   bus_dest,
  output logic [2:0]   bus_kind,
  output logic [1:0]   bus_count,
  output logic [255:0] bus_data,

  // Error event
  output logic         malformed_beat
);

  localparam int BeatBits = 265;

  logic                reset_q;
  logic                input_ready;
  logic                beat_valid;
  logic                beat_ready;
  logic [BeatBits-1:0] beat;
  logic                beat_last;
  logic                beat_good;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // Input register
  // The unstaged reset closes the port from the edge at which the core reset
  // takes hold. The register itself is cleared one cycle later.
  assign s_axis_tready = input_ready & ~reset;

  iqe_top_skid #(
    .WIDTH (BeatBits)
  ) u_input (
    .clk       (clk),
    .reset     (reset_q),
    .in_valid  (s_axis_tvalid & ~reset),
    .in_ready  (input_ready),
    .in_data   ({s_axis_tlast, s_axis_tdest, s_axis_tuser, s_axis_tdata}),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  (beat)
  );

  assign bus_data  = beat[255:0];
  assign bus_kind  = beat[258:256];
  assign bus_count = beat[260:259];
  assign bus_dest  = beat[263:261];
  assign beat_last = beat[264];

  // Beat checks
  // Kinds 6 and 7 never come from the source, and every beat is a packet.
  assign beat_good  = beat_last & (bus_kind[2:1] != 2'b11);
  assign bus_valid  = beat_valid & beat_good;
  assign beat_ready = ~beat_good | bus_ready;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      malformed_beat <= 1'b0;
    end else begin
      malformed_beat <= beat_valid & ~beat_good;
    end
  end

endmodule
