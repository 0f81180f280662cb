// ============================================================================
// final.v : two partition copies with a late clock and a long path
// ============================================================================
module tiny_top (fabric_clk,
    data_in,
    data_out);
 input fabric_clk;
 input data_in;
 output data_out;

 wire clock_0;
 wire clock_1;
 wire clock_2;
 wire clock_3;
 wire clock_4;
 wire clock_5;
 wire clock_6;
 wire clock_7;
 wire clock_8;
 wire clock_9;
 wire clock_10;
 wire clock_11;
 wire path_0;
 wire path_1;
 wire path_2;
 wire path_3;
 wire path_4;
 wire path_5;
 wire path_6;

 // The copy u_late is clocked twelve buffers after u_early
 BUFx2_ASAP7_75t_L clock_buffer_0 (.A(fabric_clk),
    .Y(clock_0));
 BUFx2_ASAP7_75t_L clock_buffer_1 (.A(clock_0),
    .Y(clock_1));
 BUFx2_ASAP7_75t_L clock_buffer_2 (.A(clock_1),
    .Y(clock_2));
 BUFx2_ASAP7_75t_L clock_buffer_3 (.A(clock_2),
    .Y(clock_3));
 BUFx2_ASAP7_75t_L clock_buffer_4 (.A(clock_3),
    .Y(clock_4));
 BUFx2_ASAP7_75t_L clock_buffer_5 (.A(clock_4),
    .Y(clock_5));
 BUFx2_ASAP7_75t_L clock_buffer_6 (.A(clock_5),
    .Y(clock_6));
 BUFx2_ASAP7_75t_L clock_buffer_7 (.A(clock_6),
    .Y(clock_7));
 BUFx2_ASAP7_75t_L clock_buffer_8 (.A(clock_7),
    .Y(clock_8));
 BUFx2_ASAP7_75t_L clock_buffer_9 (.A(clock_8),
    .Y(clock_9));
 BUFx2_ASAP7_75t_L clock_buffer_10 (.A(clock_9),
    .Y(clock_10));
 BUFx2_ASAP7_75t_L clock_buffer_11 (.A(clock_10),
    .Y(clock_11));
 tiny_part u_late (.clk(clock_11),
    .d(data_in),
    .q(path_0));
 INVx1_ASAP7_75t_L path_inverter_0 (.A(path_0),
    .Y(path_1));
 INVx1_ASAP7_75t_L path_inverter_1 (.A(path_1),
    .Y(path_2));
 INVx1_ASAP7_75t_L path_inverter_2 (.A(path_2),
    .Y(path_3));
 INVx1_ASAP7_75t_L path_inverter_3 (.A(path_3),
    .Y(path_4));
 INVx1_ASAP7_75t_L path_inverter_4 (.A(path_4),
    .Y(path_5));
 INVx1_ASAP7_75t_L path_inverter_5 (.A(path_5),
    .Y(path_6));
 tiny_part u_early (.clk(fabric_clk),
    .d(path_6),
    .q(data_out));
endmodule
