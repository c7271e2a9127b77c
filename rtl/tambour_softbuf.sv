// Soft buffer: packs descrambled subcarriers into 128-bit words, queues them
// in the write FIFO and writes them in ring order into ten SRAM banks that the
// decoder reads from the east edge. A read has priority at its bank, so the
// FIFO head waits while its bank is read and goes in the next cycle its bank
// is free. Word a lives in pair a[11:9], bank 2 * a[11:9] + a[0], row a[8:1].
module tambour_softbuf
  import tambour_pmd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // descrambled subcarriers
  input  logic                       in_valid,
  input  logic [SUBCARRIER_BITS-1:0] in_llr,
  input  logic                       in_sf_start,
  input  logic                       in_sf_last,
  input  logic                       in_flush,
  input  logic [3:0]                 in_subframe,

  // credits toward the input stage
  input  logic                       word_open,
  output logic                       space_ok,
  output logic                       pointers_ready,

  // decoder port
  input  logic                       dec_rd_valid,
  input  logic [ADDR_BITS-1:0]       dec_rd_addr,
  output logic [WORD_BITS-1:0]       dec_rd_data,
  output logic                       dec_rd_data_valid,
  output logic [ADDR_BITS-1:0]       dec_wr_ptr,
  input  logic [ADDR_BITS-1:0]       dec_release_ptr,

  // status and events
  output logic [ADDR_BITS-1:0]       status_wr_ptr,
  output logic                       event_read_range,
  output logic                       event_release_range
);

  // packer and write FIFO
  logic [SUBCARRIERS_PER_WORD-1:0] slot_write;
  logic [2:0]                      word_count;
  logic                            close_after;
  logic                            head_valid;
  logic [WORD_BITS-1:0]            head_word;
  logic                            write_issue;

  // The write side's clock stops while nothing enters and the FIFO is empty,
  // and the gates of its 48 slots stand still with it.
  logic write_busy;
  logic write_clk;

  assign write_busy = rst | in_valid | in_flush | head_valid;

  tambour_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_busy),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  tambour_packer u_packer (
    .clk          (write_clk),
    .rst          (rst),
    .in_valid     (in_valid),
    .in_sf_start  (in_sf_start),
    .in_sf_last   (in_sf_last),
    .in_flush     (in_flush),
    .slot_write   (slot_write),
    .word_count   (word_count),
    .close_after  (close_after)
  );

  tambour_write_fifo u_fifo (
    .clk          (write_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .slot_write   (slot_write),
    .word_count   (word_count),
    .close_after  (close_after),
    .in_llr       (in_llr),
    .in_sf_start  (in_sf_start),
    .in_subframe  (in_subframe),
    .pop          (write_issue),
    .head_valid   (head_valid),
    .head_word    (head_word)
  );

  // pointers and credits
  logic                 release_valid;
  logic [ADDR_BITS-1:0] write_address;

  tambour_pointers u_pointers (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .dec_release_ptr     (dec_release_ptr),
    .word_open           (word_open),
    .write_issue         (write_issue),
    .space_ok            (space_ok),
    .pointers_ready      (pointers_ready),
    .release_valid       (release_valid),
    .write_address       (write_address),
    .dec_wr_ptr          (dec_wr_ptr),
    .event_release_range (event_release_range)
  );

  assign status_wr_ptr = dec_wr_ptr;

  // east side of the read path
  logic [BANKS-1:0]                read_select;
  logic [7:0]                      read_row;
  logic [PAIRS-1:0]                pair_hit;
  logic [PAIRS-1:0][WORD_BITS-1:0] pair_data;

  tambour_read_path u_read_path (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .dec_rd_valid      (dec_rd_valid),
    .dec_rd_addr       (dec_rd_addr),
    .dec_rd_data       (dec_rd_data),
    .dec_rd_data_valid (dec_rd_data_valid),
    .read_select       (read_select),
    .read_row          (read_row),
    .pair_hit          (pair_hit),
    .pair_data         (pair_data),
    .event_read_range  (event_read_range)
  );

  // bank arbitration
  logic [2:0]       write_pair;
  logic [BANKS-1:0] write_bank;
  logic [BANKS-1:0] write_select;

  assign write_pair = write_address[ADDR_BITS-1 -: 3];

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      write_bank[2*p] = (write_pair == 3'(p)) & !write_address[0];
      write_bank[2*p+1] = (write_pair == 3'(p)) & write_address[0];
    end
  end

  // the head waits for its bank and for a valid release pointer
  assign write_issue = head_valid & release_valid & !(|(read_select & write_bank));
  assign write_select = write_issue ? write_bank : '0;

  // bank pairs
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    tambour_bank_pair u_pair (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .read_select  (read_select[2*p +: 2]),
      .write_select (write_select[2*p +: 2]),
      .read_row     (read_row),
      .write_row    (write_address[8:1]),
      .write_word   (head_word),
      .pair_hit     (pair_hit[p]),
      .pair_data    (pair_data[p])
    );
  end

endmodule
