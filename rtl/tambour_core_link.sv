// Core side of the configuration and status crossings.
// The configuration is copied from the ring's held registers on each rising
// edge of the synchronized enable. Core events collect in a pending register
// until the next status transfer, in which the core latches the status word
// with the events and raises the request. It drops the request once the
// acknowledge arrives, and starts a new transfer only when the acknowledge has
// fallen again.
module tambour_core_link
  import tambour_pmd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // configuration held on the ring side
  input  logic                   control_enable,
  input  logic [7:0]             config_area_id,
  input  logic [6:0]             config_n_rb,
  input  logic [1:0]             config_non_mbsfn,
  output logic                   cfg_enable,
  output logic [7:0]             cfg_area_id,
  output logic [6:0]             cfg_n_rb,
  output logic [1:0]             cfg_non_mbsfn,

  // core state
  input  logic                   core_active,
  input  logic                   core_pointers_ready,
  input  logic [ADDR_BITS-1:0]   core_wr_ptr,
  input  logic [EV_CORE_RESET:0] core_events,

  // status word for the ring side
  output logic                   status_request,
  input  logic                   status_acknowledge,
  output logic [14:0]            held_status,
  output logic [EV_CORE_RESET:0] held_events
);

  localparam int SETTLE_BITS = 6;
  localparam logic [EV_CORE_RESET:0] PENDING_RESET = 1 << EV_CORE_RESET;

  logic                   enable_synced;
  logic                   enable_seen;
  logic                   config_take;
  logic                   config_clk;
  logic                   acknowledge_synced;
  logic [SETTLE_BITS-1:0] settle_count;
  logic                   settled;
  logic                   settle_clk;
  logic                   start;
  logic                   held_clk;
  logic [EV_CORE_RESET:0] pending;

  // configuration
  tambour_sync u_enable_sync (
    .clk (clk),
    .d   (control_enable),
    .q   (enable_synced)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_seen <= 1'b0;
    end else begin
      enable_seen <= enable_synced;
    end
  end

  assign config_take = enable_synced & !enable_seen;
  assign cfg_enable = enable_synced;

  tambour_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_take),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    cfg_area_id <= config_area_id;
    cfg_n_rb <= config_n_rb;
    cfg_non_mbsfn <= config_non_mbsfn;
  end

  // A core reset can drop the request while the ring side is still
  // synchronizing it and about to sample the held word. We wait 64 core
  // cycles, more than three ring cycles, before the first new word is
  // latched, so that the held word never changes under that sample.
  tambour_clock_gate u_settle_gate (
    .clk         (clk),
    .enable      (rst | !settled),
    .test_enable (scan_en),
    .gated_clk   (settle_clk)
  );

  always_ff @(posedge settle_clk) begin
    if (rst) begin
      settle_count <= '0;
    end else begin
      settle_count <= settle_count + 1'b1;
    end
  end

  assign settled = &settle_count;

  // status handshake
  tambour_sync u_acknowledge_sync (
    .clk (clk),
    .d   (status_acknowledge),
    .q   (acknowledge_synced)
  );

  assign start = settled & !status_request & !acknowledge_synced;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_request <= 1'b0;
      pending <= PENDING_RESET;
    end else begin
      if (start) begin
        status_request <= 1'b1;
      end else if (acknowledge_synced) begin
        status_request <= 1'b0;
      end

      if (start) begin
        pending <= core_events;
      end else begin
        pending <= pending | core_events;
      end
    end
  end

  // held status word
  tambour_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_status <= {core_pointers_ready, core_active, enable_synced, core_wr_ptr};
    held_events <= pending;
  end

endmodule
