// Three of five standard cells are SLVT: the SLVT share check must fail
module slvt_case (clock, a, b, y, q);
 input clock;
 input a;
 input b;
 output y;
 output q;
 wire sum;
 wire inverted;

 NAND2xp5_ASAP7_75t_SL gate_0 (.A(a),
    .B(b),
    .Y(sum));
 INVx1_ASAP7_75t_SL gate_1 (.A(sum),
    .Y(inverted));
 BUFx2_ASAP7_75t_SL gate_2 (.A(inverted),
    .Y(y));
 DFFHQNx1_ASAP7_75t_L flop (.CLK(clock),
    .D(inverted),
    .QN(q));
 TAPCELL_ASAP7_75t_L tap ();
 TIELOx1_ASAP7_75t_L tie (.L());
endmodule
