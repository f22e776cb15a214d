// ============================================================================
// iqe_bm25_term.sv
// BM25 term score W x tf / (tf + K)
// ============================================================================

module iqe_bm25_term (
    input  logic        clk,
    input  logic [15:0] tf,
    input  logic [17:0] norm_k,
    input  logic [15:0] weight,
    output logic [15:0] term
);

    // ------------------------------------------------------------------------
    // Reciprocal table
    // ------------------------------------------------------------------------

    // R[i] = min(floor(2^24 / (256 + i) + 1/2), 0xFFFF), 1/(1 + i/256) in
    // Q0.16 rounded to nearest; entry 0 saturates.
    function automatic logic [4095:0] reciprocal_table();
        logic [4095:0] table_bits;
        int unsigned   divisor;
        int unsigned   entry;
        for (int i = 0; i < 256; i++) begin
            divisor = 256 + i;
            entry   = (32'd33554432 + divisor) / (2 * divisor);
            table_bits[16 * i +: 16] = (entry > 32'hFFFF) ? 16'hFFFF : entry[15:0];
        end
        return table_bits;
    endfunction

    localparam logic [4095:0] RECIPROCAL = reciprocal_table();

    // ------------------------------------------------------------------------
    // Stage 1: s = (tf << 8) + K and its leading one
    // ------------------------------------------------------------------------

    logic [24:0] sum;
    logic [4:0]  lead;

    assign sum = {1'b0, tf, 8'd0} + {7'd0, norm_k};

    // shift = e - 8, where e is the leading one of s
    always_comb begin
        lead = 5'd0;
        for (int p = 9; p < 25; p++) begin
            if (sum[p]) begin
                lead = 5'(p - 8);
            end
        end
    end

    logic [24:0] sum_1;
    logic [4:0]  shift_1;
    logic [15:0] tf_1;
    logic        zero_1;

    always_ff @(posedge clk) begin
        sum_1   <= sum;
        shift_1 <= lead;
        tf_1    <= tf;
        zero_1  <= (tf == 16'd0);
    end

    // ------------------------------------------------------------------------
    // Stage 2: table index, the eight bits below the leading one
    // ------------------------------------------------------------------------

    logic [7:0]  index_2;
    logic [4:0]  shift_2;
    logic [15:0] tf_2;
    logic        zero_2;

    always_ff @(posedge clk) begin
        index_2 <= 8'(sum_1 >> shift_1);
        shift_2 <= shift_1;
        tf_2    <= tf_1;
        zero_2  <= zero_1;
    end

    // ------------------------------------------------------------------------
    // Stage 3: table lookup
    // ------------------------------------------------------------------------

    logic [15:0] reciprocal_3;
    logic [4:0]  shift_3;
    logic [15:0] tf_3;
    logic        zero_3;

    always_ff @(posedge clk) begin
        reciprocal_3 <= RECIPROCAL[16 * index_2 +: 16];
        shift_3      <= shift_2;
        tf_3         <= tf_2;
        zero_3       <= zero_2;
    end

    // ------------------------------------------------------------------------
    // Stages 4 and 5: tf x R
    // ------------------------------------------------------------------------

    logic [31:0] ratio_product;
    logic [4:0]  shift_4;
    logic [4:0]  shift_5;
    logic        zero_4;
    logic        zero_5;

    iqe_mult_16x16 ratio_multiply (
        .clk          (clk),
        .multiplicand (tf_3),
        .multiplier   (reciprocal_3),
        .product      (ratio_product)
    );

    always_ff @(posedge clk) begin
        shift_4 <= shift_3;
        zero_4  <= zero_3;
        shift_5 <= shift_4;
        zero_5  <= zero_4;
    end

    // ------------------------------------------------------------------------
    // Stage 6: r = min((tf x R) >> (e - 8), 0xFFFF), Q0.16
    // ------------------------------------------------------------------------

    logic [31:0] ratio_shifted;
    logic [15:0] ratio;

    assign ratio_shifted = ratio_product >> shift_5;

    always_ff @(posedge clk) begin
        if (zero_5) begin
            ratio <= 16'd0;
        end else if (|ratio_shifted[31:16]) begin
            ratio <= 16'hFFFF;
        end else begin
            ratio <= ratio_shifted[15:0];
        end
    end

    // ------------------------------------------------------------------------
    // Stages 7 and 8: term = (W x r) >> 16, Q8.8
    // ------------------------------------------------------------------------

    iqe_mult_16x16 #(
        .PRODUCT_LSB (16)
    ) weight_multiply (
        .clk          (clk),
        .multiplicand (weight),
        .multiplier   (ratio),
        .product      (term)
    );

endmodule
