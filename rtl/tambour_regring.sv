// Register ring node with its crossings to the core
module tambour_regring
  import tambour_pmd_pkg::*;
(
  input  logic                      ring_clk,
  input  logic                      ring_rst,
  input  logic                      core_clk,
  input  logic                      core_rst,
  input  logic                      scan_en,

  // ring
  input  logic                      ring_in_valid,
  input  logic                      ring_in_write,
  input  logic                      ring_in_done,
  input  logic [RING_ADDR_BITS-1:0] ring_in_addr,
  input  logic [RING_DATA_BITS-1:0] ring_in_data,
  output logic                      ring_out_valid,
  output logic                      ring_out_write,
  output logic                      ring_out_done,
  output logic [RING_ADDR_BITS-1:0] ring_out_addr,
  output logic [RING_DATA_BITS-1:0] ring_out_data,

  // core configuration
  output logic                      cfg_enable,
  output logic [7:0]                cfg_area_id,
  output logic [6:0]                cfg_n_rb,
  output logic [1:0]                cfg_non_mbsfn,

  // core status
  input  logic                      core_active,
  input  logic                      core_pointers_ready,
  input  logic [ADDR_BITS-1:0]      core_wr_ptr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [EVENT_BITS-1:0]     core_events
  /* verilator lint_on UNUSEDSIGNAL */
);

  logic                   control_enable;
  logic [7:0]             config_area_id;
  logic [6:0]             config_n_rb;
  logic [1:0]             config_non_mbsfn;
  logic                   status_request;
  logic                   status_acknowledge;
  logic [14:0]            held_status;
  logic [EV_CORE_RESET:0] held_events;

  tambour_ring_node u_node (
    .clk                (ring_clk),
    .rst                (ring_rst),
    .scan_en            (scan_en),
    .ring_in_valid      (ring_in_valid),
    .ring_in_write      (ring_in_write),
    .ring_in_done       (ring_in_done),
    .ring_in_addr       (ring_in_addr),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_write     (ring_out_write),
    .ring_out_done      (ring_out_done),
    .ring_out_addr      (ring_out_addr),
    .ring_out_data      (ring_out_data),
    .control_enable     (control_enable),
    .config_area_id     (config_area_id),
    .config_n_rb        (config_n_rb),
    .config_non_mbsfn   (config_non_mbsfn),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .held_status        (held_status),
    .held_events        (held_events)
  );

  // the ring side raises CONFIG_REFUSED itself
  tambour_core_link u_core_link (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .control_enable      (control_enable),
    .config_area_id      (config_area_id),
    .config_n_rb         (config_n_rb),
    .config_non_mbsfn    (config_non_mbsfn),
    .cfg_enable          (cfg_enable),
    .cfg_area_id         (cfg_area_id),
    .cfg_n_rb            (cfg_n_rb),
    .cfg_non_mbsfn       (cfg_non_mbsfn),
    .core_active         (core_active),
    .core_pointers_ready (core_pointers_ready),
    .core_wr_ptr         (core_wr_ptr),
    .core_events         (core_events[EV_CORE_RESET:0]),
    .status_request      (status_request),
    .status_acknowledge  (status_acknowledge),
    .held_status         (held_status),
    .held_events         (held_events)
  );

endmodule
