// Scan shift test of the routed tambour_pmd netlist through all twelve chains
`timescale 1ns/1ps

module scan_shift_tb;

  // CHAIN_COUNT, LONGEST, CHAIN_LENGTH, CHAIN_ON_RING, STAGE_PARITY and the
  // stage_qn probes, generated from the chain file
  `include "scan_chains.svh"

  localparam int SEGMENT = LONGEST + 64;
  localparam int CYCLES = 3 * SEGMENT + LONGEST + 1;
  localparam int REPORTED = 4;
  localparam realtime PERIOD = 10ns;
  localparam realtime RING_LAG = 2.5ns;

  typedef enum int {RANDOM, ZEROS, ONES} segment_e;

  // shift mode: both resets held inactive, every other input low
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [11:0] scan_in = '0;
  wire [11:0] scan_out;

  wire dec_rd_data_valid;
  wire [127:0] dec_rd_data;
  wire [11:0] dec_wr_ptr;
  wire ring_out_done;
  wire ring_out_valid;
  wire ring_out_write;
  wire [15:0] ring_out_addr;
  wire [31:0] ring_out_data;
  wire rx_ready;

  tambour_pmd dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rx_valid(1'b0),
    .rx_first(1'b0),
    .rx_subframe(4'd0),
    .rx_symbol(4'd0),
    .rx_y_re(48'd0),
    .rx_y_im(48'd0),
    .rx_h_re(48'd0),
    .rx_h_im(48'd0),
    .rx_noise_var(16'd0),
    .rx_ready(rx_ready),
    .dec_rd_valid(1'b0),
    .dec_rd_addr(12'd0),
    .dec_release_ptr(12'd0),
    .dec_rd_data_valid(dec_rd_data_valid),
    .dec_rd_data(dec_rd_data),
    .dec_wr_ptr(dec_wr_ptr),
    .ring_in_valid(1'b0),
    .ring_in_write(1'b0),
    .ring_in_done(1'b0),
    .ring_in_addr(16'd0),
    .ring_in_data(32'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_done(ring_out_done),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data)
  );

  // clocks at 100 MHz; ring_clk lags so that the two domains never share an edge
  always #(PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(RING_LAG);
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  // results by chain
  int scan_checked [CHAIN_COUNT];
  int scan_errors [CHAIN_COUNT][3];
  int stage_checked [CHAIN_COUNT];
  int stage_errors [CHAIN_COUNT][3];
  bit [CHAIN_COUNT-1:0] chain_done = '0;

  // random bits, then a flush of zeros and one of ones, then random bits
  // again to bring the ones out
  function automatic segment_e segment_of(int cycle);
    if (cycle >= SEGMENT && cycle < 2 * SEGMENT) return ZEROS;
    if (cycle >= 2 * SEGMENT && cycle < 3 * SEGMENT) return ONES;
    return RANDOM;
  endfunction

  function automatic string segment_name(segment_e segment);
    case (segment)
      ZEROS: return "zero flush";
      ONES: return "one flush";
      default: return "random pattern";
    endcase
  endfunction

  // Each chain drives scan_in and samples scan_out at the falling edge of
  // its own clock, half a period away from the capturing edge.
  for (genvar chain = 0; chain < CHAIN_COUNT; chain++) begin : g_chain
    wire clock = CHAIN_ON_RING[chain] ? ring_clk : core_clk;

    initial begin : shift
      automatic int length = CHAIN_LENGTH[chain];
      automatic bit inverted = length % 2 == 1;
      automatic bit shifted_in [CYCLES];
      automatic int unsigned seed = 1;
      automatic bit [31:0] state;
      automatic int reported = 0;

      void'($value$plusargs("seed=%d", seed));
      state = 32'h9e3779b9 * (chain + 1) ^ seed;
      if (state == 0) state = 1;

      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        @(negedge clock);

        // scan_out against the bit shifted in length cycles ago
        if (cycle >= length) begin
          automatic bit expected = shifted_in[cycle - length] ^ inverted;
          automatic segment_e segment = segment_of(cycle - length);
          scan_checked[chain]++;
          if (scan_out[chain] !== expected) begin
            scan_errors[chain][segment]++;
            if (reported < REPORTED) begin
              $display("chain %0d: scan_out %b at cycle %0d, expected %b (bit %0d of the %s)",
                       chain, scan_out[chain], cycle, expected, cycle - length, segment_name(segment));
              reported++;
            end
          end
        end

        // every stage at the end of each segment
        if (cycle > 0 && cycle % SEGMENT == 0) begin
          automatic segment_e segment = segment_of(cycle - 1);
          for (int position = 0; position < length; position++) begin
            automatic bit expected = shifted_in[cycle - 1 - position] ^ STAGE_PARITY[chain][position];
            stage_checked[chain]++;
            if (stage_qn[chain][position] !== expected) begin
              stage_errors[chain][segment]++;
              if (reported < REPORTED) begin
                $display("chain %0d: stage %0d holds %b after the %s, expected %b",
                         chain, position, stage_qn[chain][position], segment_name(segment), expected);
                reported++;
              end
            end
          end
        end

        // next bit in
        case (segment_of(cycle))
          ZEROS: shifted_in[cycle] = 1'b0;
          ONES: shifted_in[cycle] = 1'b1;
          default: begin
            state ^= state << 13;
            state ^= state >> 17;
            state ^= state << 5;
            shifted_in[cycle] = state[0];
          end
        endcase
        scan_in[chain] = shifted_in[cycle];
      end

      chain_done[chain] = 1'b1;
    end
  end

  // summary
  initial begin
    automatic int passed = 0;
    automatic int failed = 0;

    wait (&chain_done);
    $display("                         scan_out errors              stage errors");
    $display("chain  clock     flops   bits  random zeros ones  checks  random zeros ones  verdict");
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      automatic int errors = 0;
      for (int segment = 0; segment < 3; segment++) begin
        errors += scan_errors[chain][segment] + stage_errors[chain][segment];
      end
      if (errors == 0 && scan_checked[chain] > 0 && stage_checked[chain] > 0) begin
        passed++;
      end else begin
        failed++;
      end
      $display("%5d  %s  %5d  %5d  %6d %5d %4d  %6d  %6d %5d %4d  %s",
               chain, CHAIN_ON_RING[chain] ? "ring_clk" : "core_clk", CHAIN_LENGTH[chain],
               scan_checked[chain], scan_errors[chain][RANDOM], scan_errors[chain][ZEROS],
               scan_errors[chain][ONES], stage_checked[chain], stage_errors[chain][RANDOM],
               stage_errors[chain][ZEROS], stage_errors[chain][ONES], errors == 0 ? "PASS" : "FAIL");
    end
    if (failed != 0) begin
      $error("scan shift: %0d of %0d chains failed", failed, CHAIN_COUNT);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // A chain that stops shifting must not hang the run.
  initial begin
    #(PERIOD * (CYCLES + 10));
    $error("scan shift: timed out with chains %b still shifting", ~chain_done);
    $display("0 passed, %0d failed", CHAIN_COUNT);
    $finish;
  end

endmodule
