// ============================================================================
// iqe_link_rx.sv
// Lane link receiver, skid FIFO and word dispatch
// ============================================================================

module iqe_link_rx (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        link_valid,
    input  logic [2:0]  link_kind,
    input  logic        link_last,
    input  logic [63:0] link_data,
    output logic        link_ready,
    output logic [3:0]  link_credit,

    input  logic [3:0]  decoder_take,

    output logic [3:0]  term_write,
    output logic [63:0] term_data,
    output logic        term_header,

    output logic        feature_valid,
    output logic [9:0]  feature_offset,
    output logic [32:0] feature_data,
    input  logic        feature_accept,
    input  logic        feature_pending,

    output logic        query_load,
    output logic [2:0]  query_terms,
    output logic [3:0]  query_shift,
    output logic [63:0] query_weights,
    output logic [15:0] query_norm_a,
    output logic [15:0] query_norm_b,
    output logic        query_closed,
    output logic        busy,
    input  logic        result_done,

    output logic        error
);

    localparam logic [2:0] KIND_FEATURE    = 3'd4;
    localparam logic [2:0] KIND_QUERY_END  = 3'd5;
    localparam logic [2:0] KIND_DESCRIPTOR = 3'd6;
    localparam logic [2:0] KIND_RESERVED   = 3'd7;

    // ------------------------------------------------------------------------
    // Skid FIFO
    // ------------------------------------------------------------------------

    // Eight entries cover the five words that can land after a full count is
    // seen (pin register, three words in flight, the ready flop) plus the
    // word that the last permission lets in. Ready is given at two or fewer.
    logic [67:0] fifo [8];
    logic [2:0]  fifo_write;
    logic [2:0]  fifo_read;
    logic [3:0]  fifo_count;
    logic        pop;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fifo_write <= 3'd0;
            fifo_read  <= 3'd0;
            fifo_count <= 4'd0;
            link_ready <= 1'b0;
        end else begin
            if (link_valid) begin
                fifo_write <= fifo_write + 3'd1;
            end
            if (pop) begin
                fifo_read <= fifo_read + 3'd1;
            end
            fifo_count <= fifo_count + {3'd0, link_valid} - {3'd0, pop};
            link_ready <= (fifo_count <= 4'd2);
        end
    end

    always_ff @(posedge clk) begin
        if (link_valid) begin
            fifo[fifo_write] <= {link_kind, link_last, link_data};
        end
    end

    logic        head_valid;
    logic [2:0]  head_kind;
    logic        head_last;
    logic [63:0] head_data;

    assign head_valid = (fifo_count != 4'd0);

    assign {head_kind, head_last, head_data} = fifo[fifo_read];

    // ------------------------------------------------------------------------
    // Query state
    // ------------------------------------------------------------------------

    logic       open;
    logic [3:0] term_enable;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            term_enable[i] = (3'(i) < query_terms);
        end
    end

    // ------------------------------------------------------------------------
    // Word dispatch
    // ------------------------------------------------------------------------

    logic [1:0]  term_index;
    logic        is_term;
    logic        is_feature;
    logic        is_query_end;
    logic        is_descriptor;
    logic        is_reserved;
    logic        term_ok;
    logic        term_go;
    logic        term_drop;
    logic        feature_header;
    logic        feature_word;
    logic        feature_drop;
    logic [10:0] feature_left;
    logic [5:0]  words_left [4];
    logic        segment_header;
    logic [21:0] current_block;
    logic        block_valid;
    logic        block_mismatch;

    assign term_index = head_kind[1:0];

    assign is_term = head_valid && !head_kind[2];

    assign is_feature = head_valid && (head_kind == KIND_FEATURE);

    assign is_query_end = head_valid && (head_kind == KIND_QUERY_END);

    assign is_descriptor = head_valid && (head_kind == KIND_DESCRIPTOR);

    assign is_reserved = head_valid && (head_kind == KIND_RESERVED);

    assign term_ok = is_term && open && term_enable[term_index];

    assign term_go = term_ok && !feature_pending;

    // A refused term word returns its credit here, so it waits for a cycle in
    // which the decoder of that term returns none.
    assign term_drop = is_term && !term_ok && !decoder_take[term_index];

    assign feature_header = is_feature && open && (feature_left == 11'd0);

    assign feature_word = is_feature && open && (feature_left != 11'd0);

    assign feature_drop = is_feature && !open;

    assign pop = term_go || term_drop || feature_header || (feature_word && feature_accept) ||
                 feature_drop || is_query_end || is_descriptor || is_reserved;

    // ------------------------------------------------------------------------
    // Term words
    // ------------------------------------------------------------------------

    assign segment_header = (words_left[term_index] == 6'd0);

    assign term_header = segment_header;

    assign block_mismatch = !block_valid || (head_data[53:32] != current_block);

    // Bit 63 of a segment header is reserved; it carries the block check to
    // the decoder.
    assign term_data = {segment_header ? block_mismatch : head_data[63], head_data[62:0]};

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            term_write[i] = term_go && (term_index == 2'(i));
        end
    end

    // ------------------------------------------------------------------------
    // Feature words
    // ------------------------------------------------------------------------

    assign feature_valid = feature_word;

    assign feature_data = head_data[32:0];

    // ------------------------------------------------------------------------
    // Descriptor
    // ------------------------------------------------------------------------

    logic [1:0] descriptor_index;
    logic       descriptor_refused;
    logic       refused_now;
    logic       descriptor_end;
    logic       descriptor_take;
    logic       terms_legal;

    assign refused_now = descriptor_refused || busy;

    assign descriptor_end = is_descriptor && head_last;

    assign terms_legal = (query_terms != 3'd0) && (query_terms <= 3'd4);

    assign descriptor_take = descriptor_end && !refused_now && (descriptor_index == 2'd2) && terms_legal;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            query_terms <= 3'd0;
            query_shift <= 4'd0;
        end else if (is_descriptor && !busy) begin
            case (descriptor_index)
                2'd0: begin
                    query_terms <= head_data[2:0];
                    query_shift <= head_data[11:8];
                end
                2'd1: begin
                    query_weights <= head_data;
                end
                2'd2: begin
                    query_norm_a <= head_data[15:0];
                    query_norm_b <= head_data[31:16];
                end
                default: begin
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Control registers
    // ------------------------------------------------------------------------

    logic [9:0] feature_index;
    logic       result_sent;

    // Busy falls in the cycle after the last result word is on the link.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_sent        <= 1'b0;
            busy               <= 1'b0;
            open               <= 1'b0;
            query_closed       <= 1'b0;
            query_load         <= 1'b0;
            descriptor_index   <= 2'd0;
            descriptor_refused <= 1'b0;
            block_valid        <= 1'b0;
            feature_left       <= 11'd0;
            for (int i = 0; i < 4; i++) begin
                words_left[i] <= 6'd0;
            end
        end else begin
            query_load  <= descriptor_take;
            result_sent <= result_done;

            if (is_descriptor) begin
                if (head_last) begin
                    descriptor_index   <= 2'd0;
                    descriptor_refused <= 1'b0;
                end else begin
                    descriptor_index   <= descriptor_index + {1'b0, descriptor_index != 2'd3};
                    descriptor_refused <= refused_now;
                end
            end

            if (descriptor_take) begin
                busy         <= 1'b1;
                open         <= 1'b1;
                query_closed <= 1'b0;
                block_valid  <= 1'b0;
                feature_left <= 11'd0;
                for (int i = 0; i < 4; i++) begin
                    words_left[i] <= 6'd0;
                end
            end

            if (is_query_end && open) begin
                open         <= 1'b0;
                query_closed <= 1'b1;
            end

            if (result_done) begin
                query_closed <= 1'b0;
            end

            if (result_sent) begin
                busy <= 1'b0;
            end

            if (feature_header) begin
                block_valid  <= 1'b1;
                feature_left <= 11'd1024;
            end else if (feature_word && feature_accept) begin
                feature_left <= feature_left - 11'd1;
            end

            if (term_go) begin
                words_left[term_index] <= segment_header ? head_data[5:0] : words_left[term_index] - 6'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (feature_header) begin
            current_block <= head_data[21:0];
            feature_index <= 10'd0;
        end else if (feature_word && feature_accept) begin
            feature_index <= feature_index + 10'd1;
        end
    end

    assign feature_offset = feature_index;

    // ------------------------------------------------------------------------
    // Credits and errors
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            link_credit <= 4'd0;
        end else begin
            for (int i = 0; i < 4; i++) begin
                link_credit[i] <= decoder_take[i] || (term_drop && term_index == 2'(i));
            end
        end
    end

    assign error = term_drop || feature_drop || is_reserved || (descriptor_end && !descriptor_take);

endmodule
