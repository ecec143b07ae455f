module lane_partition (core_clk,
    lane_valid,
    scan_en,
    scan_mode,
    scan_in,
    scan_out);
 input core_clk;
 input lane_valid;
 input scan_en;
 input scan_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire chain_0_0;
 wire chain_0_1;
 wire chain_0_2;
 wire chain_1_0;
 wire chain_1_1;
 wire sync_q;

 DLLx1_ASAP7_75t_R scan_lockup_0_0 (.CLK(core_clk),
    .D(scan_in[0]),
    .Q(chain_0_0));
 SDFHx1_ASAP7_75t_R \u_align.word_q_0  (.CLK(core_clk),
    .D(lane_valid),
    .QN(chain_0_1),
    .SE(scan_en),
    .SI(chain_0_0));
 SDFHx2_ASAP7_75t_R \u_fifo.stored[3]$_DFF_P_  (.CLK(core_clk),
    .D(sync_q),
    .QN(chain_0_2),
    .SE(scan_en),
    .SI(chain_0_1));
 SDFHx1_ASAP7_75t_L \u_fifo.count_q  (.CLK(core_clk),
    .D(chain_0_1),
    .QN(scan_out[0]),
    .SE(scan_en),
    .SI(chain_0_2));
 SDFHx1_ASAP7_75t_R \u_correlator.offset_q_0  (.CLK(core_clk),
    .D(lane_valid),
    .QN(chain_1_0),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \u_correlator.offset_q_1  (.CLK(core_clk),
    .D(chain_1_0),
    .QN(chain_1_1),
    .SE(scan_en),
    .SI(chain_1_0));
 BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(chain_1_1),
    .Y(scan_out[1]));
 DFFHQNx1_ASAP7_75t_R \u_sync.first_stage  (.CLK(core_clk),
    .D(lane_valid),
    .QN(sync_q));
endmodule
