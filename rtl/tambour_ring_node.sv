// Register ring node and the ring side of the status transfer.
// A packet is registered at the input and again at the output, and one in
// the block's window with done at 0 is served on the way. CONFIG writes are
// refused while ENABLE is 1 or with fields out of range, so the configuration
// that the core samples never changes while it is enabled. A status word
// from the core is copied into STATUS and ERRORS on each rising edge of the
// synchronized request, which the acknowledge then follows.
module tambour_ring_node
  import tambour_pmd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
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

  // configuration held for the core
  output logic                      control_enable,
  output logic [7:0]                config_area_id,
  output logic [6:0]                config_n_rb,
  output logic [1:0]                config_non_mbsfn,

  // status word held by the core
  input  logic                      status_request,
  output logic                      status_acknowledge,
  input  logic [14:0]               held_status,
  input  logic [EV_CORE_RESET:0]    held_events
);

  localparam int ERROR_BITS = EV_CONFIG_REFUSED + 1;
  localparam logic [RING_DATA_BITS-1:0] CAPABILITY = {16'(RING_WORDS), 8'(BANKS), 4'(READ_LATENCY), 4'(COMBINER_LANES)};
  localparam logic [7:0] AREA_ID_RESET = 8'd0;
  localparam logic [6:0] N_RB_RESET = 7'd100;
  localparam logic [1:0] NON_MBSFN_RESET = 2'd2;
  localparam logic [6:0] N_RB_MIN = 7'd6;
  localparam logic [6:0] N_RB_MAX = 7'd100;

  logic                      in_valid;
  logic                      in_write;
  logic                      in_done;
  logic [RING_ADDR_BITS-1:0] in_addr;
  logic [RING_DATA_BITS-1:0] in_data;
  logic                      input_clk;
  logic                      output_clk;
  logic                      config_clk;
  logic                      status_clk;

  logic [14:0]               status;
  logic [ERROR_BITS-1:0]     errors;
  logic [ERROR_BITS-1:0]     errors_clear;
  logic [ERROR_BITS-1:0]     errors_set;

  logic                      addressed;
  logic                      write_control;
  logic                      write_config;
  logic                      config_valid;
  logic                      config_refused;
  logic                      write_errors;
  logic [RING_DATA_BITS-1:0] read_data;
  logic                      request_synced;
  logic                      status_copy;

  // input registers
  tambour_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (ring_in_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_write <= ring_in_write;
    in_done <= ring_in_done;
    in_addr <= ring_in_addr;
    in_data <= ring_in_data;
  end

  // decode
  assign addressed = in_valid & !in_done & (in_addr[RING_ADDR_BITS-1:4] == RING_WINDOW);
  assign config_valid = (in_data[14:8] >= N_RB_MIN) & (in_data[14:8] <= N_RB_MAX) & (in_data[17:16] != 2'd0) & (in_data[17:16] != 2'd3);
  assign write_control = addressed & in_write & (in_addr[3:0] == REG_CONTROL);
  assign write_config = addressed & in_write & (in_addr[3:0] == REG_CONFIG) & !control_enable & config_valid;
  assign config_refused = addressed & in_write & (in_addr[3:0] == REG_CONFIG) & (control_enable | !config_valid);
  assign write_errors = addressed & in_write & (in_addr[3:0] == REG_ERRORS);

  always_comb begin
    case (in_addr[3:0])
      REG_CAPABILITY: read_data = CAPABILITY;
      REG_CONTROL: read_data = RING_DATA_BITS'(control_enable);
      REG_CONFIG: read_data = RING_DATA_BITS'({config_non_mbsfn, 1'b0, config_n_rb, config_area_id});
      REG_STATUS: read_data = RING_DATA_BITS'({status[14:12], 4'd0, status[11:0]});
      REG_ERRORS: read_data = RING_DATA_BITS'(errors);
      default: read_data = '0;
    endcase
  end

  // output registers
  tambour_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    ring_out_addr <= in_addr;
    ring_out_data <= (addressed & !in_write) ? read_data : in_data;
  end

  // The packet's flags run on the free clock and read 0 between packets, so
  // that no control output is unknown after a reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_done <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
      ring_out_valid <= in_valid;
      ring_out_write <= in_valid & in_write;
      ring_out_done <= in_valid & (in_done | (addressed & !config_refused));
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      control_enable <= 1'b0;
    end else if (write_control) begin
      control_enable <= in_data[0];
    end
  end

  // CONFIG
  tambour_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (write_config | rst),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      config_area_id <= AREA_ID_RESET;
      config_n_rb <= N_RB_RESET;
      config_non_mbsfn <= NON_MBSFN_RESET;
    end else begin
      config_area_id <= in_data[7:0];
      config_n_rb <= in_data[14:8];
      config_non_mbsfn <= in_data[17:16];
    end
  end

  // status handshake
  tambour_sync u_request_sync (
    .clk (clk),
    .d   (status_request),
    .q   (request_synced)
  );

  assign status_copy = request_synced & !status_acknowledge;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= request_synced;
    end
  end

  // STATUS
  tambour_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_copy | rst),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (rst) begin
      status <= '0;
    end else begin
      status <= held_status;
    end
  end

  // ERRORS, where a new event wins over a clear
  assign errors_clear = write_errors ? in_data[ERROR_BITS-1:0] : '0;
  assign errors_set = {config_refused, held_events & {(EV_CORE_RESET + 1){status_copy}}};

  always_ff @(posedge clk) begin
    if (rst) begin
      errors <= '0;
    end else begin
      errors <= (errors & ~errors_clear) | errors_set;
    end
  end

endmodule
