// ============================================================================
// iqe_topk.sv
// Sorted top-k list of score and docID
// ============================================================================

module iqe_topk #(
    parameter int TOPK_DEPTH = 16
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,

    input  logic        candidate_valid,
    input  logic [15:0] candidate_score,
    input  logic [31:0] candidate_doc,

    output logic [5:0]  count,

    input  logic [5:0]  read_index,
    output logic [15:0] read_score,
    output logic [31:0] read_doc
);

    // ------------------------------------------------------------------------
    // Entries, 0 ranks highest
    // ------------------------------------------------------------------------

    logic        entry_valid [TOPK_DEPTH];
    logic [15:0] entry_score [TOPK_DEPTH];
    logic [31:0] entry_doc   [TOPK_DEPTH];

    // ------------------------------------------------------------------------
    // Parallel compare
    // ------------------------------------------------------------------------

    // The candidate outranks an entry on a higher score, or on an equal
    // score with a lower docID: one 48-bit compare with the docID inverted.
    logic [47:0]           candidate_key;
    logic [TOPK_DEPTH-1:0] beats;

    assign candidate_key = {candidate_score, ~candidate_doc};

    always_comb begin
        for (int i = 0; i < TOPK_DEPTH; i++) begin
            beats[i] = !entry_valid[i] || (candidate_key > {entry_score[i], ~entry_doc[i]});
        end
    end

    // ------------------------------------------------------------------------
    // Insert
    // ------------------------------------------------------------------------

    // Each entry keeps its value, takes the candidate, or takes the value of
    // the entry above it when the candidate lands higher.
    for (genvar i = 0; i < TOPK_DEPTH; i++) begin : gen_entry
        logic        upper_beats;
        logic        upper_valid;
        logic [15:0] upper_score;
        logic [31:0] upper_doc;

        if (i == 0) begin : gen_first
            assign upper_beats = 1'b0;
            assign upper_valid = 1'b0;
            assign upper_score = 16'd0;
            assign upper_doc   = 32'd0;
        end else begin : gen_next
            assign upper_beats = beats[i - 1];
            assign upper_valid = entry_valid[i - 1];
            assign upper_score = entry_score[i - 1];
            assign upper_doc   = entry_doc[i - 1];
        end

        always_ff @(posedge clk) begin
            if (!rst_n || clear) begin
                entry_valid[i] <= 1'b0;
            end else if (candidate_valid && beats[i]) begin
                entry_valid[i] <= upper_beats ? upper_valid : 1'b1;
            end
        end

        always_ff @(posedge clk) begin
            if (candidate_valid && beats[i]) begin
                entry_score[i] <= upper_beats ? upper_score : candidate_score;
                entry_doc[i]   <= upper_beats ? upper_doc : candidate_doc;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            count <= 6'd0;
        end else if (candidate_valid && !entry_valid[TOPK_DEPTH - 1]) begin
            count <= count + 6'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Read port
    // ------------------------------------------------------------------------

    always_comb begin
        read_score = 16'd0;
        read_doc   = 32'd0;
        for (int i = 0; i < TOPK_DEPTH; i++) begin
            if (read_index == 6'(i)) begin
                read_score = entry_score[i];
                read_doc   = entry_doc[i];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // Checks start with the first reset, since every register holds a random
    // value before it
    bit checks_on = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            checks_on <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst_n && checks_on && !clear && candidate_valid) begin
            for (int i = 1; i < TOPK_DEPTH; i++) begin
                assert (!(beats[i - 1] && !beats[i])) else $error("top-k list out of order");
            end
        end
    end

endmodule
