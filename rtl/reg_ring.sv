// ----------------------------------------------------------------------------
// reg_ring.sv      Register ring and apply handshake
// ----------------------------------------------------------------------------

module reg_ring
  import sched_pkg::*;
(
  // Ring domain
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_ready_n,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_out,
  output logic        ring_ready,

  // Core domain
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  output params_t     params_ring,
  output logic [2:0]  control,
  output logic        apply,
  input  logic        log_valid,
  input  logic [5:0]  log_cause,
  input  logic [31:0] log_cycle
);

  localparam int LOG_BITS = RING_BITS - RING_LOG_LSB;

  logic [RING_LOG_LSB-1:0]     field_stage;
  logic [LOG_BITS-1:0]         log_stage;
  logic [PARAM_BITS-1:0]       parameter_stage;
  logic [2:0]                  control_stage;

  logic                        accept_shift;
  logic                        accept_update;
  logic                        field_enable;
  logic                        field_clk;
  logic                        log_enable;
  logic                        log_clk;
  logic                        update_enable;
  logic                        update_clk;
  logic [LOG_BITS-1:0]         log_capture;
  logic [LOG_BITS-1:0]         log_snapshot;
  logic                        log_request_ring;
  logic                        log_acknowledge;
  logic                        log_take;

  logic                        request;
  logic                        pending;
  logic                        acknowledge_ring;
  logic                        reload_ring;
  logic                        reload_seen;
  logic                        trigger;
  logic                        handshake_idle;

  logic                        request_core;
  logic                        acknowledge;
  logic                        reload;

  logic [LOG_BITS-1:0]         log_held;
  logic                        log_request;
  logic                        log_acknowledge_core;
  logic                        ring_ready_core;
  logic                        log_load;

  // Ready register
  always_ff @(posedge ring_clk) begin
    ring_ready <= ~ring_ready_n;
  end

  assign accept_shift  = ring_ready & ring_shift;
  assign accept_update = ring_ready & ~ring_shift & ring_update;

  // Shift stages of read-write and reserved fields
  // These hold their value at an update, so they are clocked on shifts only.
  assign field_enable = accept_shift | ring_rst;

  clock_gate u_field_gate (
    .clk         (ring_clk),
    .enable      (field_enable),
    .test_enable (scan_en),
    .gclk        (field_clk)
  );

  always_ff @(posedge field_clk) begin
    if (ring_rst) begin
      field_stage <= {3'b000, 6'd0, PARAM_RESET};
    end else begin
      field_stage <= {log_stage[0], field_stage[RING_LOG_LSB-1:1]};
    end
  end

  // Log copy, core side
  // A two-phase handshake carries the log to the ring. The held copy changes
  // only when the core has seen the ring take the previous one (request equal
  // to the synchronized acknowledge), together with a toggle of the request,
  // so it is stable whenever the ring takes it. Core reset does not touch the
  // handshake. While the core is in reset and ring_ready is 0 the held copy
  // follows the log (zeros), which defines it at power-up; the ring takes
  // nothing while ring_ready is 0.
  sync_2ff #(
    .WIDTH (2)
  ) u_log_acknowledge_sync (
    .clk (clk),
    .d   ({ring_ready, log_acknowledge}),
    .q   ({ring_ready_core, log_acknowledge_core})
  );

  assign log_load = (log_request == log_acknowledge_core) | (rst & ~ring_ready_core);

  always_ff @(posedge clk) begin
    log_request <= ~log_acknowledge_core;
    if (log_load) begin
      log_held <= {log_cycle, log_cause, log_valid};
    end
  end

  // Log copy, ring side
  // The ring takes the held copy at the first edge at which the synchronized
  // request differs from its acknowledge, and an update at that edge reads the
  // held copy itself, so every capture is one state of the log.
  sync_2ff #(
    .WIDTH (1)
  ) u_log_request_sync (
    .clk (ring_clk),
    .d   (log_request),
    .q   (log_request_ring)
  );

  assign log_take = ring_ready & (log_request_ring ^ log_acknowledge);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      log_acknowledge <= 1'b0;
    end else begin
      log_acknowledge <= log_request_ring;
    end
    if (log_take) begin
      log_snapshot <= log_held;
    end
  end

  // Shift stages of read-only fields
  assign log_capture = log_take ? log_held : log_snapshot;
  assign log_enable  = accept_shift | accept_update | ring_rst;

  clock_gate u_log_gate (
    .clk         (ring_clk),
    .enable      (log_enable),
    .test_enable (scan_en),
    .gclk        (log_clk)
  );

  always_ff @(posedge log_clk) begin
    if (ring_rst) begin
      log_stage <= '0;
    end else if (accept_shift) begin
      log_stage <= {ring_in, log_stage[LOG_BITS-1:1]};
    end else begin
      log_stage <= log_capture;
    end
  end

  assign ring_out = field_stage[0];

  // Update stages
  assign update_enable = accept_update | ring_rst;

  clock_gate u_update_gate (
    .clk         (ring_clk),
    .enable      (update_enable),
    .test_enable (scan_en),
    .gclk        (update_clk)
  );

  always_ff @(posedge update_clk) begin
    if (ring_rst) begin
      parameter_stage <= PARAM_RESET;
      control_stage   <= 3'b000;
    end else begin
      parameter_stage <= field_stage[PARAM_BITS-1:0];
      control_stage   <= field_stage[RING_LOG_LSB-1:RING_CONTROL_LSB];
    end
  end

  assign params_ring = parameter_stage;
  assign control     = control_stage;

  // Apply request, ring side
  sync_2ff #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_ring)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_reload_sync (
    .clk (ring_clk),
    .d   (reload),
    .q   (reload_ring)
  );

  assign trigger        = accept_update | (reload_ring & ~reload_seen);
  assign handshake_idle = ~request & ~acknowledge_ring;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request     <= 1'b0;
      pending     <= 1'b0;
      reload_seen <= 1'b0;
    end else begin
      reload_seen <= reload_ring;
      pending     <= ~handshake_idle & (pending | trigger);
      if (request & acknowledge_ring) begin
        request <= 1'b0;
      end else if (handshake_idle & (pending | trigger)) begin
        request <= 1'b1;
      end
    end
  end

  // Apply pulse, core side
  // Core reset clears the acknowledge, so a request that is still high when
  // the reset ends gives one more apply, which also serves the reload.
  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
      apply       <= 1'b0;
      reload      <= 1'b1;
    end else begin
      acknowledge <= request_core;
      apply       <= request_core & ~acknowledge;
      if (apply) begin
        reload <= 1'b0;
      end
    end
  end

endmodule
