// ============================================================================
// scan_shift_bad.v : two scan chains, one with a flop left out of shift
// ============================================================================
module scan_shift_bad (fabric_clk,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input fabric_clk;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clock;
 wire stage_0;
 wire stage_1;
 wire stage_2;
 wire stage_3;
 wire stage_4;

 BUFx2_ASAP7_75t_L clock_buffer (.A(fabric_clk),
    .Y(clock));

 // Chain 0: the middle flop's scan enable is tied low, so it captures D
 SDFHx1_ASAP7_75t_L chain0_reg0 (.CLK(clock),
    .D(stage_2),
    .QN(stage_0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L chain0_reg1 (.CLK(clock),
    .D(stage_3),
    .QN(stage_1),
    .SE(1'b0),
    .SI(stage_0));
 SDFHx1_ASAP7_75t_L chain0_reg2 (.CLK(clock),
    .D(stage_0),
    .QN(stage_2),
    .SE(scan_en),
    .SI(stage_1));

 // Chain 1: two flops and an inverter
 SDFHx1_ASAP7_75t_L chain1_reg0 (.CLK(clock),
    .D(stage_2),
    .QN(stage_3),
    .SE(scan_en),
    .SI(scan_in[1]));
 INVx1_ASAP7_75t_SL chain1_inverter (.A(stage_3),
    .Y(stage_4));
 SDFHx1_ASAP7_75t_R chain1_reg1 (.CLK(clock),
    .D(stage_1),
    .QN(scan_out[1]),
    .SE(scan_en),
    .SI(stage_4));

 assign scan_out[0] = stage_2;
endmodule
