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
  // The skid entry loads whenever it is empty, because in_ready is then high
  // and a word that is not accepted is never read from it.
  always_ff @(posedge clk) begin
    if (in_ready) begin
      skid_data <= in_data;
    end
    if (advance) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

endmodule
