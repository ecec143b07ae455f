module pingo_dil (core_rst_n,
    scan_clk,
    scan_en,
    scan_mode,
    lane0_valid,
    scan_in,
    scan_out);
 input core_rst_n;
 input scan_clk;
 input scan_en;
 input scan_mode;
 input lane0_valid;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire chain_0_0;
 wire chain_1_0;
 wire chain_1_1;
 wire row_enable;

 SDFHx1_ASAP7_75t_R \u_scheduler.row_q_0  (.CLK(scan_clk),
    .D(row_enable),
    .QN(chain_0_0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \u_scheduler.row_q_1  (.CLK(scan_clk),
    .D(chain_0_0),
    .QN(chain_1_0),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx2_ASAP7_75t_R \u_scheduler.row_q_2  (.CLK(scan_clk),
    .D(chain_1_0),
    .QN(chain_1_1),
    .SE(scan_en),
    .SI(chain_1_0));
 SDFHx1_ASAP7_75t_R \u_status.count_q_0  (.CLK(scan_clk),
    .D(core_rst_n),
    .QN(scan_out[2]),
    .SE(scan_en),
    .SI(scan_in[2]));
 AND2x2_ASAP7_75t_R row_gate (.A(core_rst_n),
    .B(lane0_valid),
    .Y(row_enable));
 lane_partition u_lane0 (.core_clk(scan_clk),
    .lane_valid(lane0_valid),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in({chain_1_1,
    chain_0_0}),
    .scan_out({scan_out[1],
    scan_out[0]}));
endmodule
