// ============================================================================
// iqe_top_result_fifo.sv
// Result word FIFO with permission accounting
// ============================================================================

module iqe_top_result_fifo #(
  parameter int DEPTH      = 4,
  parameter int ROUND_TRIP = 4
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        write_valid,
  input  logic        write_last,
  input  logic [47:0] write_data,
  output logic        ready,

  output logic        head_valid,
  output logic        head_last,
  output logic [47:0] head_data,
  input  logic        pop
);

  localparam int CountBits = $clog2(DEPTH + ROUND_TRIP + 1);

  logic [DEPTH-1:0][48:0] entry;
  logic [CountBits-1:0]   count;
  logic [CountBits-1:0]   write_index;
  logic [ROUND_TRIP-1:0]  permits;
  logic [CountBits-1:0]   promised;

  // Permission accounting
  // A permission given now lets a word arrive ROUND_TRIP cycles later, so
  // every permission still in flight holds a slot until it retires.
  always_comb begin
    promised = '0;
    for (int i = 0; i < ROUND_TRIP; i++) begin
      promised = promised + CountBits'(permits[i]);
    end
  end

  assign ready = ~reset & ((count + promised) < CountBits'(DEPTH));

  always_ff @(posedge clk) begin
    if (reset) begin
      permits <= '0;
    end else begin
      permits <= {permits[ROUND_TRIP-2:0], ready};
    end
  end

  // Count
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count + CountBits'(write_valid) - CountBits'(pop);
    end
  end

  // Entries
  // Entry 0 is the head, so the merge compares register outputs. A pop
  // shifts every entry down by one.
  assign write_index = count - CountBits'(pop);

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_valid && write_index == CountBits'(i)) begin
        entry[i] <= {write_last, write_data};
      end else if (pop && i < DEPTH - 1) begin
        entry[i] <= entry[(i < DEPTH - 1) ? i + 1 : i];
      end
    end
  end

  assign head_valid = (count != '0);
  assign head_last  = entry[0][48];
  assign head_data  = entry[0][47:0];

  // Checks, off until the reset is known
  always_ff @(posedge clk) begin
    assert (reset !== 1'b0 || !(write_valid && !pop && count == CountBits'(DEPTH)))
      else $error("result FIFO overflow");
    assert (reset !== 1'b0 || !(pop && count == '0))
      else $error("result FIFO underflow");
  end

endmodule
