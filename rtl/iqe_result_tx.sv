// ============================================================================
// iqe_result_tx.sv
// Sends the top-k list on the result link
// ============================================================================

module iqe_result_tx (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        start,
    input  logic [5:0]  count,

    output logic [5:0]  read_index,
    input  logic [15:0] read_score,
    input  logic [31:0] read_doc,

    input  logic        ready,
    output logic        res_valid,
    output logic        res_last,
    output logic [47:0] res_data,

    output logic        done
);

    typedef enum logic [1:0] {
        IDLE,
        COUNT,
        ENTRIES
    } state_t;

    state_t     state;
    logic [5:0] index;

    assign read_index = index;

    // The pin register makes ready two cycles old at the output flop.
    always_comb begin
        done = 1'b0;
        if (ready) begin
            if (state == COUNT) begin
                done = (count == 6'd0);
            end else if (state == ENTRIES) begin
                done = (index == count - 6'd1);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state     <= IDLE;
            index     <= 6'd0;
            res_valid <= 1'b0;
            res_last  <= 1'b0;
        end else begin
            res_valid <= 1'b0;
            res_last  <= (state == COUNT) ? (count == 6'd0) : (index == count - 6'd1);
            case (state)
                IDLE: begin
                    index <= 6'd0;
                    if (start) begin
                        state <= COUNT;
                    end
                end
                COUNT: begin
                    if (ready) begin
                        res_valid <= 1'b1;
                        state     <= (count == 6'd0) ? IDLE : ENTRIES;
                    end
                end
                ENTRIES: begin
                    if (ready) begin
                        res_valid <= 1'b1;
                        index     <= index + 6'd1;
                        if (done) begin
                            state <= IDLE;
                        end
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (state == COUNT) begin
            res_data <= {42'd0, count};
        end else begin
            res_data <= {read_score, read_doc};
        end
    end

endmodule
