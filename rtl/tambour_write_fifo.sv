// Eight-word write FIFO. The packer fills the word at the tail slot by slot,
// each slot behind its own clock gate, and a word joins the queue when it
// closes. The head word leaves in order when the arbiter pops it, with the
// slots beyond its subcarrier count read as zeros. Credits taken at the input
// stage guarantee a free entry for every word that is opened.
module tambour_write_fifo
  import tambour_pmd_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

  // packer
  input  logic [SUBCARRIERS_PER_WORD-1:0] slot_write,
  input  logic [2:0]                      word_count,
  input  logic                            close_after,
  input  logic [SUBCARRIER_BITS-1:0]      in_llr,
  input  logic                            in_sf_start,
  input  logic [3:0]                      in_subframe,

  // head
  input  logic                            pop,
  output logic                            head_valid,
  output logic [WORD_BITS-1:0]            head_word
);

  // queue state, one-hot pointers
  logic [FIFO_WORDS-1:0] head;
  logic [FIFO_WORDS-1:0] tail;
  logic [FIFO_WORDS-1:0] full;

  // stored words
  logic [FIFO_WORDS-1:0][WORD_BITS-1:0] entry_word;

  logic [FIFO_WORDS-1:0] closing;
  logic                  packing;

  assign closing = close_after ? tail : '0;
  assign packing = |slot_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= FIFO_WORDS'(1);
      tail <= FIFO_WORDS'(1);
      full <= '0;
    end else begin
      if (pop) begin
        head <= {head[FIFO_WORDS-2:0], head[FIFO_WORDS-1]};
      end

      if (close_after) begin
        tail <= {tail[FIFO_WORDS-2:0], tail[FIFO_WORDS-1]};
      end

      full <= (full & ~(pop ? head : '0)) | closing;
    end
  end

  // storage, one clock gate per slot and one for the count
  for (genvar e = 0; e < FIFO_WORDS; e++) begin : g_entry
    logic       count_clk;
    logic [2:0] count;

    tambour_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (packing & tail[e]),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      count <= word_count;
    end

    assign entry_word[e][TAG_LSB +: 3] = count;

    for (genvar s = 0; s < SUBCARRIERS_PER_WORD; s++) begin : g_slot
      logic                       slot_clk;
      logic [SUBCARRIER_BITS-1:0] data;

      tambour_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (slot_write[s] & tail[e]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        data <= in_llr;
      end

      assign entry_word[e][s*SUBCARRIER_BITS +: SUBCARRIER_BITS] = data;

      // the tag of a word comes with its first subcarrier
      if (s == 0) begin : g_tag
        logic [4:0] tag;

        always_ff @(posedge slot_clk) begin
          tag <= {in_subframe, in_sf_start};
        end

        assign entry_word[e][WORD_BITS-1 -: 5] = tag;
      end
    end
  end

  // head word with its unused slots cleared
  logic [WORD_BITS-1:0] head_entry;

  assign head_valid = |(full & head);

  always_comb begin
    head_entry = '0;
    for (int e = 0; e < FIFO_WORDS; e++) begin
      head_entry = head_entry | (head[e] ? entry_word[e] : '0);
    end
  end

  always_comb begin
    head_word = head_entry;
    for (int s = 1; s < SUBCARRIERS_PER_WORD; s++) begin
      if (head_entry[TAG_LSB +: 3] <= 3'(s)) begin
        head_word[s*SUBCARRIER_BITS +: SUBCARRIER_BITS] = '0;
      end
    end
  end

endmodule
