// Two-entry skid buffer at the sample stream input
module tambour_skid_buffer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             allow,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_beat,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_beat,
  input  logic             pop
);

  logic             accept;
  logic [1:0]       entry_load;
  logic [1:0]       entry_valid;
  logic [1:0]       entry_valid_next;
  logic             write_select;
  logic             read_select;
  logic [1:0]       entry_clk;
  logic [WIDTH-1:0] entry0;
  logic [WIDTH-1:0] entry1;

  assign accept = in_valid & in_ready;
  assign entry_load[0] = accept & !write_select;
  assign entry_load[1] = accept & write_select;

  // entries, loaded straight from the ports
  tambour_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (entry_load[0]),
    .test_enable (scan_en),
    .gated_clk   (entry_clk[0])
  );

  always_ff @(posedge entry_clk[0]) begin
    entry0 <= in_beat;
  end

  tambour_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (entry_load[1]),
    .test_enable (scan_en),
    .gated_clk   (entry_clk[1])
  );

  always_ff @(posedge entry_clk[1]) begin
    entry1 <= in_beat;
  end

  assign entry_valid_next[0] = entry_load[0] | (entry_valid[0] & !(pop & !read_select));
  assign entry_valid_next[1] = entry_load[1] | (entry_valid[1] & !(pop & read_select));

  // occupancy and ready
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      write_select <= 1'b0;
      read_select <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      write_select <= write_select ^ accept;
      read_select <= read_select ^ pop;
      in_ready <= allow & !(&entry_valid_next);
    end
  end

  assign head_valid = |entry_valid;
  assign head_beat = read_select ? entry1 : entry0;

endmodule
