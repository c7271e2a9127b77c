// Packer control: places each subcarrier in its slot of the open word and
// decides when a word closes. A word closes after its fifth subcarrier, after
// the last data subcarrier of a subframe and on a flush token, so a
// subframe's first subcarrier always opens a new word. The subcarriers
// themselves are written straight into the write FIFO.
module tambour_packer
  import tambour_pmd_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,

  input  logic                            in_valid,
  input  logic                            in_sf_start,
  input  logic                            in_sf_last,
  input  logic                            in_flush,

  output logic [SUBCARRIERS_PER_WORD-1:0] slot_write,
  output logic [2:0]                      word_count,
  output logic                            close_after
);

  localparam logic [2:0] LAST_SLOT = 3'(SUBCARRIERS_PER_WORD - 1);

  // subcarriers already in the open word, 0 when none is open
  logic [2:0] filled;

  logic [2:0] count_after;

  assign word_count = filled + 3'd1;

  always_comb begin
    for (int s = 0; s < SUBCARRIERS_PER_WORD; s++) begin
      slot_write[s] = in_valid & (filled == 3'(s));
    end
  end

  assign count_after = in_valid ? word_count : filled;
  assign close_after = (count_after != 3'd0) & ((in_valid & ((filled == LAST_SLOT) | in_sf_last)) | in_flush);

`ifndef SYNTHESIS
  // The input stage sends a flush token ahead of a subframe start that finds
  // a word open, so the packer must never see a subframe start with one.
  always_ff @(posedge clk) begin
    if (!rst && in_valid && in_sf_start && filled != 3'd0) begin
      $error("tambour_packer: a subframe starts with %0d subcarriers in the open word", filled);
    end
  end
`endif

  always_ff @(posedge clk) begin
    if (rst) begin
      filled <= 3'd0;
    end else if (close_after) begin
      filled <= 3'd0;
    end else begin
      filled <= count_after;
    end
  end

endmodule
