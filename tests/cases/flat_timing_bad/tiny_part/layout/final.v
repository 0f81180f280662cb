// ============================================================================
// final.v : one-register partition of the flat timing bad case
// ============================================================================
module tiny_part (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 DFFHQNx1_ASAP7_75t_L data_reg (.CLK(clk),
    .D(d),
    .QN(q));
endmodule
