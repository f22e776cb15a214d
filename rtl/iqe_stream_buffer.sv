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

    assign take = out_take && (prefetch_count != 2'd0);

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
            if (write_valid) begin
                write_pointer <= write_pointer + 7'd1;
            end
            if (issue) begin
                read_pointer <= read_pointer + 7'd1;
            end
            stored         <= stored + {7'd0, write_valid} - {7'd0, issue};
            read_pending   <= issue;
            prefetch_count <= prefetch_count + {1'b0, read_pending} - {1'b0, take};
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
        .write_enable  (write_valid),
        .write_address (write_pointer),
        .write_data    (write_data)
    );

    // ------------------------------------------------------------------------
    // Prefetch registers
    // ------------------------------------------------------------------------

    logic [1:0] fill_slot;

    assign fill_slot = prefetch_count - {1'b0, take};

    always_ff @(posedge clk) begin
        if (read_pending && fill_slot == 2'd0) begin
            prefetch[0] <= read_data;
        end else if (take) begin
            prefetch[0] <= prefetch[1];
        end

        if (read_pending && fill_slot == 2'd1) begin
            prefetch[1] <= read_data;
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
            assert (!(write_valid && stored == 8'd128)) else $error("stream buffer overflow");
        end
    end

endmodule
