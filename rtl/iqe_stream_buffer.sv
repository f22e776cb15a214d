// ============================================================================
// iqe_stream_buffer.sv
// Posting word FIFO on a two-port register file
// ============================================================================

module iqe_stream_buffer (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        write_valid,
    input  logic [63:0] write_data,

    output logic        out_valid,
    output logic [63:0] out_data,
    input  logic        out_take,

    output logic        empty
);

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------

    logic [6:0]  write_pointer;
    logic [6:0]  read_pointer;
    logic [7:0]  stored;
    logic        read_pending;
    logic [1:0]  prefetch_count;
    logic [63:0] prefetch [2];
    logic [63:0] read_data;
    logic        take;
    logic        issue;
    logic        bypass;
    logic        store;
    logic [1:0]  fill_slot;

    assign take = out_take && (prefetch_count != 2'd0);

    assign fill_slot = prefetch_count - {1'b0, take};

    // A word that finds the buffer drained goes straight to the prefetch
    // registers, which saves the macro's write and read cycles. Words behind
    // a stored or pending word always take the macro, so order is kept.
    assign bypass = write_valid && (stored == 8'd0) && !read_pending && (fill_slot != 2'd2);

    assign store = write_valid && !bypass;

    // The decision reads only registers and the decoder's take, which the
    // decoder forms from its own registers.
    assign issue = (stored != 8'd0) && ({1'b0, prefetch_count} + {2'b00, read_pending} < 3'd2 + {2'b00, take});

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer  <= 7'd0;
            read_pointer   <= 7'd0;
            stored         <= 8'd0;
            read_pending   <= 1'b0;
            prefetch_count <= 2'd0;
        end else begin
            if (store) begin
                write_pointer <= write_pointer + 7'd1;
            end
            if (issue) begin
                read_pointer <= read_pointer + 7'd1;
            end
            stored         <= stored + {7'd0, store} - {7'd0, issue};
            read_pending   <= issue;
            prefetch_count <= prefetch_count + {1'b0, read_pending || bypass} - {1'b0, take};
        end
    end

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------

    iqe_sram_2p_128x64 memory (
        .clk           (clk),
        .read_enable   (issue),
        .read_address  (read_pointer),
        .read_data     (read_data),
        .write_enable  (store),
        .write_address (write_pointer),
        .write_data    (write_data)
    );

    // ------------------------------------------------------------------------
    // Prefetch registers
    // ------------------------------------------------------------------------

    logic        fill;
    logic [63:0] fill_data;

    assign fill = read_pending || bypass;

    assign fill_data = read_pending ? read_data : write_data;

    always_ff @(posedge clk) begin
        if (fill && fill_slot == 2'd0) begin
            prefetch[0] <= fill_data;
        end else if (take) begin
            prefetch[0] <= prefetch[1];
        end

        if (fill && fill_slot == 2'd1) begin
            prefetch[1] <= fill_data;
        end
    end

    assign out_valid = (prefetch_count != 2'd0);

    assign out_data = prefetch[0];

    assign empty = (stored == 8'd0) && !read_pending && (prefetch_count == 2'd0);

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
        if (rst_n && checks_on) begin
            assert (!(store && stored == 8'd128)) else $error("stream buffer overflow");
            assert (!(read_pending && fill_slot == 2'd2)) else $error("stream buffer prefetch overrun");
        end
    end

endmodule
