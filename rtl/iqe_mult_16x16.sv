// ============================================================================
// iqe_mult_16x16.sv
// Unsigned 16x16 multiply in two pipeline stages
// ============================================================================

module iqe_mult_16x16 #(
    parameter int PRODUCT_LSB = 0
) (
    input  logic                    clk,
    input  logic [15:0]             multiplicand,
    input  logic [15:0]             multiplier,
    output logic [31:PRODUCT_LSB]   product
);

    // ------------------------------------------------------------------------
    // Stage 1: products by the two bytes of the multiplier
    // ------------------------------------------------------------------------

    logic [23:0] low;
    logic [23:0] high;

    always_ff @(posedge clk) begin
        low  <= multiplicand * multiplier[7:0];
        high <= multiplicand * multiplier[15:8];
    end

    // ------------------------------------------------------------------------
    // Stage 2: sum
    // ------------------------------------------------------------------------

    logic [31:0] sum;

    assign sum = {8'd0, low} + {high, 8'd0};

    always_ff @(posedge clk) begin
        product <= (32 - PRODUCT_LSB)'(sum >> PRODUCT_LSB);
    end

endmodule
