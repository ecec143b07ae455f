module pingo_dil (core_clk,
    dec0_data,
    lane0_data);
 input core_clk;
 output [0:0] dec0_data;
 input [0:0] lane0_data;

 wire ck;
 wire dq;
 wire ld;
 wire q0;
 wire q0b;
 wire r0;
 wire w0;
 wire w0b;
 wire wen;
 wire x;

 lane_partition u_lane0 (.core_clk(ck),
    .lane_data({ld}),
    .word_data({w0}));
 fakeregfile_128x64 \column[0].u_bank.u_low.u_macro  (.wclk(ck),
    .rclk(ck),
    .wen_in(wen),
    .wdata_in({w0b}),
    .rdata_out({r0}));
 BUFx2_ASAP7_75t_R clkbuf_0_core_clk (.A(core_clk),
    .Y(ck));
 BUFx2_ASAP7_75t_R input5 (.A(lane0_data[0]),
    .Y(ld));
 BUFx2_ASAP7_75t_R rebuffer1 (.A(w0),
    .Y(w0b));
 TIEHIx1_ASAP7_75t_R \column[0].u_bank.u_low.u_macro_8  (.H(wen));
 DFFHQNx1_ASAP7_75t_R \column[0].u_bank.read_word[0]$_DFF_P_  (.CLK(ck),
    .D(r0),
    .QN(q0));
 BUFx2_ASAP7_75t_R rebuffer7 (.A(q0),
    .Y(q0b));
 INVx1_ASAP7_75t_R _2_ (.A(q0b),
    .Y(x));
 DFFHQNx1_ASAP7_75t_R \decoder[0].u_port.low_data[0]$_DFF_P_  (.CLK(ck),
    .D(x),
    .QN(dq));
 BUFx2_ASAP7_75t_R output6 (.A(dq),
    .Y(dec0_data[0]));
endmodule
