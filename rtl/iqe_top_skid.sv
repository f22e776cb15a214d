// ============================================================================
// iqe_top_skid.sv
// Two-entry skid buffer with registered ready
// ============================================================================

module iqe_top_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             advance;
  logic             out_load;

  assign accept  = in_valid & in_ready;
  assign advance = ~out_valid | out_ready;

  // control
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (advance) begin
        out_valid  <= skid_valid | accept;
        skid_valid <= 1'b0;
      end else if (accept) begin
        skid_valid <= 1'b1;
      end
      in_ready <= advance | ~(skid_valid | accept);
    end
  end

  // data
  // Both entries load only with a word, so that an idle bus holds still.
  assign out_load  = advance & (skid_valid | in_valid);

  always_ff @(posedge clk) begin
    if (accept) begin
      skid_data <= in_data;
    end
    if (out_load) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

endmodule
