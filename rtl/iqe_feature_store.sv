// ============================================================================
// iqe_feature_store.sv
// Four-bank feature store with refill behind reads
// ============================================================================

module iqe_feature_store (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        match_valid,
    input  logic [31:0] match_doc,
    input  logic [63:0] match_tf,

    input  logic        write_valid,
    input  logic [9:0]  write_offset,
    input  logic [32:0] write_data,
    output logic        write_accept,
    output logic        write_pending,
    input  logic        drained,

    output logic        read_busy,

    output logic        feature_valid,
    output logic [31:0] feature_doc,
    output logic [63:0] feature_tf,
    output logic [15:0] feature_length,
    output logic [15:0] feature_rank,
    output logic        feature_exclude
);

    // ------------------------------------------------------------------------
    // Read pipeline
    // ------------------------------------------------------------------------

    // cycle 1: address at the macros
    logic        valid_1;
    logic [31:0] doc_1;
    logic [63:0] tf_1;

    // cycle 2: read data registered beside the banks
    logic        valid_2;
    logic [31:0] doc_2;
    logic [63:0] tf_2;

    // cycle 3: bank select into the scorer input register
    logic        valid_3;
    logic [31:0] doc_3;
    logic [63:0] tf_3;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_1       <= 1'b0;
            valid_2       <= 1'b0;
            valid_3       <= 1'b0;
            feature_valid <= 1'b0;
        end else begin
            valid_1       <= match_valid;
            valid_2       <= valid_1;
            valid_3       <= valid_2;
            feature_valid <= valid_3;
        end
    end

    always_ff @(posedge clk) begin
        doc_1       <= match_doc;
        tf_1        <= match_tf;
        doc_2       <= doc_1;
        tf_2        <= tf_1;
        doc_3       <= doc_2;
        tf_3        <= tf_2;
        feature_doc <= doc_3;
        feature_tf  <= tf_3;
    end

    assign read_busy = valid_1 || valid_2 || valid_3;

    // ------------------------------------------------------------------------
    // Refill bound
    // ------------------------------------------------------------------------

    // Every read still to come lies at or above this offset of the current
    // block: the oldest read in the pipeline, or one past the last issued.
    logic [10:0] floor;
    logic [10:0] bound;

    always_comb begin
        if (valid_3) begin
            bound = {1'b0, doc_3[9:0]};
        end else if (valid_2) begin
            bound = {1'b0, doc_2[9:0]};
        end else if (valid_1) begin
            bound = {1'b0, doc_1[9:0]};
        end else begin
            bound = floor;
        end
    end

    // ------------------------------------------------------------------------
    // Write register
    // ------------------------------------------------------------------------

    logic        write_held;
    logic [9:0]  held_offset;
    logic [32:0] held_data;
    logic [3:0]  read_hit;
    logic [3:0]  write_hit;
    logic        write_fire;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            read_hit[b]  = valid_1 && (doc_1[1:0] == 2'(b));
            write_hit[b] = write_held && (held_offset[1:0] == 2'(b)) && !read_hit[b];
        end
    end

    assign write_fire = |write_hit;

    assign write_accept = write_valid && (!write_held || write_fire) && (drained || ({1'b0, write_offset} < bound));

    assign write_pending = write_held;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_held <= 1'b0;
            floor      <= 11'd0;
        end else begin
            if (write_accept) begin
                write_held <= 1'b1;
            end else if (write_fire) begin
                write_held <= 1'b0;
            end

            if (write_fire && held_offset == 10'd1023) begin
                floor <= 11'd0;
            end else if (match_valid) begin
                floor <= {1'b0, match_doc[9:0]} + 11'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (write_accept) begin
            held_offset <= write_offset;
            held_data   <= write_data;
        end
    end

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    logic [63:0] bank_data  [4];
    logic [32:0] beside     [4];

    for (genvar b = 0; b < 4; b++) begin : gen_bank
        iqe_sram_1p_256x64 bank (
            .clk          (clk),
            .enable       (read_hit[b] || write_hit[b]),
            .write_enable (write_hit[b]),
            .address      (read_hit[b] ? doc_1[9:2] : held_offset[9:2]),
            .write_data   ({31'd0, held_data}),
            .read_data    (bank_data[b])
        );

        always_ff @(posedge clk) begin
            if (valid_2 && doc_2[1:0] == 2'(b)) begin
                beside[b] <= bank_data[b][32:0];
            end
        end
    end

    logic [32:0] selected;

    assign selected = beside[doc_3[1:0]];

    always_ff @(posedge clk) begin
        feature_length  <= selected[15:0];
        feature_rank    <= selected[31:16];
        feature_exclude <= selected[32];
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
        if (rst_n && checks_on && write_fire) begin
            assert (!(match_valid && match_doc[9:0] <= held_offset)) else $error("feature write overtakes a read at the root output");
            assert (!(valid_1 && doc_1[9:0] <= held_offset)) else $error("feature write overtakes a read at the banks");
            assert (!(valid_2 && doc_2[9:0] <= held_offset)) else $error("feature write overtakes a read beside the banks");
            assert (!(valid_3 && doc_3[9:0] <= held_offset)) else $error("feature write overtakes a read at the bank select");
        end
    end

endmodule
