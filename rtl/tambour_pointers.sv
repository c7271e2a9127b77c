// Write and release pointers, credits and the pointer start-up. After a core
// reset dec_wr_ptr shows 4095 until the decoder answers 4095, then 0 until it
// answers 0, and only then may words be opened. A credit reserves the next
// ring word and a FIFO slot, and space_ok is registered from the state after
// this cycle's open and write, so an open is counted in the cycle it happens.
module tambour_pointers
  import tambour_pmd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic [ADDR_BITS-1:0] dec_release_ptr,
  input  logic                 word_open,
  input  logic                 write_issue,

  output logic                 space_ok,
  output logic                 pointers_ready,
  output logic                 release_valid,
  output logic [ADDR_BITS-1:0] write_address,
  output logic [ADDR_BITS-1:0] dec_wr_ptr,
  output logic                 event_release_range
);

  localparam logic [ADDR_BITS-1:0] LAST_WORD = ADDR_BITS'(RING_WORDS - 1);
  localparam logic [3:0] ALL_CREDITS = 4'(FIFO_WORDS);

  function automatic logic [ADDR_BITS-1:0] next_word(input logic [ADDR_BITS-1:0] address);
    return (address == LAST_WORD) ? '0 : address + ADDR_BITS'(1);
  endfunction

  // release input flop
  logic [ADDR_BITS-1:0] release_q;

  always_ff @(posedge clk) begin
    release_q <= dec_release_ptr;
  end

  // start-up and control state
  logic       resynced;
  logic       write_done;
  logic [3:0] open_words;

  logic                 resync_seen;
  logic                 zero_seen;
  logic [ADDR_BITS-1:0] release_last;
  logic [ADDR_BITS-1:0] reserve_ptr;
  logic [ADDR_BITS-1:0] reserve_advanced;
  logic [3:0]           open_if_idle;
  logic [3:0]           open_if_opened;
  logic                 space_if_idle;
  logic                 space_if_opened;

  assign resync_seen = !resynced & (release_q == POINTER_RESYNC);
  assign zero_seen = resynced & (release_q == '0);

  // a release of 2560 or more stands for a full ring
  assign release_valid = !(release_q[ADDR_BITS-1] & (release_q[ADDR_BITS-2] | release_q[ADDR_BITS-3]));

  // the word before the release pointer always stays unused
  assign release_last = (release_q == '0) ? LAST_WORD : release_q - ADDR_BITS'(1);
  assign reserve_advanced = next_word(reserve_ptr);

  // The space left after this cycle is worked out with and without an open,
  // because word_open comes late from the input stage and only selects.
  assign open_if_idle = open_words - 4'(write_done);
  assign open_if_opened = open_if_idle + 4'd1;
  assign space_if_idle = (reserve_ptr != release_last) & (open_if_idle != ALL_CREDITS);
  assign space_if_opened = (reserve_advanced != release_last) & (open_if_opened != ALL_CREDITS);

  always_ff @(posedge clk) begin
    if (rst) begin
      resynced <= 1'b0;
      pointers_ready <= 1'b0;
      write_done <= 1'b0;
      open_words <= '0;
      space_ok <= 1'b0;
      event_release_range <= 1'b0;
    end else begin
      if (resync_seen) begin
        resynced <= 1'b1;
      end
      if (zero_seen) begin
        pointers_ready <= 1'b1;
      end
      write_done <= write_issue;
      open_words <= word_open ? open_if_opened : open_if_idle;
      space_ok <= pointers_ready & release_valid & (word_open ? space_if_opened : space_if_idle);
      event_release_range <= pointers_ready & !release_valid;
    end
  end

  // pointers, clocked only when they move or reset
  logic wr_ptr_clk;
  logic write_address_clk;
  logic reserve_clk;

  tambour_clock_gate u_wr_ptr_gate (
    .clk         (clk),
    .enable      (rst | resync_seen | write_done),
    .test_enable (scan_en),
    .gated_clk   (wr_ptr_clk)
  );

  tambour_clock_gate u_write_address_gate (
    .clk         (clk),
    .enable      (rst | write_issue),
    .test_enable (scan_en),
    .gated_clk   (write_address_clk)
  );

  tambour_clock_gate u_reserve_gate (
    .clk         (clk),
    .enable      (rst | word_open),
    .test_enable (scan_en),
    .gated_clk   (reserve_clk)
  );

  // dec_wr_ptr moves at the edge at which the SRAM takes the word
  always_ff @(posedge wr_ptr_clk) begin
    if (rst) begin
      dec_wr_ptr <= POINTER_RESYNC;
    end else if (resynced) begin
      dec_wr_ptr <= next_word(dec_wr_ptr);
    end else begin
      dec_wr_ptr <= '0;
    end
  end

  always_ff @(posedge write_address_clk) begin
    if (rst) begin
      write_address <= '0;
    end else begin
      write_address <= next_word(write_address);
    end
  end

  always_ff @(posedge reserve_clk) begin
    if (rst) begin
      reserve_ptr <= '0;
    end else begin
      reserve_ptr <= reserve_advanced;
    end
  end

endmodule
