// ============================================================================
// iqe_lane_adapter.sv
// Lane adapter: link words, credits, descriptor, clock enable
// ============================================================================

module iqe_lane_adapter (
  input  logic         clk,
  input  logic         reset,

  // Beats from the station
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [2:0]   beat_kind,
  input  logic [1:0]   beat_count,
  input  logic [255:0] beat_data,

  // Query start
  input  logic         start,
  input  logic         start_enable,
  input  logic [2:0]   descriptor_terms,
  input  logic [3:0]   descriptor_shift,
  input  logic [63:0]  descriptor_weights,
  input  logic [31:0]  descriptor_norm,

  // Link words to the station
  output logic         link_valid,
  output logic [2:0]   link_kind,
  output logic         link_last,
  output logic [63:0]  link_data,

  // Lane outputs as registered at the station
  input  logic         lane_ready,
  input  logic [3:0]   lane_credit,
  input  logic         lane_busy,
  input  logic         lane_error,

  // Lane throughput status, straight from the lane pins
  input  logic         sts_fed,
  input  logic [2:0]   sts_postings,

  // Lane control
  output logic         lane_rst_n,
  output logic         gate_enable,
  output logic         lane_fresh,

  // Status and counter events
  output logic         status_open,
  output logic         status_busy,
  output logic         error_event,
  output logic         closed_beat,
  output logic         postings_valid,
  output logic [7:0]   postings_count,
  output logic         fed
);

  localparam logic [2:0] KindFeature    = 3'd4;
  localparam logic [2:0] KindQueryEnd   = 3'd5;
  localparam logic [2:0] KindDescriptor = 3'd6;
  localparam logic [7:0] CreditsAtReset = 8'd128;
  localparam logic [3:0] LingerCycles   = 4'd15;

  logic                reset_q;
  logic                lane_in_reset;

  logic                open;
  logic                holding;
  logic [2:0]          hold_kind;
  logic [1:0]          hold_last_index;
  logic [1:0]          word_index;
  logic [3:0][63:0]    hold_words;
  logic                beat_take;
  logic                beat_keep;

  logic                descriptor_pending;
  logic [1:0]          descriptor_index;
  logic [63:0]         descriptor_word;
  logic [1:0]          link_index;

  logic [3:0][7:0]     credit;
  logic [3:0][7:0]     credit_next;
  logic [3:0]          credit_nonzero;
  logic [3:0]          credit_return;
  logic [3:0]          credit_spent;
  logic                credit_update;
  logic [3:0]          outstanding;
  logic                term_word;
  logic [1:0]          term;
  logic                credit_available;

  logic                permit;
  logic                send_beat_word;
  logic                send_descriptor;

  logic                lane_fed;
  logic [2:0]          lane_postings;

  logic                wake;
  logic [3:0]          linger;
  logic [1:0]          open_age;
  logic                gate_ready;
  logic                tick_first;

  // ==========================================================================
  // Reset pipeline
  // ==========================================================================

  // The lane reset is the second stage behind the core reset.
  always_ff @(posedge clk) begin
    reset_q    <= reset;
    lane_rst_n <= ~reset_q;
  end

  assign lane_in_reset = ~lane_rst_n;

  // ==========================================================================
  // Beat buffer
  // ==========================================================================

  // A lane that is not open takes every beat at once and drops it.
  assign beat_ready = ~open | (~holding & ~descriptor_pending);
  assign beat_take  = beat_valid & beat_ready;
  assign beat_keep  = beat_take & open;

  assign term_word = ~hold_kind[2];
  assign term      = hold_kind[1:0];

  always_ff @(posedge clk) begin
    if (reset_q) begin
      open            <= 1'b0;
      holding         <= 1'b0;
      hold_kind       <= KindFeature;
      hold_last_index <= 2'd0;
      word_index      <= 2'd0;
    end else begin
      if (start && start_enable) begin
        open <= 1'b1;
      end else if (beat_keep && beat_kind == KindQueryEnd) begin
        open <= 1'b0;
      end

      if (beat_keep) begin
        holding         <= 1'b1;
        hold_kind       <= beat_kind;
        hold_last_index <= (beat_kind == KindQueryEnd) ? 2'd0 : beat_count;
        word_index      <= 2'd0;
      end else if (send_beat_word) begin
        if (word_index == hold_last_index) begin
          holding <= 1'b0;
        end
        word_index <= word_index + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_keep) begin
      hold_words <= beat_data;
    end
  end

  // ==========================================================================
  // Descriptor
  // ==========================================================================

  always_comb begin
    case (link_index)
      2'd0:    descriptor_word = {52'd0, descriptor_shift, 5'd0, descriptor_terms};
      2'd1:    descriptor_word = descriptor_weights;
      default: descriptor_word = {32'd0, descriptor_norm};
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      descriptor_pending <= 1'b0;
      descriptor_index   <= 2'd0;
    end else if (start && start_enable) begin
      descriptor_pending <= 1'b1;
      descriptor_index   <= 2'd0;
    end else if (send_descriptor) begin
      if (descriptor_index == 2'd2) begin
        descriptor_pending <= 1'b0;
      end
      descriptor_index <= descriptor_index + 2'd1;
    end
  end

  // ==========================================================================
  // Link word
  // ==========================================================================

  assign credit_available = credit_nonzero[term];
  assign permit           = lane_ready & gate_ready & ~lane_in_reset;
  assign send_beat_word   = holding & permit & (~term_word | credit_available);

  // START may come while a lane still drains entries that the egress drops
  // after its last beat. The descriptor waits until the lane is idle, because
  // a busy lane would drop it.
  assign send_descriptor = ~holding & descriptor_pending & permit & ~lane_busy;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= send_beat_word | send_descriptor;
    end
  end

  always_ff @(posedge clk) begin
    link_kind  <= holding ? hold_kind : KindDescriptor;
    link_last  <= ~holding & (descriptor_index == 2'd2);
    link_index <= holding ? word_index : descriptor_index;
  end

  // The word is selected by registered controls and registered once more at
  // the station. The beat buffer reloads one cycle after its last word is
  // sent, so the selected word is still in place when the station takes it.
  assign link_data = (link_kind == KindDescriptor) ? descriptor_word : hold_words[link_index];

  // ==========================================================================
  // Credits
  // ==========================================================================

  assign credit_return = lane_credit & {4{lane_fresh}};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      credit_spent[i] = send_beat_word & term_word & (term == 2'(i));
      credit_next[i]  = credit[i] + 8'(credit_return[i]) - 8'(credit_spent[i]);
      outstanding[i]  = ~credit[i][7];
    end
  end

  assign credit_update = (credit_return != 4'd0) | (send_beat_word & term_word);

  // A flag per term keeps the credit test out of the send decision.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      credit         <= {4{CreditsAtReset}};
      credit_nonzero <= 4'b1111;
    end else if (credit_update) begin
      for (int i = 0; i < 4; i++) begin
        credit[i]         <= credit_next[i];
        credit_nonzero[i] <= (credit_next[i] != 8'd0);
      end
    end
  end

  // ==========================================================================
  // Performance counters
  // ==========================================================================

  // The lane status is registered here as the station registers the other
  // lane outputs, so that lane_fresh masks the values that a closed gate
  // held. The count is read only in a fed cycle.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      lane_fed <= 1'b0;
    end else begin
      lane_fed <= sts_fed;
    end
  end

  always_ff @(posedge clk) begin
    if (sts_fed) begin
      lane_postings <= sts_postings;
    end
  end

  // A posting counts only in a fed cycle, so both counters cover the same
  // cycles.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      postings_valid <= 1'b0;
      fed            <= 1'b0;
    end else begin
      postings_valid <= lane_fresh & lane_fed & (lane_postings != 3'd0);
      fed            <= lane_fresh & lane_fed;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_fresh && lane_fed) begin
      postings_count <= {5'd0, lane_postings};
    end
  end

  // ==========================================================================
  // Lane clock enable
  // ==========================================================================

  // The gate stays open for LingerCycles after the last reason, which covers
  // the link latency until the lane shows busy or returns its last credit.
  assign wake = reset_q | lane_in_reset | holding | descriptor_pending | link_valid |
                (outstanding != 4'd0) | lane_busy;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      linger      <= LingerCycles;
      gate_enable <= 1'b1;
      open_age    <= 2'd0;
      tick_first  <= 1'b1;
      lane_fresh  <= 1'b1;
    end else begin
      if (wake) begin
        linger <= LingerCycles;
      end else if (linger != 4'd0) begin
        linger <= linger - 4'd1;
      end
      gate_enable <= wake | (linger != 4'd0);
      if (!gate_enable) begin
        open_age <= 2'd0;
      end else if (open_age != 2'd2) begin
        open_age <= open_age + 2'd1;
      end
      tick_first <= gate_enable;
      lane_fresh <= tick_first;
    end
  end

  assign gate_ready = (open_age == 2'd2);

  // ==========================================================================
  // Status
  // ==========================================================================

  assign status_open = open;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      status_busy <= 1'b0;
      error_event <= 1'b0;
      closed_beat <= 1'b0;
    end else begin
      status_busy <= lane_busy;
      error_event <= lane_error & lane_fresh;
      closed_beat <= beat_take & ~open;
    end
  end

  // Checks, off until the reset is known
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      assert (reset_q !== 1'b0 || !(credit_return[i] && !credit_spent[i] && credit[i] == CreditsAtReset))
        else $error("lane adapter: credit returned beyond 128");
      assert (reset_q !== 1'b0 || !(credit_spent[i] && credit[i] == 8'd0))
        else $error("lane adapter: term word sent without credit");
    end
  end

endmodule
