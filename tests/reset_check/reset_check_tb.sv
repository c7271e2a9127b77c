// Four-state check that no control output of tambour_pmd is unknown after reset
`timescale 1ns/1ps
module reset_check_tb;

  logic          core_clk = 1'b0;
  logic          ring_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          ring_rst_n = 1'b0;
  logic          rx_ready;
  logic [127:0]  dec_rd_data;
  logic          dec_rd_data_valid;
  logic [11:0]   dec_wr_ptr;
  logic          ring_out_valid;
  logic          ring_out_write;
  logic          ring_out_done;
  logic [15:0]   ring_out_addr;
  logic [31:0]   ring_out_data;
  logic [11:0]   scan_out;

  int passed = 0;
  int failed = 0;
  int unknown_cycles = 0;
  int checked_cycles = 0;

  always #0.4521 core_clk = !core_clk;
  always #5.0 ring_clk = !ring_clk;

  // inputs idle and known; the decoder holds its release pointer at 0
  tambour_pmd dut (
    .core_clk          (core_clk),
    .ring_clk          (ring_clk),
    .core_rst_n        (core_rst_n),
    .ring_rst_n        (ring_rst_n),
    .rx_valid          (1'b0),
    .rx_ready          (rx_ready),
    .rx_first          (1'b0),
    .rx_symbol         (4'd0),
    .rx_subframe       (4'd0),
    .rx_y_re           (48'd0),
    .rx_y_im           (48'd0),
    .rx_h_re           (48'd0),
    .rx_h_im           (48'd0),
    .rx_noise_var      (16'd0),
    .dec_rd_valid      (1'b0),
    .dec_rd_addr       (12'd0),
    .dec_rd_data       (dec_rd_data),
    .dec_rd_data_valid (dec_rd_data_valid),
    .dec_wr_ptr        (dec_wr_ptr),
    .dec_release_ptr   (12'd0),
    .ring_in_valid     (1'b0),
    .ring_in_write     (1'b0),
    .ring_in_done      (1'b0),
    .ring_in_addr      (16'd0),
    .ring_in_data      (32'd0),
    .ring_out_valid    (ring_out_valid),
    .ring_out_write    (ring_out_write),
    .ring_out_done     (ring_out_done),
    .ring_out_addr     (ring_out_addr),
    .ring_out_data     (ring_out_data),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (12'd0),
    .scan_out          (scan_out)
  );

  task automatic check(input string name, input bit unknown);
    if (unknown) begin
      failed++;
      $display("FAIL %s is unknown after reset", name);
    end else begin
      passed++;
      $display("PASS %s is known from reset on", name);
    end
  endtask

  // resets held past their minimum widths, then released
  initial begin
    bit [6:0] unknown_seen;
    unknown_seen = '0;
    repeat (60) @(posedge core_clk);
    ring_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    repeat (300) begin
      @(negedge core_clk);
      checked_cycles++;
      unknown_seen[0] |= $isunknown(rx_ready);
      unknown_seen[1] |= $isunknown(dec_rd_data_valid);
      unknown_seen[2] |= $isunknown(dec_wr_ptr);
      unknown_seen[3] |= $isunknown(ring_out_valid);
      unknown_seen[4] |= $isunknown(ring_out_write);
      unknown_seen[5] |= $isunknown(ring_out_done);
      unknown_seen[6] |= $isunknown(scan_out);
    end
    check("rx_ready", unknown_seen[0]);
    check("dec_rd_data_valid", unknown_seen[1]);
    check("dec_wr_ptr", unknown_seen[2]);
    check("ring_out_valid", unknown_seen[3]);
    check("ring_out_write", unknown_seen[4]);
    check("ring_out_done", unknown_seen[5]);
    check("scan_out", unknown_seen[6]);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "control outputs unknown after reset");
    end
    $finish;
  end

endmodule
