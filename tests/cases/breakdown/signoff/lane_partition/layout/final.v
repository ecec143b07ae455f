module lane_partition (core_clk,
    lane_data,
    word_data);
 input core_clk;
 input [0:0] lane_data;
 output [0:0] word_data;

 wire ck;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;

 BUFx2_ASAP7_75t_R input1 (.A(lane_data[0]),
    .Y(n1));
 BUFx2_ASAP7_75t_R clkbuf_0_core_clk (.A(core_clk),
    .Y(ck));
 DFFHQNx1_ASAP7_75t_R \u_correlator.window$_DFF_P_  (.CLK(ck),
    .D(n1),
    .QN(n2));
 DFFHQNx1_ASAP7_75t_R \u_correlator.flag$_DFF_P_  (.CLK(ck),
    .D(n1),
    .QN(n3));
 NAND2x1_ASAP7_75t_R _1_ (.A(n2),
    .B(n3),
    .Y(n4));
 BUFx2_ASAP7_75t_R hold2 (.A(n4),
    .Y(n5));
 DFFHQNx1_ASAP7_75t_R \u_fifo.entry$_DFF_P_  (.CLK(ck),
    .D(n5),
    .QN(n6));
 BUFx2_ASAP7_75t_R rebuffer3 (.A(n6),
    .Y(n7));
 BUFx2_ASAP7_75t_R output4 (.A(n7),
    .Y(word_data[0]));
endmodule
