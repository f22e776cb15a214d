// ============================================================================
// iqe_vbyte_decoder.sv
// Variable-byte posting decoder, one posting a cycle
// ============================================================================

module iqe_vbyte_decoder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,

    input  logic        word_valid,
    input  logic [63:0] word_data,
    output logic        word_take,
    output logic        payload_take,

    output logic        head_valid,
    output logic        head_posting,
    output logic        head_end,
    output logic [31:0] head_doc,
    output logic [15:0] head_tf,
    input  logic        head_pop,
    input  logic        head_strip,

    output logic        holding,
    output logic        idle,
    output logic        error
);

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    // fetch side
    logic [5:0]  fetch_left;
    logic        header_valid;
    logic [5:0]  header_words;
    logic [7:0]  header_postings;
    logic [9:0]  header_base;
    logic [21:0] header_block;
    logic        header_bad;

    // byte window, slot 0 oldest
    logic [63:0] window_word [3];
    logic [2:0]  window_valid;
    logic [2:0]  window_last;
    logic [2:0]  offset;

    // segment being decoded
    logic        segment_valid;
    logic [7:0]  segment_left;
    logic        segment_tail_gone;
    logic        segment_end_sent;
    logic        segment_first;
    logic        segment_error;
    logic [9:0]  segment_base;
    logic [21:0] segment_block;

    // decoded item, before the docID sum
    logic        item_valid;
    logic        item_posting;
    logic        item_end;
    logic        item_error;
    logic        item_first;
    logic        item_bad;
    logic [9:0]  item_delta;
    logic [15:0] item_tf;
    logic [9:0]  item_base;
    logic [21:0] item_block;

    // docID sum
    logic [9:0]  previous_offset;
    logic        suppress;

    // summed item, ahead of the queue
    logic        stage_valid;
    logic        stage_posting;
    logic        stage_end;
    logic [31:0] stage_doc;
    logic [15:0] stage_tf;

    // output queue: entry 0 is the head, entry 1 the predecoded next
    logic [1:0]  queue_count;
    logic        queue_posting [3];
    logic        queue_end [3];
    logic [31:0] queue_doc [3];
    logic [15:0] queue_tf  [3];

    // ------------------------------------------------------------------------
    // Word fetch
    // ------------------------------------------------------------------------

    logic       fetch_header;
    logic       take_header;
    logic       take_payload;
    logic [2:0] kept_valid;

    assign fetch_header = (fetch_left == 6'd0);

    // Room is judged after this cycle's shift, so that the window stays a
    // word ahead of postings that use a whole word each and the next header
    // costs no cycle.
    assign word_take = word_valid && (fetch_header ? !header_valid : !kept_valid[2]);

    assign take_header = word_take && fetch_header;

    assign take_payload = word_take && !fetch_header;

    assign payload_take = take_payload;

    // ------------------------------------------------------------------------
    // Shapes at every offset
    // ------------------------------------------------------------------------

    // Lengths are found for all eight offsets from the continuation bits
    // alone. Byte presence is applied after the offset select, so the offset
    // loop holds an 8:1 select and a few gates.
    logic [15:0] cont;
    logic [7:0]  found_at;
    logic [7:0]  long_at;
    logic [7:0]  fits_at;
    logic [3:0]  end_at   [8];
    logic [2:0]  delta_at [8];
    logic [1:0]  tf_at    [8];

    always_comb begin
        for (int p = 0; p < 8; p++) begin
            cont[p]     = window_word[0][8 * p + 7];
            cont[p + 8] = window_word[1][8 * p + 7];
        end
    end

    logic       delta_run;
    logic       tf_run;
    logic [3:0] reach;

    always_comb begin
        delta_run = 1'b0;
        tf_run    = 1'b0;
        reach     = 4'd0;
        for (int o = 0; o < 8; o++) begin
            found_at[o] = 1'b0;
            long_at[o]  = 1'b0;
            end_at[o]   = 4'd0;
            delta_at[o] = 3'd0;
            tf_at[o]    = 2'd0;
            reach       = 4'(o + 5);
            delta_run   = 1'b1;
            tf_run      = 1'b0;
            for (int l = 1; l <= 5; l++) begin
                if (delta_run && !cont[o + l - 1]) begin
                    delta_at[o] = 3'(l);
                    tf_run      = 1'b1;
                    reach       = 4'(o + l + 3);
                    for (int t = 1; t <= 3; t++) begin
                        if (tf_run && !cont[o + l + t - 1]) begin
                            found_at[o] = 1'b1;
                            tf_at[o]    = 2'(t);
                            end_at[o]   = 4'(o + l + t);
                            reach       = 4'(o + l + t);
                        end
                        tf_run = tf_run && cont[o + l + t - 1];
                    end
                    long_at[o] = tf_run;
                end
                delta_run = delta_run && cont[o + l - 1];
            end
            if (delta_run) begin
                long_at[o] = 1'b1;
            end
            fits_at[o] = (reach <= 4'd8);
        end
    end

    logic       shape_found;
    logic       shape_long;
    logic       shape_fits;
    logic       next_word_ok;
    logic       shape_complete;
    logic       shape_too_long;
    logic [3:0] offset_sum;
    logic [2:0] delta_bytes;
    logic [1:0] tf_bytes;

    assign shape_found = found_at[offset];

    assign shape_long = long_at[offset];

    assign shape_fits = fits_at[offset];

    assign offset_sum = end_at[offset];

    assign delta_bytes = delta_at[offset];

    assign tf_bytes = tf_at[offset];

    // word 1 belongs to the same segment
    assign next_word_ok = window_valid[1] && !window_last[0];

    assign shape_complete = shape_found && (shape_fits || next_word_ok);

    assign shape_too_long = shape_long && (shape_fits || next_word_ok);

    // ------------------------------------------------------------------------
    // Field values
    // ------------------------------------------------------------------------

    logic [127:0] window_pair;
    logic [63:0]  aligned;
    logic [34:0]  delta_value;
    logic [20:0]  tf_value;

    assign window_pair = {window_word[1], window_word[0]};

    assign aligned = window_pair[{1'b0, offset, 3'b000} +: 64];

    always_comb begin
        for (int k = 0; k < 5; k++) begin
            delta_value[7 * k +: 7] = (3'(k) < delta_bytes) ? aligned[8 * k +: 7] : 7'd0;
        end
    end

    logic [20:0] tf_groups;

    always_comb begin
        case (delta_bytes)
            3'd1:    tf_groups = {aligned[30:24], aligned[22:16], aligned[14:8]};
            3'd2:    tf_groups = {aligned[38:32], aligned[30:24], aligned[22:16]};
            3'd3:    tf_groups = {aligned[46:40], aligned[38:32], aligned[30:24]};
            3'd4:    tf_groups = {aligned[54:48], aligned[46:40], aligned[38:32]};
            3'd5:    tf_groups = {aligned[62:56], aligned[54:48], aligned[46:40]};
            default: tf_groups = 21'd0;
        endcase
    end

    assign tf_value[6:0] = tf_groups[6:0];

    assign tf_value[13:7] = (tf_bytes > 2'd1) ? tf_groups[13:7] : 7'd0;

    assign tf_value[20:14] = (tf_bytes > 2'd2) ? tf_groups[20:14] : 7'd0;

    // ------------------------------------------------------------------------
    // Segment control
    // ------------------------------------------------------------------------

    logic       out_free;
    logic       queue_room;
    logic       stage_free;
    logic       item_fire;
    logic       segment_running;
    logic       last_posting;
    logic       posting_go;
    logic       crosses;
    logic       posting_drops_tail;
    logic       malformed;
    logic       finishing;
    logic       drop_word;
    logic       tail_done;
    logic       end_go;
    logic       segment_done;
    logic       segment_free;
    logic       load_header;
    logic       load_direct;
    logic       load_segment;
    logic [1:0] shift;

    assign queue_room = (queue_count != 2'd3);

    assign stage_free = !stage_valid || queue_room;

    assign item_fire = item_valid && stage_free;

    assign out_free = !item_valid || stage_free;

    assign segment_running = segment_valid && (segment_left != 8'd0);

    assign last_posting = (segment_left == 8'd1);

    assign posting_go = segment_running && !segment_tail_gone && window_valid[0] && shape_complete && out_free;

    // complete posting in the window
    assign holding = segment_running && !segment_tail_gone && window_valid[0] && shape_complete;

    assign crosses = offset_sum[3] && (offset_sum[2:0] != 3'd0);

    // The last posting of a segment also discards the rest of its last word,
    // so the next segment starts in the following cycle.
    assign posting_drops_tail = last_posting && (crosses ? window_last[1] : window_last[0]);

    // payload ended early or a field is too long
    assign malformed = segment_running && (segment_tail_gone ||
                       (window_valid[0] && (shape_too_long || (!shape_fits && window_last[0]))));

    // discard the unread rest of the segment
    assign finishing = segment_valid && (segment_left == 8'd0);

    assign drop_word = finishing && !segment_tail_gone && window_valid[0];

    assign tail_done = segment_tail_gone || (drop_word && window_last[0]);

    assign end_go = finishing && !segment_end_sent && tail_done && out_free;

    assign segment_done = (finishing && tail_done && (segment_end_sent || end_go)) || (posting_go && posting_drops_tail);

    assign segment_free = !segment_valid || segment_done;

    assign load_header = header_valid && segment_free;

    // A header that meets free segment registers skips the header register,
    // so an empty or short segment does not delay the next one.
    assign load_direct = take_header && segment_free;

    assign load_segment = load_header || load_direct;

    // Segment fields, from the header register or the word being taken
    logic        next_bad;
    logic [5:0]  next_words;
    logic [7:0]  next_postings;
    logic [9:0]  next_base;
    logic [21:0] next_block;

    assign next_bad = header_valid ? header_bad : word_data[63];

    assign next_words = header_valid ? header_words : word_data[5:0];

    assign next_postings = header_valid ? header_postings : word_data[15:8];

    assign next_base = header_valid ? header_base : word_data[25:16];

    assign next_block = header_valid ? header_block : word_data[53:32];

    always_comb begin
        shift = 2'd0;
        if (posting_go) begin
            if (crosses) begin
                shift = posting_drops_tail ? 2'd2 : 2'd1;
            end else if (offset_sum[3] || posting_drops_tail) begin
                shift = 2'd1;
            end
        end else if (drop_word) begin
            shift = 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            segment_valid     <= 1'b0;
            segment_left      <= 8'd0;
            segment_tail_gone <= 1'b0;
            segment_end_sent  <= 1'b0;
            segment_first     <= 1'b0;
            segment_error     <= 1'b0;
            offset            <= 3'd0;
        end else begin
            if (posting_go) begin
                segment_left     <= segment_left - 8'd1;
                segment_end_sent <= last_posting;
                segment_first    <= 1'b0;
                offset           <= posting_drops_tail ? 3'd0 : offset_sum[2:0];
            end else if (drop_word) begin
                offset <= 3'd0;
            end

            if (malformed) begin
                segment_left  <= 8'd0;
                segment_error <= 1'b1;
            end

            if (end_go) begin
                segment_end_sent <= 1'b1;
            end

            if ((shift != 2'd0 && window_last[0]) || (shift == 2'd2 && window_last[1])) begin
                segment_tail_gone <= 1'b1;
            end

            if (load_segment) begin
                segment_valid     <= 1'b1;
                segment_left      <= next_bad ? 8'd0 : next_postings;
                segment_tail_gone <= (next_words == 6'd0);
                segment_end_sent  <= 1'b0;
                segment_first     <= 1'b1;
                segment_error     <= next_bad;
            end else if (segment_done) begin
                segment_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (load_segment) begin
            segment_base  <= next_base;
            segment_block <= next_block;
        end
    end

    // ------------------------------------------------------------------------
    // Header register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            fetch_left   <= 6'd0;
            header_valid <= 1'b0;
        end else begin
            if (take_header) begin
                fetch_left   <= word_data[5:0];
                header_valid <= !segment_free;
            end else begin
                if (take_payload) begin
                    fetch_left <= fetch_left - 6'd1;
                end
                if (load_header) begin
                    header_valid <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take_header) begin
            header_words    <= word_data[5:0];
            header_postings <= word_data[15:8];
            header_base     <= word_data[25:16];
            header_block    <= word_data[53:32];
            header_bad      <= word_data[63];
        end
    end

    // ------------------------------------------------------------------------
    // Window
    // ------------------------------------------------------------------------

    logic [2:0] fill_slot;

    assign kept_valid = window_valid >> shift;

    assign fill_slot[0] = take_payload && !kept_valid[0];

    assign fill_slot[1] = take_payload && !kept_valid[1] && kept_valid[0];

    assign fill_slot[2] = take_payload && !kept_valid[2] && kept_valid[1];

    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            window_valid <= 3'b000;
        end else begin
            window_valid <= kept_valid | fill_slot;
        end
    end

    logic [63:0] shifted_word [3];
    logic [2:0]  shifted_last;

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            shifted_word[k] = window_word[k];
            shifted_last[k] = window_last[k];
        end
        if (shift == 2'd1) begin
            shifted_word[0] = window_word[1];
            shifted_last[0] = window_last[1];
            shifted_word[1] = window_word[2];
            shifted_last[1] = window_last[2];
        end else if (shift == 2'd2) begin
            shifted_word[0] = window_word[2];
            shifted_last[0] = window_last[2];
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 3; k++) begin
            if (fill_slot[k]) begin
                window_word[k] <= word_data;
                window_last[k] <= (fetch_left == 6'd1);
            end else begin
                window_word[k] <= shifted_word[k];
                window_last[k] <= shifted_last[k];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Decoded item
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            item_valid <= 1'b0;
        end else if (posting_go || end_go) begin
            item_valid <= 1'b1;
        end else if (item_fire) begin
            item_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (posting_go || end_go) begin
            item_posting <= posting_go;
            item_end     <= end_go || last_posting;
            item_error   <= segment_error;
            item_first   <= segment_first;
            item_bad     <= (|delta_value[34:10]) || (|tf_value[20:16]);
            item_delta   <= delta_value[9:0];
            item_tf      <= tf_value[15:0];
            item_base    <= segment_base;
            item_block   <= segment_block;
        end
    end

    // ------------------------------------------------------------------------
    // DocID sum and block check
    // ------------------------------------------------------------------------

    logic [10:0] doc_sum;
    logic        doc_bad;
    logic        posting_kept;

    assign doc_sum = {1'b0, item_first ? item_base : previous_offset} + {1'b0, item_delta};

    assign doc_bad = item_bad || doc_sum[10];

    assign posting_kept = item_posting && !suppress && !doc_bad;

    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            suppress <= 1'b0;
            error    <= 1'b0;
        end else begin
            error <= item_fire && !suppress && (item_posting ? doc_bad : item_error);
            if (item_fire) begin
                if (item_end) begin
                    suppress <= 1'b0;
                end else if (item_posting && doc_bad) begin
                    suppress <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (item_fire && posting_kept) begin
            previous_offset <= doc_sum[9:0];
        end
    end

    // A dropped last posting still passes its end flag on.
    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            stage_valid <= 1'b0;
        end else if (item_fire) begin
            stage_valid <= item_end || posting_kept;
        end else if (queue_room) begin
            stage_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (item_fire) begin
            stage_posting <= posting_kept;
            stage_end     <= item_end;
            stage_doc     <= {item_block, doc_sum[9:0]};
            stage_tf      <= item_tf;
        end
    end

    // ------------------------------------------------------------------------
    // Output queue
    // ------------------------------------------------------------------------

    // A strip takes the posting of an ending head and leaves its end flag.
    logic       push;
    logic       pop;
    logic       strip;
    logic [1:0] write_slot;

    assign push = stage_valid && queue_room;

    assign pop = head_pop && (queue_count != 2'd0);

    assign strip = head_strip && (queue_count != 2'd0);

    assign write_slot = queue_count - {1'b0, pop};

    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            queue_count <= 2'd0;
        end else begin
            queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
        end
    end

    always_ff @(posedge clk) begin
        if (push && write_slot == 2'd0) begin
            queue_posting[0] <= stage_posting;
            queue_end[0]     <= stage_end;
            queue_doc[0]     <= stage_doc;
            queue_tf[0]      <= stage_tf;
        end else if (pop) begin
            queue_posting[0] <= queue_posting[1];
            queue_end[0]     <= queue_end[1];
            queue_doc[0]     <= queue_doc[1];
            queue_tf[0]      <= queue_tf[1];
        end else if (strip) begin
            queue_posting[0] <= 1'b0;
        end

        if (push && write_slot == 2'd1) begin
            queue_posting[1] <= stage_posting;
            queue_end[1]     <= stage_end;
            queue_doc[1]     <= stage_doc;
            queue_tf[1]      <= stage_tf;
        end else if (pop) begin
            queue_posting[1] <= queue_posting[2];
            queue_end[1]     <= queue_end[2];
            queue_doc[1]     <= queue_doc[2];
            queue_tf[1]      <= queue_tf[2];
        end

        if (push && write_slot == 2'd2) begin
            queue_posting[2] <= stage_posting;
            queue_end[2]     <= stage_end;
            queue_doc[2]     <= stage_doc;
            queue_tf[2]      <= stage_tf;
        end
    end

    assign head_valid = (queue_count != 2'd0);

    assign head_posting = queue_posting[0];

    assign head_end = queue_end[0];

    assign head_doc = queue_doc[0];

    assign head_tf = queue_tf[0];

    assign idle = !segment_valid && !header_valid && fetch_header && !window_valid[0] && !item_valid && !stage_valid && (queue_count == 2'd0);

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
        if (rst_n && checks_on && !clear) begin
            if (segment_running && !segment_tail_gone && window_valid[0] && shape_complete && out_free) begin
                assert (posting_go) else $error("decoder held a complete posting with its consumer ready");
            end
            assert (!(take_payload && fill_slot == 3'b000)) else $error("decoder window overrun");
        end
    end

endmodule
