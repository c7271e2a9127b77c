// Two of four core_clk flops behind a clock gate: the gating share check must fail
module gating_case (core_clk, ring_clk, enable, d, q);
 input core_clk;
 input ring_clk;
 input enable;
 input [4:0] d;
 output [4:0] q;
 wire clock_buffered;
 wire clock_gated;
 wire clock_inverted;

 BUFx2_ASAP7_75t_L clock_buffer (.A(core_clk),
    .Y(clock_buffered));
 ICGx1_ASAP7_75t_L clock_gate (.CLK(clock_buffered),
    .ENA(enable),
    .SE(1'b0),
    .GCLK(clock_gated));
 INVx1_ASAP7_75t_SL clock_inverter (.A(clock_buffered),
    .Y(clock_inverted));
 DFFHQNx1_ASAP7_75t_L gated_0 (.CLK(clock_gated),
    .D(d[0]),
    .QN(q[0]));
 DFFHQNx1_ASAP7_75t_L gated_1 (.CLK(clock_gated),
    .D(d[1]),
    .QN(q[1]));
 DFFHQNx1_ASAP7_75t_L free_0 (.CLK(clock_buffered),
    .D(d[2]),
    .QN(q[2]));
 DFFHQNx1_ASAP7_75t_L free_1 (.CLK(clock_inverted),
    .D(d[3]),
    .QN(q[3]));
 DFFHQNx1_ASAP7_75t_L ring_0 (.CLK(ring_clk),
    .D(d[4]),
    .QN(q[4]));
endmodule
