// ============================================================================
// iqe_regs.sv
// Query, control, status, error and counter registers
// ============================================================================

module iqe_regs (
  input  logic            clk,
  input  logic            reset,

  // Access from the bridge
  input  logic            access_valid,
  input  logic            access_write,
  input  logic [9:0]      access_address,
  input  logic [31:0]     access_wdata,
  output logic            response_valid,
  output logic            response_error,
  output logic [31:0]     response_rdata,

  // Query
  output logic            start,
  output logic [7:0]      query_mask,
  output logic [15:0]     query_tag,
  output logic [2:0]      descriptor_terms,
  output logic [3:0]      descriptor_shift,
  output logic [63:0]     descriptor_weights,
  output logic [31:0]     descriptor_norm,
  output logic [7:0]      query_error_lanes,
  input  logic            packet_done,

  // Lane status and events
  input  logic [7:0]      lane_busy,
  input  logic [7:0]      lane_open,
  input  logic [7:0]      lane_error,
  input  logic [7:0]      closed_beat,
  input  logic            malformed_beat,
  input  logic [7:0]      postings_valid,
  input  logic [7:0][7:0] postings_count,
  input  logic [7:0]      fed
);

  // Word addresses
  localparam logic [9:0]  AddressId       = 10'h000;
  localparam logic [9:0]  AddressControl  = 10'h001;
  localparam logic [9:0]  AddressQuery    = 10'h002;
  localparam logic [9:0]  AddressStatus   = 10'h003;
  localparam logic [9:0]  AddressError    = 10'h004;
  localparam logic [9:0]  AddressTerms    = 10'h008;
  localparam logic [9:0]  AddressWeight01 = 10'h009;
  localparam logic [9:0]  AddressWeight23 = 10'h00A;
  localparam logic [9:0]  AddressNorm     = 10'h00B;
  localparam logic [6:0]  PostingsBlock   = 7'h08;
  localparam logic [6:0]  FedBlock        = 7'h0A;
  localparam logic [31:0] IdValue         = 32'h4951_4501;

  logic             reset_q;

  logic [7:0]       mask_register;
  logic [15:0]      tag_register;
  logic [2:0]       terms_register;
  logic [3:0]       shift_register;
  logic [31:0]      weight01_register;
  logic [31:0]      weight23_register;
  logic [31:0]      norm_register;
  logic [10:0]      error_register;
  logic             in_flight;
  logic [7:0][15:0] postings_low;
  logic [7:0][15:0] postings_high;
  logic [7:0]       postings_carry;
  logic [7:0][15:0] fed_low;
  logic [7:0][15:0] fed_high;
  logic [7:0]       fed_carry;
  logic [15:0]      counter_low;
  logic [15:0]      counter_high;
  logic             counter_carry;
  logic             counter_read;
  logic             postings_read;

  logic             write;
  logic             read;
  logic [2:0]       lane;
  logic             known;
  logic             read_only;
  logic             start_request;
  logic             start_accept;
  logic             start_refuse;
  logic [10:0]      error_events;
  logic [10:0]      error_clear;
  logic             error_write;
  logic [7:0]       postings_clear;
  logic [7:0]       fed_clear;
  logic [7:0][16:0] postings_sum;
  logic [7:0][16:0] fed_sum;
  logic [31:0]      read_data;
  logic             read_carry;
  logic             staged_valid;
  logic             staged_error;
  logic             staged_carry;
  logic [31:0]      staged_rdata;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  assign write          = access_valid & access_write;
  assign read           = access_valid & ~access_write;
  assign lane           = access_address[2:0];

  always_comb begin
    known     = 1'b1;
    read_only = 1'b0;
    read_data = 32'd0;
    case (access_address)
      AddressId: begin
        read_only = 1'b1;
        read_data = IdValue;
      end
      AddressControl: begin
        read_data = 32'd0;
      end
      AddressQuery: begin
        read_data = {tag_register, 8'd0, mask_register};
      end
      AddressStatus: begin
        read_only = 1'b1;
        read_data = {15'd0, in_flight, lane_open, lane_busy};
      end
      AddressError: begin
        read_data = {16'd0, error_register[10:3], 5'd0, error_register[2:0]};
      end
      AddressTerms: begin
        read_data = {20'd0, shift_register, 5'd0, terms_register};
      end
      AddressWeight01: begin
        read_data = weight01_register;
      end
      AddressWeight23: begin
        read_data = weight23_register;
      end
      AddressNorm: begin
        read_data = norm_register;
      end
      default: begin
        if (counter_read) begin
          read_data = {counter_high, counter_low};
        end else begin
          known = 1'b0;
        end
      end
    endcase
  end

  // Counter read, with a carry still on its way to the upper half
  assign postings_read = (access_address[9:3] == PostingsBlock);
  assign counter_read  = postings_read | (access_address[9:3] == FedBlock);
  assign counter_low   = postings_read ? postings_low[lane]   : fed_low[lane];
  assign counter_high  = postings_read ? postings_high[lane]  : fed_high[lane];
  assign counter_carry = postings_read ? postings_carry[lane] : fed_carry[lane];
  assign read_carry    = read & counter_read & counter_carry;

  // ==========================================================================
  // START
  // ==========================================================================

  assign start_request = write & (access_address == AddressControl) & access_wdata[0];
  // A term count outside 1 to 4 is refused as well. Every lane would drop
  // that descriptor and never answer, so the packet could not end.
  assign start_accept  = start_request & ~in_flight & (mask_register != 8'd0) &
                         (terms_register != 3'd0) & (terms_register <= 3'd4);
  assign start_refuse  = start_request & ~start_accept;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      start     <= 1'b0;
      in_flight <= 1'b0;
    end else begin
      start <= start_accept;
      if (start_accept) begin
        in_flight <= 1'b1;
      end else if (packet_done) begin
        in_flight <= 1'b0;
      end
    end
  end

  // Query latched at START
  always_ff @(posedge clk) begin
    if (reset_q) begin
      query_mask         <= 8'd0;
      query_tag          <= 16'd0;
      descriptor_terms   <= 3'd0;
      descriptor_shift   <= 4'd0;
      descriptor_weights <= 64'd0;
      descriptor_norm    <= 32'd0;
    end else if (start_accept) begin
      query_mask         <= mask_register;
      query_tag          <= tag_register;
      descriptor_terms   <= terms_register;
      descriptor_shift   <= shift_register;
      descriptor_weights <= {weight23_register, weight01_register};
      descriptor_norm    <= norm_register;
    end
  end

  // Lanes that reported an error during the query
  always_ff @(posedge clk) begin
    if (reset_q || start_accept) begin
      query_error_lanes <= 8'd0;
    end else begin
      query_error_lanes <= query_error_lanes | lane_error;
    end
  end

  // ==========================================================================
  // Read-write registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset_q) begin
      mask_register     <= 8'd0;
      tag_register      <= 16'd0;
      terms_register    <= 3'd0;
      shift_register    <= 4'd0;
      weight01_register <= 32'd0;
      weight23_register <= 32'd0;
      norm_register     <= 32'd0;
    end else if (write) begin
      case (access_address)
        AddressQuery: begin
          mask_register <= access_wdata[7:0];
          tag_register  <= access_wdata[31:16];
        end
        AddressTerms: begin
          terms_register <= access_wdata[2:0];
          shift_register <= access_wdata[11:8];
        end
        AddressWeight01: begin
          weight01_register <= access_wdata;
        end
        AddressWeight23: begin
          weight23_register <= access_wdata;
        end
        AddressNorm: begin
          norm_register <= access_wdata;
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // ERROR
  // ==========================================================================

  // A new event wins over a clear of the same bit.
  assign error_events = {lane_error, malformed_beat, (closed_beat != 8'd0), start_refuse};
  assign error_write  = write & (access_address == AddressError);
  assign error_clear  = error_write ? {access_wdata[15:8], access_wdata[2:0]} : 11'd0;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      error_register <= 11'd0;
    end else if (error_write || error_events != 11'd0) begin
      error_register <= (error_register & ~error_clear) | error_events;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // A write clears the counter and drops the count of that cycle. Each
  // counter adds into its lower half, and the carry reaches the upper half
  // one cycle later to keep the adder short. Each half loads only when it
  // changes, and the carry falls again in the cycle after it was set.
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      postings_clear[n] = reset_q | (write & postings_read & (lane == 3'(n)));
      fed_clear[n]      = reset_q | (write & counter_read & ~postings_read & (lane == 3'(n)));
      postings_sum[n]   = {1'b0, postings_low[n]} + 17'(postings_count[n]);
      fed_sum[n]        = {1'b0, fed_low[n]} + 17'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 8; n++) begin
      // Postings
      if (postings_clear[n]) begin
        postings_low[n] <= 16'd0;
      end else if (postings_valid[n]) begin
        postings_low[n] <= postings_sum[n][15:0];
      end
      if (postings_clear[n]) begin
        postings_high[n] <= 16'd0;
      end else if (postings_carry[n]) begin
        postings_high[n] <= postings_high[n] + 16'd1;
      end
      postings_carry[n] <= ~postings_clear[n] & postings_valid[n] & postings_sum[n][16];

      // Fed cycles
      if (fed_clear[n]) begin
        fed_low[n] <= 16'd0;
      end else if (fed[n]) begin
        fed_low[n] <= fed_sum[n][15:0];
      end
      if (fed_clear[n]) begin
        fed_high[n] <= 16'd0;
      end else if (fed_carry[n]) begin
        fed_high[n] <= fed_high[n] + 16'd1;
      end
      fed_carry[n] <= ~fed_clear[n] & fed[n] & fed_sum[n][16];
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  // The answer takes two cycles, so that the pending carry of a counter is
  // added after the read multiplexer. The answer fields load only with their
  // access, because the bridge reads them only while they are valid.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      staged_valid   <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      staged_valid   <= access_valid;
      response_valid <= staged_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      staged_error <= 1'b0;
      staged_carry <= 1'b0;
      staged_rdata <= 32'd0;
    end else if (access_valid) begin
      staged_error <= ~known | (write & read_only) | start_refuse;
      staged_carry <= read_carry;
      staged_rdata <= (read & known) ? read_data : 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      response_error <= 1'b0;
      response_rdata <= 32'd0;
    end else if (staged_valid) begin
      response_error <= staged_error;
      response_rdata <= staged_rdata + {15'd0, staged_carry, 16'd0};
    end
  end

endmodule
