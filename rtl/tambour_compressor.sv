// Carry-save adder tree: levels of 3:2 counters reduce the rows to OUT_ROWS
module tambour_compressor #(
  parameter int ROWS = 3,
  parameter int OUT_ROWS = 2,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     rows,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] reduced
);

  // the last level uses only as many counters as it takes to reach OUT_ROWS
  function automatic int counters(int count);
    return count / 3 < count - OUT_ROWS ? count / 3 : count - OUT_ROWS;
  endfunction

  function automatic int rows_after(int count);
    return count - counters(count);
  endfunction

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int index = 0; index < level; index++) begin
      count = rows_after(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at(levels) > OUT_ROWS) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN_ROWS = rows_at(level);
    localparam int NEXT_ROWS = rows_at(level + 1);
    localparam int GROUPS = counters(IN_ROWS);

    logic [IN_ROWS-1:0][WIDTH-1:0]  level_in;
    logic [NEXT_ROWS-1:0][WIDTH-1:0] level_out;

    if (level == 0) begin : g_first
      assign level_in = rows;
    end else begin : g_next
      assign level_in = g_level[level-1].level_out;
    end

    // full adders on each group of three rows
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-2:0] majority;

      assign first = level_in[3*group];
      assign second = level_in[3*group+1];
      assign third = level_in[3*group+2];
      // the carry out of the top column falls outside the word
      assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0])
                      | (first[WIDTH-2:0] & third[WIDTH-2:0])
                      | (second[WIDTH-2:0] & third[WIDTH-2:0]);
      assign level_out[2*group] = first ^ second ^ third;
      assign level_out[2*group+1] = {majority, 1'b0};
    end

    // rows left over pass to the next level
    for (genvar rest = 0; rest < IN_ROWS - 3 * GROUPS; rest++) begin : g_rest
      assign level_out[2*GROUPS+rest] = level_in[3*GROUPS+rest];
    end
  end

  if (LEVELS == 0) begin : g_direct
    assign reduced = rows;
  end else begin : g_reduced
    assign reduced = g_level[LEVELS-1].level_out;
  end

endmodule
