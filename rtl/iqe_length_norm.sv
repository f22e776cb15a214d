// ============================================================================
// iqe_length_norm.sv
// Length normalization K = A + B x length
// ============================================================================

module iqe_length_norm (
    input  logic        clk,
    input  logic [15:0] length,
    input  logic [15:0] norm_a,
    input  logic [15:0] norm_b,
    output logic [17:0] norm_k
);

    // ------------------------------------------------------------------------
    // P = B x length, Q16.16
    // ------------------------------------------------------------------------

    logic [31:0] product;

    iqe_mult_16x16 multiply (
        .clk          (clk),
        .multiplicand (norm_b),
        .multiplier   (length),
        .product      (product)
    );

    // ------------------------------------------------------------------------
    // K = min(((A << 4) + P) >> 8, 2^18 - 1), Q10.8
    // ------------------------------------------------------------------------

    logic [32:0] total;

    assign total = {13'd0, norm_a, 4'd0} + {1'b0, product};

    logic [24:0] scaled;

    assign scaled = 25'(total >> 8);

    always_ff @(posedge clk) begin
        norm_k <= (|scaled[24:18]) ? 18'h3FFFF : scaled[17:0];
    end

endmodule
