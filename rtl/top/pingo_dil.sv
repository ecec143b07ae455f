// Eight-lane deskew and deinterleaver with its banks, crossbar and register interface.
module pingo_dil (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  // LANES
  input  logic         lane_clk0,
  input  logic         lane0_rst_n,
  input  logic         lane0_valid,
  input  logic [127:0] lane0_data,
  input  logic         lane_clk1,
  input  logic         lane1_rst_n,
  input  logic         lane1_valid,
  input  logic [127:0] lane1_data,
  input  logic         lane_clk2,
  input  logic         lane2_rst_n,
  input  logic         lane2_valid,
  input  logic [127:0] lane2_data,
  input  logic         lane_clk3,
  input  logic         lane3_rst_n,
  input  logic         lane3_valid,
  input  logic [127:0] lane3_data,
  input  logic         lane_clk4,
  input  logic         lane4_rst_n,
  input  logic         lane4_valid,
  input  logic [127:0] lane4_data,
  input  logic         lane_clk5,
  input  logic         lane5_rst_n,
  input  logic         lane5_valid,
  input  logic [127:0] lane5_data,
  input  logic         lane_clk6,
  input  logic         lane6_rst_n,
  input  logic         lane6_valid,
  input  logic [127:0] lane6_data,
  input  logic         lane_clk7,
  input  logic         lane7_rst_n,
  input  logic         lane7_valid,
  input  logic [127:0] lane7_data,
  // DECODER PORTS
  output logic         dec0_valid,
  output logic [255:0] dec0_data,
  output logic         dec1_valid,
  output logic [255:0] dec1_data,
  output logic         dec2_valid,
  output logic [255:0] dec2_data,
  output logic         dec3_valid,
  output logic [255:0] dec3_data,
  // AHB-LITE
  input  logic         ahb_hsel,
  input  logic         ahb_hwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  // SCAN
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [135:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [135:0] scan_out
);

  logic core_clock;
  logic fabric_clock;
  logic core_reset_n;

  logic [7:0]        word_valid;
  logic [7:0]        word_sof;
  logic [7:0][127:0] word_data;
  logic [7:0]        sts_locked;
  logic [7:0][4:0]   sts_offset;
  logic [7:0]        sts_clock_present;
  logic [7:0]        sts_enabled;

  logic [1:0]        cfg_valid;
  logic [1:0][2:0]   cfg_address;
  logic [1:0][31:1]  cfg_data_shared;
  logic [7:0]        cfg_data_lane;

  logic [7:0]        write_enable;
  logic [7:0][6:0]   write_address;
  logic [7:0][127:0] write_data;
  logic [7:0][127:0] read_word;

  logic              running;
  logic              restart;
  logic [7:0]        start_held;
  logic [7:0]        lane_fault;
  logic [7:0]        over_limit;
  logic [7:0]        lane_ready;
  logic [7:0]        deskew_error;
  logic              issue_next;
  logic              issue;
  logic [6:0]        row;
  logic              macro_valid;
  logic [2:0]        macro_row;
  logic              read_valid;
  logic [7:0][127:0] half_word;
  logic [3:0]        port_valid;
  logic [3:0][255:0] port_data;

  logic [7:0]        lane_locked;
  logic [7:0][4:0]   lane_offset;
  logic [7:0]        lane_clock_present;
  logic [7:0]        lane_enabled;
  logic [7:0]        lock_loss_flag;
  logic [7:0]        deskew_error_flag;
  logic [31:0]       row_count;

  logic [7:0]        lane_enable;
  logic [7:0]        threshold;
  logic [12:0]       frame_length;
  logic [3:0][31:0]  marker;

  // CLOCKS AND RESET
  clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clock)
  );

  clock_mux u_fabric_clock_mux (
    .func_clk  (fab_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (fabric_clock)
  );

  reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_reset_n)
  );

  // LANE PARTITIONS
  // A partition's scan_clk pin takes the muxed core clock, as its core_clk
  // pin does, through a clock gate of its own that opens in scan mode: in
  // shift the core clock is scan_clk, and both pins then share one path up
  // to the partition but for the gate. In func the gate holds the pin low,
  // as the partition's own constraints and power take it, and the
  // partition's lane clock mux passes lane_clk.
  logic [7:0] partition_scan_clock;

  for (genvar lane = 0; lane < 8; lane++) begin : g_partition_scan_clock
    clock_gate u_gate (
      .clk         (core_clock),
      .enable      (scan_mode),
      .test_enable (scan_en),
      .gated_clk   (partition_scan_clock[lane])
    );
  end

  // Partition I takes chip chains 16I to 16I+15. Its scan outputs and the top's
  // last eight scan inputs are joined when the chains are stitched.
  // verilator lint_off PINCONNECTEMPTY
  lane_partition u_lane0 (
    .lane_clk          (lane_clk0),
    .lane_rst_n        (lane0_rst_n),
    .lane_valid        (lane0_valid),
    .lane_data         (lane0_data),
    .core_clk          (core_clock),
    .core_rst_n        (core_rst_n),
    .word_valid        (word_valid[0]),
    .word_sof          (word_sof[0]),
    .word_data         (word_data[0]),
    .cfg_valid         (cfg_valid[0]),
    .cfg_addr          ({1'b0, cfg_address[0]}),
    .cfg_data          ({cfg_data_shared[0], cfg_data_lane[0]}),
    .sts_locked        (sts_locked[0]),
    .sts_offset        (sts_offset[0]),
    .sts_clock_present (sts_clock_present[0]),
    .sts_enabled       (sts_enabled[0]),
    .scan_clk          (partition_scan_clock[0]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:0]),
    .scan_out          ()
  );

  lane_partition u_lane1 (
    .lane_clk          (lane_clk1),
    .lane_rst_n        (lane1_rst_n),
    .lane_valid        (lane1_valid),
    .lane_data         (lane1_data),
    .core_clk          (core_clock),
    .core_rst_n        (core_rst_n),
    .word_valid        (word_valid[1]),
    .word_sof          (word_sof[1]),
    .word_data         (word_data[1]),
    .cfg_valid         (cfg_valid[0]),
    .cfg_addr          ({1'b0, cfg_address[0]}),
    .cfg_data          ({cfg_data_shared[0], cfg_data_lane[1]}),
    .sts_locked        (sts_locked[1]),
    .sts_offset        (sts_offset[1]),
    .sts_clock_present (sts_clock_present[1]),
    .sts_enabled       (sts_enabled[1]),
    .scan_clk          (partition_scan_clock[1]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[31:16]),
    .scan_out          ()
  );

  lane_partition u_lane2 (
    .lane_clk          (lane_clk2),
    .lane_rst_n        (lane2_rst_n),
    .lane_valid        (lane2_valid),
    .lane_data         (lane2_data),
    .core_clk          (core_clock),
    .core_rst_n        (core_rst_n),
    .word_valid        (word_valid[2]),
    .word_sof          (word_sof[2]),
    .word_data         (word_data[2]),
    .cfg_valid         (cfg_valid[0]),
    .cfg_addr          ({1'b0, cfg_address[0]}),
    .cfg_data          ({cfg_data_shared[0], cfg_data_lane[2]}),
    .sts_locked        (sts_locked[2]),
    .sts_offset        (sts_offset[2]),
    .sts_clock_present (sts_clock_present[2]),
    .sts_enabled       (sts_enabled[2]),
    .scan_clk          (partition_scan_clock[2]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[47:32]),
    .scan_out          ()
  );

  lane_partition u_lane3 (
    .lane_clk          (lane_clk3),
    .lane_rst_n        (lane3_rst_n),
    .lane_valid        (lane3_valid),
    .lane_data         (lane3_data),
    .core_clk          (core_clock),
    .core_rst_n        (core_rst_n),
    .word_valid        (word_valid[3]),
    .word_sof          (word_sof[3]),
    .word_data         (word_data[3]),
    .cfg_valid         (cfg_valid[0]),
    .cfg_addr          ({1'b0, cfg_address[0]}),
    .cfg_data          ({cfg_data_shared[0], cfg_data_lane[3]}),
    .sts_locked        (sts_locked[3]),
    .sts_offset        (sts_offset[3]),
    .sts_clock_present (sts_clock_present[3]),
    .sts_enabled       (sts_enabled[3]),
    .scan_clk          (partition_scan_clock[3]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[63:48]),
    .scan_out          ()
  );

  lane_partition u_lane4 (
    .lane_clk          (lane_clk4),
    .lane_rst_n        (lane4_rst_n),
    .lane_valid        (lane4_valid),
    .lane_data         (lane4_data),
    .core_clk          (core_clock),
    .core_rst_n        (core_rst_n),
    .word_valid        (word_valid[4]),
    .word_sof          (word_sof[4]),
    .word_data         (word_data[4]),
    .cfg_valid         (cfg_valid[1]),
    .cfg_addr          ({1'b0, cfg_address[1]}),
    .cfg_data          ({cfg_data_shared[1], cfg_data_lane[4]}),
    .sts_locked        (sts_locked[4]),
    .sts_offset        (sts_offset[4]),
    .sts_clock_present (sts_clock_present[4]),
    .sts_enabled       (sts_enabled[4]),
    .scan_clk          (partition_scan_clock[4]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[79:64]),
    .scan_out          ()
  );

  lane_partition u_lane5 (
    .lane_clk          (lane_clk5),
    .lane_rst_n        (lane5_rst_n),
    .lane_valid        (lane5_valid),
    .lane_data         (lane5_data),
    .core_clk          (core_clock),
    .core_rst_n        (core_rst_n),
    .word_valid        (word_valid[5]),
    .word_sof          (word_sof[5]),
    .word_data         (word_data[5]),
    .cfg_valid         (cfg_valid[1]),
    .cfg_addr          ({1'b0, cfg_address[1]}),
    .cfg_data          ({cfg_data_shared[1], cfg_data_lane[5]}),
    .sts_locked        (sts_locked[5]),
    .sts_offset        (sts_offset[5]),
    .sts_clock_present (sts_clock_present[5]),
    .sts_enabled       (sts_enabled[5]),
    .scan_clk          (partition_scan_clock[5]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[95:80]),
    .scan_out          ()
  );

  lane_partition u_lane6 (
    .lane_clk          (lane_clk6),
    .lane_rst_n        (lane6_rst_n),
    .lane_valid        (lane6_valid),
    .lane_data         (lane6_data),
    .core_clk          (core_clock),
    .core_rst_n        (core_rst_n),
    .word_valid        (word_valid[6]),
    .word_sof          (word_sof[6]),
    .word_data         (word_data[6]),
    .cfg_valid         (cfg_valid[1]),
    .cfg_addr          ({1'b0, cfg_address[1]}),
    .cfg_data          ({cfg_data_shared[1], cfg_data_lane[6]}),
    .sts_locked        (sts_locked[6]),
    .sts_offset        (sts_offset[6]),
    .sts_clock_present (sts_clock_present[6]),
    .sts_enabled       (sts_enabled[6]),
    .scan_clk          (partition_scan_clock[6]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[111:96]),
    .scan_out          ()
  );

  lane_partition u_lane7 (
    .lane_clk          (lane_clk7),
    .lane_rst_n        (lane7_rst_n),
    .lane_valid        (lane7_valid),
    .lane_data         (lane7_data),
    .core_clk          (core_clock),
    .core_rst_n        (core_rst_n),
    .word_valid        (word_valid[7]),
    .word_sof          (word_sof[7]),
    .word_data         (word_data[7]),
    .cfg_valid         (cfg_valid[1]),
    .cfg_addr          ({1'b0, cfg_address[1]}),
    .cfg_data          ({cfg_data_shared[1], cfg_data_lane[7]}),
    .sts_locked        (sts_locked[7]),
    .sts_offset        (sts_offset[7]),
    .sts_clock_present (sts_clock_present[7]),
    .sts_enabled       (sts_enabled[7]),
    .scan_clk          (partition_scan_clock[7]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[127:112]),
    .scan_out          ()
  );

  // verilator lint_on PINCONNECTEMPTY

  // BANK COLUMNS
  // Each column keeps its lane's frame start, write address and unread
  // count, so that only registered flags cross the band to the centre.
  for (genvar lane = 0; lane < 8; lane++) begin : column
    bank_write_stage #(
      .LANE (lane)
    ) u_write_stage (
      .clk               (core_clock),
      .rst_n             (core_reset_n),
      .scan_en           (scan_en),
      .word_valid        (word_valid[lane]),
      .word_sof          (word_sof[lane]),
      .word_data         (word_data[lane]),
      .sts_locked        (sts_locked[lane]),
      .sts_enabled       (sts_enabled[lane]),
      .sts_clock_present (sts_clock_present[lane]),
      .running           (running),
      .restart           (restart),
      .issue_next        (issue_next),
      .issue             (issue),
      .start_held        (start_held[lane]),
      .lane_fault        (lane_fault[lane]),
      .over_limit        (over_limit[lane]),
      .lane_ready        (lane_ready[lane]),
      .deskew_error      (deskew_error[lane]),
      .write_enable      (write_enable[lane]),
      .write_address     (write_address[lane]),
      .write_data        (write_data[lane])
    );

    // Row R reads bank i at address R + 8i
    bank u_bank (
      .clk            (core_clock),
      .rst_n          (core_reset_n),
      .scan_en        (scan_en),
      .write_enable   (write_enable[lane]),
      .write_address  (write_address[lane]),
      .write_data     (write_data[lane]),
      .read_enable    (issue),
      .read_address   ({row[6:3] + 4'(lane), row[2:0]}),
      .capture_enable (macro_valid),
      .read_word      (read_word[lane])
    );
  end

  // FRAME START AND READS
  frame_start_control u_frame_start (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .start_held (start_held),
    .lane_fault (lane_fault),
    .over_limit (over_limit),
    .running    (running),
    .restart    (restart)
  );

  read_scheduler u_read_scheduler (
    .clk         (core_clock),
    .rst_n       (core_reset_n),
    .running     (running),
    .restart     (restart),
    .lane_ready  (lane_ready),
    .issue_next  (issue_next),
    .issue       (issue),
    .row         (row),
    .macro_valid (macro_valid),
    .macro_row   (macro_row),
    .read_valid  (read_valid)
  );

  // CROSSBAR AND DECODER PORTS
  crossbar u_crossbar (
    .clk       (core_clock),
    .macro_row (macro_row),
    .bank_word (read_word),
    .half_word (half_word)
  );

  for (genvar port = 0; port < 4; port++) begin : decoder
    decoder_port u_port (
      .clk        (core_clock),
      .rst_n      (core_reset_n),
      .scan_en    (scan_en),
      .read_valid (read_valid),
      .half_word  (half_word[2 * port + 1 : 2 * port]),
      .port_valid (port_valid[port]),
      .port_data  (port_data[port])
    );
  end

  assign dec0_valid = port_valid[0];
  assign dec0_data = port_data[0];
  assign dec1_valid = port_valid[1];
  assign dec1_data = port_data[1];
  assign dec2_valid = port_valid[2];
  assign dec2_data = port_data[2];
  assign dec3_valid = port_valid[3];
  assign dec3_data = port_data[3];

  // STATUS AND CONFIGURATION
  status_collection u_status (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .sts_locked         (sts_locked),
    .sts_offset         (sts_offset),
    .sts_clock_present  (sts_clock_present),
    .sts_enabled        (sts_enabled),
    .deskew_error       (deskew_error),
    .row_delivered      (read_valid),
    .lane_locked        (lane_locked),
    .lane_offset        (lane_offset),
    .lane_clock_present (lane_clock_present),
    .lane_enabled       (lane_enabled),
    .lock_loss_flag     (lock_loss_flag),
    .deskew_error_flag  (deskew_error_flag),
    .row_count          (row_count)
  );

  configuration_sweep u_sweep (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .lane_enable     (lane_enable),
    .threshold       (threshold),
    .frame_length    (frame_length),
    .marker          (marker),
    .cfg_valid       (cfg_valid),
    .cfg_address     (cfg_address),
    .cfg_data_shared (cfg_data_shared),
    .cfg_data_lane   (cfg_data_lane)
  );

  // AHB SLAVE
  // Zero wait states and OKAY only. HSIZE, HBURST and HPROT are not used.
  ahb_register_file u_register_file (
    .clk                 (fabric_clock),
    .rst_n               (fab_rst_n),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr[11:2]),
    .ahb_transfer_active (ahb_htrans[1]),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hrdata          (ahb_hrdata),
    .lane_locked         (lane_locked),
    .lane_clock_present  (lane_clock_present),
    .lane_enabled        (lane_enabled),
    .lane_offset         (lane_offset),
    .lock_loss_flag      (lock_loss_flag),
    .deskew_error_flag   (deskew_error_flag),
    .running             (running),
    .row_count           (row_count),
    .lane_enable         (lane_enable),
    .threshold           (threshold),
    .frame_length        (frame_length),
    .marker              (marker)
  );

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // SCAN
  assign scan_out = '0;

endmodule
