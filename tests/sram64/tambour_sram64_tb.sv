// Two-macro bank against a behavioral 256x128 bank, cycle by cycle
`timescale 1ns/1ps

module tambour_sram64_tb;

  localparam int RANDOM_CYCLES = 4000;
  localparam int REPORTED_MISMATCHES = 20;

  logic         clk = 1'b0;
  logic         enable = 1'b0;
  logic         write = 1'b0;
  logic [7:0]   addr = '0;
  logic [127:0] wdata = '0;
  logic [127:0] rdata;

  always #0.5 clk = ~clk;

  tambour_sram dut (
    .clk    (clk),
    .enable (enable),
    .write  (write),
    .addr   (addr),
    .wdata  (wdata),
    .rdata  (rdata)
  );

  // reference bank
  logic [127:0] reference_mem [0:255];
  bit           reference_written [0:255];
  logic [127:0] expected = '0;
  bit           expected_known = 1'b0;
  logic [7:0]   expected_addr = '0;
  int           cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (enable) begin
      if (write) begin
        reference_mem[addr] <= wdata;
        reference_written[addr] <= 1'b1;
      end
      expected <= reference_mem[addr];
      expected_known <= reference_written[addr];
      expected_addr <= addr;
    end
  end

  // comparison
  // A word that was never written is unknown in both banks and is not
  // compared, so the result does not depend on how the simulator starts
  // its memories.
  int checks = 0;
  int mismatches = 0;
  bit address_checked [0:255];

  always @(negedge clk) begin
    if (expected_known) begin
      checks++;
      address_checked[expected_addr] = 1'b1;
      if (rdata !== expected) begin
        mismatches++;
        if (mismatches <= REPORTED_MISMATCHES) begin
          $error("cycle %0d, address %02h: rdata %032h, expected %032h", cycle, expected_addr, rdata, expected);
        end
      end
    end
  end

  // stimulus
  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [7:0] random_address();
    return ($urandom_range(0, 1) == 0) ? 8'($urandom_range(0, 7)) : 8'($urandom_range(0, 255));
  endfunction

  task automatic access(input logic enable_value, input logic write_value,
                        input logic [7:0] address, input logic [127:0] data);
    enable = enable_value;
    write = write_value;
    addr = address;
    wdata = data;
    @(negedge clk);
  endtask

  task automatic read_all();
    for (int address = 0; address < 256; address++) begin
      access(1'b1, 1'b0, 8'(address), random_word());
    end
  endtask

  function automatic logic [127:0] solid_pattern(int index);
    case (index)
      0: return '1;
      1: return '0;
      2: return {64'h0, {64{1'b1}}};
      default: return {{64{1'b1}}, 64'h0};
    endcase
  endfunction

  initial begin
    logic [7:0]   address;
    logic [7:0]   other;
    logic [127:0] data;

    repeat (2) @(negedge clk);

    // fill, then read up and down
    for (int index = 0; index < 256; index++) begin
      access(1'b1, 1'b1, 8'(index), random_word());
    end
    read_all();
    for (int index = 255; index >= 0; index--) begin
      access(1'b1, 1'b0, 8'(index), '0);
    end

    // solid patterns on both halves
    for (int pattern = 0; pattern < 4; pattern++) begin
      for (int index = 0; index < 256; index++) begin
        access(1'b1, 1'b1, 8'(index), solid_pattern(pattern));
      end
      read_all();
    end

    // walking one and walking zero
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      access(1'b1, 1'b1, 8'(bit_index), 128'(1) << bit_index);
      access(1'b1, 1'b1, 8'(bit_index + 128), ~(128'(1) << bit_index));
    end
    read_all();

    // back-to-back reads and writes
    for (int index = 0; index < 64; index++) begin
      address = 8'($urandom_range(0, 255));
      other = address ^ 8'($urandom_range(1, 255));
      access(1'b1, 1'b1, address, random_word());
      access(1'b1, 1'b0, address, random_word());
      access(1'b1, 1'b1, address, random_word());
      access(1'b1, 1'b1, address, random_word());
      access(1'b1, 1'b0, other, random_word());
      access(1'b1, 1'b1, other, random_word());
      access(1'b1, 1'b0, address, random_word());
      access(1'b1, 1'b0, other, random_word());
    end

    // enable low holds rdata
    for (int index = 0; index < 16; index++) begin
      access(1'b1, 1'b0, 8'($urandom_range(0, 255)), random_word());
      repeat (6) begin
        access(1'b0, 1'($urandom_range(0, 1)), 8'($urandom_range(0, 255)), random_word());
      end
    end

    // a write with enable low is ignored
    for (int index = 0; index < 16; index++) begin
      address = 8'($urandom_range(0, 255));
      data = random_word();
      access(1'b1, 1'b1, address, data);
      access(1'b0, 1'b1, address, ~data);
      access(1'b0, 1'b1, address, random_word());
      access(1'b1, 1'b0, address, random_word());
    end

    // random traffic
    repeat (RANDOM_CYCLES) begin
      access(1'($urandom_range(0, 3) != 0), 1'($urandom_range(0, 1)), random_address(), random_word());
    end
    access(1'b0, 1'b0, '0, '0);
    access(1'b0, 1'b0, '0, '0);

    conclude();
  end

  // verdict
  task automatic conclude();
    int unchecked = 0;
    for (int address = 0; address < 256; address++) begin
      if (!address_checked[address]) begin
        unchecked++;
      end
    end
    $display("sram64 bank: %0d words compared, %0d mismatches, %0d addresses never compared",
             checks, mismatches, unchecked);
    if (mismatches == 0 && unchecked == 0) begin
      $display("sram64 bank: PASS %0d cycles", cycle);
    end else begin
      $display("sram64 bank: FAIL %0d mismatches in %0d cycles", mismatches, cycle);
      $fatal(1, "sram64 bank: the two-macro bank differs from the reference");
    end
    $finish;
  endtask

  // watchdog
  initial begin
    #100000;
    $display("sram64 bank: FAIL watchdog at cycle %0d", cycle);
    $fatal(1, "sram64 bank: the stimulus did not finish in time");
  end

endmodule
