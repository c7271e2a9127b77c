// Reset synchronizer with a fully synchronous output.
// The first two flops are cleared asynchronously and released on the clock.
// Two more flops without a reset follow, so that the reset reaches the logic
// and the clock-gate enables only on a clock edge, on assertion as well as on
// release. In scan mode the port drives the reset directly.
module tambour_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst
);

  logic [1:0] release_stage;
  logic [1:0] align_stage;
  logic       port_reset;
  logic       sync_reset;
  logic       functional_mode;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    align_stage <= {align_stage[0], release_stage[1]};
  end

  assign port_reset = !rst_n_async;
  assign sync_reset = !align_stage[1];
  assign functional_mode = !scan_mode;

  // The select is a kept kit cell. Left to synthesis, it was merged into the
  // reset's loads with a consensus term that lets the raw port through even
  // with scan_mode held at 0.
  AO22x2_ASAP7_75t_L u_reset_select (
    .A1 (scan_mode),
    .A2 (port_reset),
    .B1 (functional_mode),
    .B2 (sync_reset),
    .Y  (rst)
  );

endmodule
