// ============================================================================
// iqe_delay_line.sv
// Fixed delay of datapath bits
// ============================================================================

module iqe_delay_line #(
    parameter int WIDTH = 1,
    parameter int DEPTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] in_data,
    output logic [WIDTH-1:0] out_data
);

    logic [WIDTH-1:0] stage [DEPTH];

    always_ff @(posedge clk) begin
        stage[0] <= in_data;
        for (int k = 1; k < DEPTH; k++) begin
            stage[k] <= stage[k - 1];
        end
    end

    assign out_data = stage[DEPTH - 1];

endmodule
