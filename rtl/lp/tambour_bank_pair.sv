// One bank pair: two SRAM banks, each with its own address, enable and
// write-enable registers, a shared write-data register, and the pair data
// register that takes the bank read two edges earlier. The arbiter already
// gives reads priority, so at most one access reaches a bank per cycle. The
// banks are enabled only in cycles with an access, and clocked only then.
module tambour_bank_pair
  import tambour_pmd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // accesses decided this cycle, bit 0 for the even bank
  input  logic [1:0]           read_select,
  input  logic [1:0]           write_select,
  input  logic [7:0]           read_row,
  input  logic [7:0]           write_row,
  input  logic [WORD_BITS-1:0] write_word,

  output logic                 pair_hit,
  output logic [WORD_BITS-1:0] pair_data
);

  logic [1:0]           access;
  logic [1:0]           enable;
  logic [1:0]           read_done;
  logic                 write_even;
  logic                 write_odd;
  logic [7:0]           row_even;
  logic [7:0]           row_odd;
  logic [WORD_BITS-1:0] write_data;
  logic [WORD_BITS-1:0] read_even;
  logic [WORD_BITS-1:0] read_odd;

  assign access = read_select | write_select;

  // The pair's clock stops while no access is decided or in flight. Its
  // enable, done and hit registers then hold only zeros, so they run on it
  // too. The SRAMs have gates of their own (below).
  logic pair_busy;
  logic unit_clk;

  assign pair_busy = rst | (|access) | (|enable) | (|read_done) | pair_hit;

  tambour_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (pair_busy),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // bank registers
  logic even_clk;
  logic odd_clk;

  tambour_clock_gate u_even_gate (
    .clk         (unit_clk),
    .enable      (access[0]),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  tambour_clock_gate u_odd_gate (
    .clk         (unit_clk),
    .enable      (access[1]),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge even_clk) begin
    write_even <= write_select[0];
    row_even <= read_select[0] ? read_row : write_row;
  end

  always_ff @(posedge odd_clk) begin
    write_odd <= write_select[1];
    row_odd <= read_select[1] ? read_row : write_row;
  end

  // An access decided as the reset takes effect is dropped, so that no
  // write lands after the reset edge.
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      enable <= '0;
    end else begin
      enable <= access;
    end
  end

  // write data
  logic write_data_clk;

  tambour_clock_gate u_write_data_gate (
    .clk         (unit_clk),
    .enable      (|write_select),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= write_word;
  end

  // An SRAM takes energy on every clock edge, enabled or not, so each one
  // gets a gate of its own that passes only the edges at which it is
  // enabled. The gate stands beside the SRAM on the unit clock, ahead of the
  // bank registers' own gates, so the SRAM keeps the clock lead that hold at
  // its inputs needs.
  logic sram_even_clk;
  logic sram_odd_clk;

  tambour_clock_gate u_sram_even_gate (
    .clk         (unit_clk),
    .enable      (enable[0]),
    .test_enable (scan_en),
    .gated_clk   (sram_even_clk)
  );

  tambour_clock_gate u_sram_odd_gate (
    .clk         (unit_clk),
    .enable      (enable[1]),
    .test_enable (scan_en),
    .gated_clk   (sram_odd_clk)
  );

  // banks 2P and 2P+1
  tambour_sram u_sram_even (
    .clk    (sram_even_clk),
    .enable (enable[0]),
    .write  (write_even),
    .addr   (row_even),
    .wdata  (write_data),
    .rdata  (read_even)
  );

  tambour_sram u_sram_odd (
    .clk    (sram_odd_clk),
    .enable (enable[1]),
    .write  (write_odd),
    .addr   (row_odd),
    .wdata  (write_data),
    .rdata  (read_odd)
  );

  // The SRAM output is only defined after a read, so it is taken from the
  // bank that was read and only in that cycle.
  always_ff @(posedge unit_clk) begin
    read_done <= enable & ~{write_odd, write_even};
    pair_hit <= |read_done;
  end

  logic pair_clk;

  tambour_clock_gate u_pair_gate (
    .clk         (unit_clk),
    .enable      (|read_done),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_data <= read_done[1] ? read_odd : read_even;
  end

endmodule
