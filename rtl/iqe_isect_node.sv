// ============================================================================
// iqe_isect_node.sv
// Merge-tree node, intersects two docID streams
// ============================================================================

module iqe_isect_node #(
    parameter int TF_WIDTH = 16
) (
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic                  a_active,
    input  logic                  a_valid,
    input  logic                  a_posting,
    input  logic                  a_end,
    input  logic [31:0]           a_doc,
    input  logic [TF_WIDTH-1:0]   a_tf,
    output logic                  a_pop,
    output logic                  a_strip,

    input  logic                  b_active,
    input  logic                  b_valid,
    input  logic                  b_posting,
    input  logic                  b_end,
    input  logic [31:0]           b_doc,
    input  logic [TF_WIDTH-1:0]   b_tf,
    output logic                  b_pop,
    output logic                  b_strip,

    output logic                  out_valid,
    output logic                  out_posting,
    output logic                  out_end,
    output logic [31:0]           out_doc,
    output logic [2*TF_WIDTH-1:0] out_tf,
    input  logic                  out_pop,
    input  logic                  out_strip,

    output logic                  idle
);

    // ------------------------------------------------------------------------
    // Compare and advance
    // ------------------------------------------------------------------------

    // An item is a posting, a posting that ends its segment, or an end flag
    // alone. Advancing past an ending posting strips it and keeps the flag,
    // so both segments of a range end together.
    logic [1:0] skid_count;
    logic       room;
    logic       a_less;
    logic       same;
    logic       push;
    logic       push_posting;
    logic       push_end;

    assign room = (skid_count != 2'd2);

    assign a_less = (a_doc < b_doc);

    assign same = (a_doc == b_doc);

    always_comb begin
        a_pop        = 1'b0;
        a_strip      = 1'b0;
        b_pop        = 1'b0;
        b_strip      = 1'b0;
        push         = 1'b0;
        push_posting = 1'b0;
        push_end     = 1'b0;

        if (a_active && b_active) begin
            if (a_valid && b_valid) begin
                if (!a_posting && !b_posting) begin
                    a_pop    = room;
                    b_pop    = room;
                    push     = room;
                    push_end = 1'b1;
                end else if (!a_posting) begin
                    a_pop    = b_end && room;
                    b_pop    = !b_end || room;
                    push     = b_end && room;
                    push_end = 1'b1;
                end else if (!b_posting) begin
                    a_pop    = !a_end || room;
                    b_pop    = a_end && room;
                    push     = a_end && room;
                    push_end = 1'b1;
                end else if (same) begin
                    a_pop        = room && (!a_end || b_end);
                    a_strip      = room && a_end && !b_end;
                    b_pop        = room && (!b_end || a_end);
                    b_strip      = room && b_end && !a_end;
                    push         = room;
                    push_posting = 1'b1;
                    push_end     = a_end && b_end;
                end else if (a_less) begin
                    a_pop   = !a_end;
                    a_strip = a_end;
                end else begin
                    b_pop   = !b_end;
                    b_strip = b_end;
                end
            end
        end else if (a_active) begin
            a_pop        = a_valid && room;
            push         = a_valid && room;
            push_posting = a_posting;
            push_end     = a_end;
        end else if (b_active) begin
            b_pop        = b_valid && room;
            push         = b_valid && room;
            push_posting = b_posting;
            push_end     = b_end;
        end
    end

    logic [31:0]           push_doc;
    logic [2*TF_WIDTH-1:0] push_tf;

    assign push_doc = a_active ? a_doc : b_doc;

    assign push_tf = {b_active ? b_tf : {TF_WIDTH{1'b0}}, a_active ? a_tf : {TF_WIDTH{1'b0}}};

    // ------------------------------------------------------------------------
    // Output skid buffer
    // ------------------------------------------------------------------------

    logic                  skid_posting [2];
    logic                  skid_end     [2];
    logic [31:0]           skid_doc     [2];
    logic [2*TF_WIDTH-1:0] skid_tf      [2];
    logic                  pop;
    logic                  strip;
    logic [1:0]            write_slot;

    assign pop = out_pop && (skid_count != 2'd0);

    assign strip = out_strip && (skid_count != 2'd0);

    assign write_slot = skid_count - {1'b0, pop};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            skid_count <= 2'd0;
        end else begin
            skid_count <= skid_count + {1'b0, push} - {1'b0, pop};
        end
    end

    always_ff @(posedge clk) begin
        if (push && write_slot == 2'd0) begin
            skid_posting[0] <= push_posting;
            skid_end[0]     <= push_end;
            skid_doc[0]     <= push_doc;
            skid_tf[0]      <= push_tf;
        end else if (pop) begin
            skid_posting[0] <= skid_posting[1];
            skid_end[0]     <= skid_end[1];
            skid_doc[0]     <= skid_doc[1];
            skid_tf[0]      <= skid_tf[1];
        end else if (strip) begin
            skid_posting[0] <= 1'b0;
        end

        if (push && write_slot == 2'd1) begin
            skid_posting[1] <= push_posting;
            skid_end[1]     <= push_end;
            skid_doc[1]     <= push_doc;
            skid_tf[1]      <= push_tf;
        end
    end

    assign out_valid = (skid_count != 2'd0);

    assign out_posting = skid_posting[0];

    assign out_end = skid_end[0];

    assign out_doc = skid_doc[0];

    assign out_tf = skid_tf[0];

    assign idle = (skid_count == 2'd0);

endmodule
