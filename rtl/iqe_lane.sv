// ============================================================================
// iqe_lane.sv
// Query lane: decode, intersect, score, rank
// ============================================================================

module iqe_lane #(
    parameter int TOPK_DEPTH = 16
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    input  logic        lnk_valid,
    output logic        lnk_ready,
    input  logic [2:0]  lnk_kind,
    input  logic        lnk_last,
    input  logic [63:0] lnk_data,
    output logic [3:0]  lnk_credit,

    output logic        res_valid,
    input  logic        res_ready,
    output logic        res_last,
    output logic [47:0] res_data,

    output logic        sts_busy,
    output logic        sts_error,
    output logic        sts_fed,
    output logic [2:0]  sts_postings
);

    // Chains are stitched in the layout.
    assign scan_out = 8'd0;

    // ========================================================================
    // Pin registers
    // ========================================================================

    // The reset is registered like every other input and then fans out
    // from this flop.
    logic reset_n;

    always_ff @(posedge clk) begin
        reset_n <= rst_n;
    end

    logic        link_valid;
    logic [2:0]  link_kind;
    logic        link_last;
    logic [63:0] link_data;
    logic        result_ready;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            link_valid   <= 1'b0;
            result_ready <= 1'b0;
        end else begin
            link_valid   <= lnk_valid;
            result_ready <= res_ready;
        end
    end

    always_ff @(posedge clk) begin
        link_kind <= lnk_kind;
        link_last <= lnk_last;
        link_data <= lnk_data;
    end

    // ========================================================================
    // Link receiver
    // ========================================================================

    logic [3:0]  decoder_take;
    logic [3:0]  term_write;
    logic [63:0] term_data;
    logic        term_header;
    logic        feature_write;
    logic [9:0]  feature_offset;
    logic [32:0] feature_word;
    logic        feature_accept;
    logic        feature_pending;
    logic        query_load;
    logic [2:0]  query_terms;
    logic [3:0]  query_shift;
    logic [63:0] query_weights;
    logic [15:0] query_norm_a;
    logic [15:0] query_norm_b;
    logic        query_closed;
    logic        result_done;
    logic        link_error;

    iqe_link_rx link_rx (
        .clk             (clk),
        .rst_n           (reset_n),
        .link_valid      (link_valid),
        .link_kind       (link_kind),
        .link_last       (link_last),
        .link_data       (link_data),
        .link_ready      (lnk_ready),
        .link_credit     (lnk_credit),
        .decoder_take    (decoder_take),
        .term_write      (term_write),
        .term_data       (term_data),
        .term_header     (term_header),
        .feature_valid   (feature_write),
        .feature_offset  (feature_offset),
        .feature_data    (feature_word),
        .feature_accept  (feature_accept),
        .feature_pending (feature_pending),
        .query_load      (query_load),
        .query_terms     (query_terms),
        .query_shift     (query_shift),
        .query_weights   (query_weights),
        .query_norm_a    (query_norm_a),
        .query_norm_b    (query_norm_b),
        .query_closed    (query_closed),
        .busy            (sts_busy),
        .result_done     (result_done),
        .error           (link_error)
    );

    logic [3:0] term_active;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            term_active[i] = (3'(i) < query_terms);
        end
    end

    // ========================================================================
    // Stream buffers and decoders
    // ========================================================================

    logic [3:0]  buffer_empty;
    logic [3:0]  decoder_idle;
    logic [3:0]  decoder_holding;
    logic [3:0]  payload_take;
    logic [3:0]  decoder_error;
    logic [3:0]  head_valid;
    logic [3:0]  head_posting;
    logic [3:0]  head_end;
    logic [31:0] head_doc [4];
    logic [15:0] head_tf  [4];
    logic [3:0]  head_pop;
    logic [3:0]  head_strip;

    for (genvar t = 0; t < 4; t++) begin : gen_term
        logic        word_valid;
        logic [63:0] word_data;

        iqe_stream_buffer buffer (
            .clk         (clk),
            .rst_n       (reset_n),
            .write_valid (term_write[t]),
            .write_data  (term_data),
            .out_valid   (word_valid),
            .out_data    (word_data),
            .out_take    (decoder_take[t]),
            .empty       (buffer_empty[t])
        );

        iqe_vbyte_decoder decoder (
            .clk        (clk),
            .rst_n      (reset_n),
            .clear      (query_load),
            .word_valid (word_valid),
            .word_data  (word_data),
            .word_take  (decoder_take[t]),
            .payload_take (payload_take[t]),
            .head_valid   (head_valid[t]),
            .head_posting (head_posting[t]),
            .head_end     (head_end[t]),
            .head_doc   (head_doc[t]),
            .head_tf    (head_tf[t]),
            .head_pop   (head_pop[t]),
            .head_strip (head_strip[t]),
            .holding    (decoder_holding[t]),
            .idle       (decoder_idle[t]),
            .error      (decoder_error[t])
        );
    end

    // ========================================================================
    // Merge tree
    // ========================================================================

    logic [1:0]  leaf_valid;
    logic [1:0]  leaf_posting;
    logic [1:0]  leaf_end;
    logic [31:0] leaf_doc [2];
    logic [31:0] leaf_tf  [2];
    logic [1:0]  leaf_pop;
    logic [1:0]  leaf_strip;
    logic [1:0]  leaf_idle;

    for (genvar n = 0; n < 2; n++) begin : gen_leaf
        iqe_isect_node #(
            .TF_WIDTH (16)
        ) leaf (
            .clk       (clk),
            .rst_n     (reset_n),
            .a_active  (term_active[2 * n]),
            .a_valid   (head_valid[2 * n]),
            .a_posting (head_posting[2 * n]),
            .a_end     (head_end[2 * n]),
            .a_doc     (head_doc[2 * n]),
            .a_tf      (head_tf[2 * n]),
            .a_pop     (head_pop[2 * n]),
            .a_strip   (head_strip[2 * n]),
            .b_active  (term_active[2 * n + 1]),
            .b_valid   (head_valid[2 * n + 1]),
            .b_posting (head_posting[2 * n + 1]),
            .b_end     (head_end[2 * n + 1]),
            .b_doc     (head_doc[2 * n + 1]),
            .b_tf      (head_tf[2 * n + 1]),
            .b_pop     (head_pop[2 * n + 1]),
            .b_strip   (head_strip[2 * n + 1]),
            .out_valid   (leaf_valid[n]),
            .out_posting (leaf_posting[n]),
            .out_end     (leaf_end[n]),
            .out_doc   (leaf_doc[n]),
            .out_tf    (leaf_tf[n]),
            .out_pop   (leaf_pop[n]),
            .out_strip (leaf_strip[n]),
            .idle      (leaf_idle[n])
        );
    end

    logic        root_valid;
    logic        root_posting;
    logic [31:0] root_doc;
    logic [63:0] root_tf;
    logic        root_idle;

    // The feature read never stalls, so the root output is taken every cycle.
    iqe_isect_node #(
        .TF_WIDTH (32)
    ) root (
        .clk       (clk),
        .rst_n     (reset_n),
        .a_active  (term_active[0] || term_active[1]),
        .a_valid   (leaf_valid[0]),
        .a_posting (leaf_posting[0]),
        .a_end     (leaf_end[0]),
        .a_doc     (leaf_doc[0]),
        .a_tf      (leaf_tf[0]),
        .a_pop     (leaf_pop[0]),
        .a_strip   (leaf_strip[0]),
        .b_active  (term_active[2] || term_active[3]),
        .b_valid   (leaf_valid[1]),
        .b_posting (leaf_posting[1]),
        .b_end     (leaf_end[1]),
        .b_doc     (leaf_doc[1]),
        .b_tf      (leaf_tf[1]),
        .b_pop     (leaf_pop[1]),
        .b_strip   (leaf_strip[1]),
        .out_valid   (root_valid),
        .out_posting (root_posting),
        .out_end     (),
        .out_doc   (root_doc),
        .out_tf    (root_tf),
        .out_pop   (1'b1),
        .out_strip (1'b0),
        .idle      (root_idle)
    );

    logic root_match;

    assign root_match = root_valid && root_posting;

    // ========================================================================
    // Feature store
    // ========================================================================

    logic        drained_front;
    logic        read_busy;
    logic        feature_valid;
    logic [31:0] feature_doc;
    logic [63:0] feature_tf;
    logic [15:0] feature_length;
    logic [15:0] feature_rank;
    logic        feature_exclude;

    iqe_feature_store feature_store (
        .clk             (clk),
        .rst_n           (reset_n),
        .match_valid     (root_match),
        .match_doc       (root_doc),
        .match_tf        (root_tf),
        .write_valid     (feature_write),
        .write_offset    (feature_offset),
        .write_data      (feature_word),
        .write_accept    (feature_accept),
        .write_pending   (feature_pending),
        .drained         (drained_front),
        .read_busy       (read_busy),
        .feature_valid   (feature_valid),
        .feature_doc     (feature_doc),
        .feature_tf      (feature_tf),
        .feature_length  (feature_length),
        .feature_rank    (feature_rank),
        .feature_exclude (feature_exclude)
    );

    // ========================================================================
    // Scoring
    // ========================================================================

    localparam int SCORE_LATENCY = 11;

    logic [17:0] norm_k;
    logic [63:0] scorer_tf;
    logic [15:0] term_score [4];

    iqe_length_norm length_norm (
        .clk    (clk),
        .length (feature_length),
        .norm_a (query_norm_a),
        .norm_b (query_norm_b),
        .norm_k (norm_k)
    );

    iqe_delay_line #(
        .WIDTH (64),
        .DEPTH (3)
    ) tf_delay (
        .clk      (clk),
        .in_data  (feature_tf),
        .out_data (scorer_tf)
    );

    for (genvar t = 0; t < 4; t++) begin : gen_scorer
        iqe_bm25_term scorer (
            .clk    (clk),
            .tf     (scorer_tf[16 * t +: 16]),
            .norm_k (norm_k),
            .weight (query_weights[16 * t +: 16]),
            .term   (term_score[t])
        );
    end

    logic [31:0]              sum_doc;
    logic [15:0]              sum_rank;
    logic                     sum_exclude;
    logic [SCORE_LATENCY-1:0] score_valid;

    iqe_delay_line #(
        .WIDTH (49),
        .DEPTH (SCORE_LATENCY)
    ) side_delay (
        .clk      (clk),
        .in_data  ({feature_exclude, feature_rank, feature_doc}),
        .out_data ({sum_exclude, sum_rank, sum_doc})
    );

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            score_valid <= '0;
        end else begin
            score_valid <= {score_valid[SCORE_LATENCY-2:0], feature_valid};
        end
    end

    logic        candidate_valid;
    logic [15:0] candidate_score;
    logic [31:0] candidate_doc;

    iqe_score_sum score_sum (
        .clk        (clk),
        .rst_n      (reset_n),
        .in_valid   (score_valid[SCORE_LATENCY-1]),
        .term_0     (term_score[0]),
        .term_1     (term_score[1]),
        .term_2     (term_score[2]),
        .term_3     (term_score[3]),
        .rank       (sum_rank),
        .rank_shift (query_shift),
        .exclude    (sum_exclude),
        .doc        (sum_doc),
        .out_valid  (candidate_valid),
        .out_score  (candidate_score),
        .out_doc    (candidate_doc)
    );

    // ========================================================================
    // Top-k list and result
    // ========================================================================

    logic [5:0]  list_count;
    logic [5:0]  read_index;
    logic [15:0] read_score;
    logic [31:0] read_doc;
    logic        drained_all;

    iqe_topk #(
        .TOPK_DEPTH (TOPK_DEPTH)
    ) topk (
        .clk             (clk),
        .rst_n           (reset_n),
        .clear           (query_load),
        .candidate_valid (candidate_valid),
        .candidate_score (candidate_score),
        .candidate_doc   (candidate_doc),
        .count           (list_count),
        .read_index      (read_index),
        .read_score      (read_score),
        .read_doc        (read_doc)
    );

    iqe_result_tx result_tx (
        .clk        (clk),
        .rst_n      (reset_n),
        .start      (query_closed && drained_all),
        .count      (list_count),
        .read_index (read_index),
        .read_score (read_score),
        .read_doc   (read_doc),
        .ready      (result_ready),
        .res_valid  (res_valid),
        .res_last   (res_last),
        .res_data   (res_data),
        .done       (result_done)
    );

    // ========================================================================
    // Drain and status
    // ========================================================================

    // A word written to a buffer in this cycle is not yet counted there, so
    // it blocks the registered drain flags for one cycle.
    logic front_idle;

    assign front_idle = (&buffer_empty) && (&decoder_idle) && (&leaf_idle) && root_idle && !read_busy && !(|term_write);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            drained_front <= 1'b0;
            drained_all   <= 1'b0;
            sts_error     <= 1'b0;
        end else begin
            drained_front <= front_idle;
            drained_all   <= front_idle && !feature_valid && !(|score_valid) && !candidate_valid;
            sts_error     <= link_error || (|decoder_error);
        end
    end

    // ========================================================================
    // Throughput status
    // ========================================================================

    // Payload words are counted apart from segment headers, which hold no
    // posting. A word counts from the second cycle after its write, the
    // earliest in which the decoder can take a posting that ends in it.
    logic [7:0] payload_words [4];
    logic [3:0] payload_aged;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            for (int i = 0; i < 4; i++) begin
                payload_words[i] <= 8'd0;
                payload_aged[i]  <= 1'b0;
            end
        end else begin
            for (int i = 0; i < 4; i++) begin
                payload_words[i] <= payload_words[i] + {7'd0, term_write[i] && !term_header} - {7'd0, payload_take[i]};
                payload_aged[i]  <= (payload_words[i] != {7'd0, payload_take[i]});
            end
        end
    end

    // A term that holds a posting now is fed once that posting has had time
    // to pass the decoder's three output registers, so the held state is
    // delayed by the same three cycles.
    logic [3:0] term_held;
    logic [2:0] held_history [4];
    logic [3:0] term_fed;
    logic [3:0] delivered;
    logic       lane_fed;

    assign term_held = decoder_holding | payload_aged;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            for (int i = 0; i < 4; i++) begin
                held_history[i] <= 3'd0;
            end
        end else begin
            for (int i = 0; i < 4; i++) begin
                held_history[i] <= {held_history[i][1:0], term_held[i]};
            end
        end
    end

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            term_fed[i] = held_history[i][2] || !term_active[i];
        end
    end

    assign lane_fed = sts_busy && (&term_fed);

    assign delivered = head_valid & head_posting & (head_pop | head_strip);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            sts_fed      <= 1'b0;
            sts_postings <= 3'd0;
        end else begin
            sts_fed      <= lane_fed;
            sts_postings <= 3'(delivered[0]) + 3'(delivered[1]) + 3'(delivered[2]) + 3'(delivered[3]);
        end
    end

    // ========================================================================
    // Assertions
    // ========================================================================

    // A match registered at the root output reaches the scorer input four
    // cycles later.
    logic [3:0]  match_history;
    logic [31:0] doc_history [4];

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            match_history <= 4'd0;
        end else begin
            match_history <= {match_history[2:0], root_match};
        end
        doc_history[0] <= root_doc;
        doc_history[1] <= doc_history[0];
        doc_history[2] <= doc_history[1];
        doc_history[3] <= doc_history[2];
    end

    // Checks start with the first reset, since every register holds a random
    // value before it
    bit checks_on = 1'b0;

    always @(posedge clk) begin
        if (!reset_n) begin
            checks_on <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (reset_n && checks_on) begin
            assert (feature_valid == match_history[3]) else $error("feature latency above 4 cycles");
            if (feature_valid) begin
                assert (feature_doc == doc_history[3]) else $error("feature read out of order");
            end
            for (int i = 0; i < 4; i++) begin
                assert (!(payload_take[i] && payload_words[i] == 8'd0)) else $error("payload word taken but not counted");
            end
        end
    end

endmodule
