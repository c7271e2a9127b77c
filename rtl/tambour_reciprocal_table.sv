// Reciprocal table T[k] = 2^24 / (256 + k), rounded, and its step to T[k+1]
module tambour_reciprocal_table (
  input  logic [7:0]  index,
  output logic [15:0] base,
  output logic [7:0]  slope
);

  // the first entry, 65536, is clipped to 16 bits
  function automatic logic [15:0] entry(longint k);
    longint value;
    value = ((64'd1 << 25) + 256 + k) / (2 * (256 + k));
    return value > 65535 ? 16'hFFFF : 16'(value);
  endfunction

  function automatic logic [255:0][15:0] base_table();
    logic [255:0][15:0] values;
    for (longint k = 0; k < 256; k++) begin
      values[k] = entry(k);
    end
    return values;
  endfunction

  // steps lie between 64 and 254
  function automatic logic [255:0][7:0] slope_table();
    logic [255:0][7:0] values;
    for (longint k = 0; k < 256; k++) begin
      values[k] = 8'(entry(k) - entry(k + 1));
    end
    return values;
  endfunction

  localparam logic [255:0][15:0] BASE = base_table();
  localparam logic [255:0][7:0] SLOPE = slope_table();

  assign base = BASE[index];
  assign slope = SLOPE[index];

endmodule
