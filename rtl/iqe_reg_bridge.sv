// ============================================================================
// iqe_reg_bridge.sv
// Register port bridge and reset sequencing
// ============================================================================

module iqe_reg_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // Register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,

  // Core reset
  output logic        core_reset,

  // Register access in the core domain
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  localparam logic [4:0] CoreHoldCycles = 5'd16;

  typedef enum logic [1:0] {
    RegClear,
    RegAnnounce,
    RegRun
  } reg_reset_state_t;

  typedef enum logic [1:0] {
    PortIdle,
    PortAlign,
    PortForward,
    PortAnswer
  } port_state_t;

  typedef enum logic [1:0] {
    CoreClear,
    CoreAnnounce,
    CoreHold,
    CoreRun
  } core_reset_state_t;

  typedef enum logic [1:0] {
    AccessDrain,
    AccessIdle,
    AccessWait,
    AccessAcked
  } access_state_t;

  // Register domain
  logic              reg_pin_released_r;
  logic              core_pin_released_r;
  logic              ack_r;
  logic              core_reset_level_r;
  logic              core_saw_reg_reset_r;
  reg_reset_state_t  reg_reset_state;
  reg_reset_state_t  reg_reset_next;
  logic              reg_reset_level;
  logic              reg_half_reset;
  logic              reg_pin_seen_r;
  logic [1:0]        request_seen;
  logic              request_held;
  port_state_t       port_state;
  logic              align_done;
  logic              request;
  logic              request_write;
  logic [9:0]        request_address;
  logic [31:0]       request_wdata;

  // Core domain
  logic              core_pin_released_c;
  logic              reg_pin_released_c;
  logic              request_c;
  logic              reg_reset_level_c;
  logic              reg_saw_core_reset_c;
  core_reset_state_t core_reset_state;
  core_reset_state_t core_reset_next;
  logic [4:0]        hold_count;
  logic              core_reset_level;
  logic              core_saw_reg_reset;
  access_state_t     access_state;
  logic              access_clear;
  logic              access_take;
  logic              ack;
  logic              answer_error;
  logic [31:0]       answer_rdata;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  // Reset pins into both domains
  iqe_sync u_sync_core_pin_core (.clk (clk),     .d (rst_n),     .q (core_pin_released_c));
  iqe_sync u_sync_reg_pin_core  (.clk (clk),     .d (reg_rst_n), .q (reg_pin_released_c));
  iqe_sync u_sync_reg_pin_reg   (.clk (reg_clk), .d (reg_rst_n), .q (reg_pin_released_r));
  iqe_sync u_sync_core_pin_reg  (.clk (reg_clk), .d (rst_n),     .q (core_pin_released_r));

  // Handshake levels into the core domain
  iqe_sync u_sync_request       (.clk (clk),     .d (request),            .q (request_c));
  iqe_sync u_sync_reg_reset     (.clk (clk),     .d (reg_reset_level),    .q (reg_reset_level_c));
  iqe_sync u_sync_reg_saw_core  (.clk (clk),     .d (core_reset_level_r), .q (reg_saw_core_reset_c));

  // Handshake levels into the register domain
  iqe_sync u_sync_ack           (.clk (reg_clk), .d (ack),                .q (ack_r));
  iqe_sync u_sync_core_reset    (.clk (reg_clk), .d (core_reset_level),   .q (core_reset_level_r));
  iqe_sync u_sync_core_saw_reg  (.clk (reg_clk), .d (core_saw_reg_reset), .q (core_saw_reg_reset_r));

  // ==========================================================================
  // Register domain reset
  // ==========================================================================

  // The register half announces its reset once the core half has let go of
  // the previous one, and runs again after the core half has seen it.
  always_comb begin
    reg_reset_next = reg_reset_state;
    if (!reg_pin_released_r) begin
      reg_reset_next = RegClear;
    end else begin
      case (reg_reset_state)
        RegClear:    if (!core_saw_reg_reset_r) reg_reset_next = RegAnnounce;
        RegAnnounce: if (core_saw_reg_reset_r)  reg_reset_next = RegRun;
        RegRun:      reg_reset_next = RegRun;
        default:     reg_reset_next = RegClear;
      endcase
    end
  end

  always_ff @(posedge reg_clk) begin
    reg_reset_state <= reg_reset_next;
    reg_reset_level <= (reg_reset_next == RegAnnounce);
  end

  // The synchronized pin clears the port directly, so that no answer rises
  // after the edge at which the synchronizer shows the reset.
  assign reg_half_reset = (reg_reset_state != RegRun) | ~reg_pin_released_r;

  // A request that was up when the pin fell, and stays up, is held off until
  // the host lowers it, so that a request cut off by the reset is never taken
  // afterwards. The request level is delayed as the pin is, so that it is
  // judged at the edge at which the synchronizer first sampled the fall.
  always_ff @(posedge reg_clk) begin
    reg_pin_seen_r <= reg_pin_released_r;
    request_seen   <= {request_seen[0], reg_req};
    if (!reg_pin_released_r && reg_pin_seen_r) begin
      request_held <= reg_req & (&request_seen);
    end else begin
      request_held <= request_held & reg_req;
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  // A request waits two cycles before it is judged, so that the synchronized
  // core reset pin shows its level at the time the request came. A request
  // made while the pin is low is answered with an error at once. One made
  // after the pin rose waits until the core has left reset.
  always_ff @(posedge reg_clk) begin
    if (reg_half_reset) begin
      port_state <= PortIdle;
      align_done <= 1'b0;
      request    <= 1'b0;
      reg_ack    <= 1'b0;
      reg_err    <= 1'b0;
      reg_rdata  <= 32'd0;
    end else begin
      case (port_state)
        PortIdle: begin
          reg_ack    <= 1'b0;
          align_done <= 1'b0;
          if (reg_req && !request_held) begin
            port_state <= PortAlign;
          end
        end
        PortAlign: begin
          align_done <= 1'b1;
          if (!reg_req) begin
            port_state <= PortIdle;
          end else if (align_done) begin
            if (!core_pin_released_r) begin
              port_state <= PortAnswer;
              reg_ack    <= 1'b1;
              reg_err    <= 1'b1;
              reg_rdata  <= 32'd0;
            end else if (!core_reset_level_r && !core_saw_reg_reset_r && !ack_r) begin
              port_state <= PortForward;
              request    <= 1'b1;
            end
          end
        end
        PortForward: begin
          if (ack_r) begin
            port_state <= PortAnswer;
            request    <= 1'b0;
            reg_ack    <= 1'b1;
            reg_err    <= answer_error;
            reg_rdata  <= answer_rdata;
          end else if (core_reset_level_r) begin
            port_state <= PortAnswer;
            request    <= 1'b0;
            reg_ack    <= 1'b1;
            reg_err    <= 1'b1;
            reg_rdata  <= 32'd0;
          end
        end
        default: begin
          if (!reg_req) begin
            port_state <= PortIdle;
            reg_ack    <= 1'b0;
          end
        end
      endcase
    end
  end

  // Request fields, stable while the request level is high
  always_ff @(posedge reg_clk) begin
    if (port_state == PortAlign) begin
      request_write   <= reg_we;
      request_address <= reg_addr[11:2];
      request_wdata   <= reg_wdata;
    end
  end

  // ==========================================================================
  // Core domain reset
  // ==========================================================================

  // The core is held in reset until the register half has seen the reset,
  // for CoreHoldCycles after that, and until the request level is low.
  always_comb begin
    core_reset_next = core_reset_state;
    if (!core_pin_released_c) begin
      core_reset_next = CoreClear;
    end else begin
      case (core_reset_state)
        CoreClear:    if (!reg_saw_core_reset_c) core_reset_next = CoreAnnounce;
        CoreAnnounce: if (reg_saw_core_reset_c)  core_reset_next = CoreHold;
        CoreHold:     if (hold_count == CoreHoldCycles && !request_c) core_reset_next = CoreRun;
        CoreRun:      core_reset_next = CoreRun;
        default:      core_reset_next = CoreClear;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    core_reset_state <= core_reset_next;
    core_reset_level <= (core_reset_next == CoreAnnounce) | (core_reset_next == CoreHold);
    core_reset       <= (core_reset_next != CoreRun);
    if (core_reset_state != CoreHold) begin
      hold_count <= 5'd0;
    end else if (hold_count != CoreHoldCycles) begin
      hold_count <= hold_count + 5'd1;
    end
  end

  // The core half acknowledges a register reset by this level.
  always_ff @(posedge clk) begin
    core_saw_reg_reset <= reg_reset_level_c | ~reg_pin_released_c;
  end

  // ==========================================================================
  // Core half of the handshake
  // ==========================================================================

  // After any clear the core half waits for the request level to fall, so a
  // request from before is never executed twice.
  assign access_clear = core_reset | reg_reset_level_c;
  assign access_take  = ~access_clear & (access_state == AccessIdle) & request_c;

  always_ff @(posedge clk) begin
    if (access_clear) begin
      access_state <= AccessDrain;
      access_valid <= 1'b0;
      ack          <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      case (access_state)
        AccessDrain: begin
          if (!request_c) begin
            access_state <= AccessIdle;
          end
        end
        AccessIdle: begin
          if (request_c) begin
            access_state <= AccessWait;
            access_valid <= 1'b1;
          end
        end
        AccessWait: begin
          if (response_valid) begin
            access_state <= AccessAcked;
            ack          <= 1'b1;
          end
        end
        default: begin
          if (!request_c) begin
            access_state <= AccessIdle;
            ack          <= 1'b0;
          end
        end
      endcase
    end
  end

  // The request fields are taken into the core domain with the request, so
  // that the register decode and its load enables start from core registers.
  // The fields settled a register clock before the request level rose.
  always_ff @(posedge clk) begin
    if (access_take) begin
      access_write   <= request_write;
      access_address <= request_address;
      access_wdata   <= request_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (access_state == AccessWait && response_valid) begin
      answer_error <= response_error;
      answer_rdata <= response_rdata;
    end
  end

endmodule
