// East side of the read path: the port's input flops, the bank decode, the
// read valid pipeline and the output flops behind the 5:1 pair mux. A read
// accepted at edge t selects its bank for the bank registers at t + 1 and
// comes back on dec_rd_data at t + 4, for the decoder to sample at t + 5. A
// read of 2560 or more selects no bank, so it returns zeros.
module tambour_read_path
  import tambour_pmd_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

  input  logic                            dec_rd_valid,
  input  logic [ADDR_BITS-1:0]            dec_rd_addr,
  output logic [WORD_BITS-1:0]            dec_rd_data,
  output logic                            dec_rd_data_valid,

  // to the banks, from the east input stage
  output logic [BANKS-1:0]                read_select,
  output logic [7:0]                      read_row,

  // from the pair data registers
  input  logic [PAIRS-1:0]                pair_hit,
  input  logic [PAIRS-1:0][WORD_BITS-1:0] pair_data,

  output logic                            event_read_range
);

  // east input flops
  logic                 read_valid;
  logic [ADDR_BITS-1:0] read_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= dec_rd_valid;
    end
  end

  // The address loads only with a read, so that the bank decode stays still
  // between reads.
  logic address_clk;

  tambour_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (dec_rd_valid),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    read_address <= dec_rd_addr;
  end

  // bank decode
  logic [2:0] read_pair;
  logic       read_in_range;

  assign read_pair = read_address[ADDR_BITS-1 -: 3];
  assign read_in_range = !(read_pair[2] & (read_pair[1] | read_pair[0]));
  assign read_row = read_address[8:1];

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      read_select[2*p] = read_valid & (read_pair == 3'(p)) & !read_address[0];
      read_select[2*p+1] = read_valid & (read_pair == 3'(p)) & read_address[0];
    end
  end

  // valid bits of the bank register, SRAM and pair register stages
  logic [2:0] valid_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= '0;
      dec_rd_data_valid <= 1'b0;
      event_read_range <= 1'b0;
    end else begin
      valid_stage <= {valid_stage[1:0], read_valid};
      dec_rd_data_valid <= valid_stage[2];
      event_read_range <= read_valid & !read_in_range;
    end
  end

  // east output flops behind the 5:1 mux
  logic                 output_clk;
  logic [WORD_BITS-1:0] returned;

  always_comb begin
    returned = '0;
    for (int p = 0; p < PAIRS; p++) begin
      returned = returned | (pair_hit[p] ? pair_data[p] : '0);
    end
  end

  // A read cut off by a reset must leave dec_rd_data as it was.
  tambour_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (valid_stage[2] & !rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    dec_rd_data <= returned;
  end

endmodule
