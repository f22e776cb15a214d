// ============================================================================
// iqe_score_sum.sv
// Sum of term scores and static rank
// ============================================================================

module iqe_score_sum (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        in_valid,
    input  logic [15:0] term_0,
    input  logic [15:0] term_1,
    input  logic [15:0] term_2,
    input  logic [15:0] term_3,
    input  logic [15:0] rank,
    input  logic [3:0]  rank_shift,
    input  logic        exclude,
    input  logic [31:0] doc,

    output logic        out_valid,
    output logic [15:0] out_score,
    output logic [31:0] out_doc
);

    logic [18:0] total;

    assign total = {3'd0, term_0} + {3'd0, term_1} + {3'd0, term_2} + {3'd0, term_3} + {3'd0, rank >> rank_shift};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid && !exclude;
        end
    end

    always_ff @(posedge clk) begin
        out_score <= (|total[18:16]) ? 16'hFFFF : total[15:0];
        out_doc   <= doc;
    end

endmodule
