// Lane partition: marker lock, word alignment and the crossing into the core clock.
module lane_partition #(
  parameter  int OFFSETS_PER_CYCLE = 32,
  localparam int GROUPS            = (32 + OFFSETS_PER_CYCLE - 1) / OFFSETS_PER_CYCLE,
  localparam int GROUP_BITS        = (GROUPS > 1) ? $clog2(GROUPS) : 1
) (
  input  logic         lane_clk,
  input  logic         lane_rst_n,
  input  logic         lane_valid,
  input  logic [127:0] lane_data,
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         word_valid,
  output logic         word_sof,
  output logic [127:0] word_data,
  input  logic         cfg_valid,
  input  logic [3:0]   cfg_addr,
  input  logic [31:0]  cfg_data,
  output logic         sts_locked,
  output logic [4:0]   sts_offset,
  output logic         sts_clock_present,
  output logic         sts_enabled,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic                         lane_clock;
  logic                         lane_pin_reset_n;      // lane pin alone, for the monitor
  logic                         lane_reset_n;
  logic                         core_reset_at_lane_n;
  logic                         core_reset_n;
  logic                         lane_reset_at_core_n;
  logic                         clock_present;
  logic                         lane_run;
  logic                         lane_up;
  logic [127:0]                 marker;
  logic [7:0]                   threshold;
  logic [13:0]                  frame_blocks;
  logic                         ingress_valid;
  logic [127:0]                 ingress_data;
  logic [63:0]                  ingress_hard;
  logic [GROUP_BITS-1:0]        group;
  logic                         window_valid;
  logic                         match_valid;
  logic [OFFSETS_PER_CYCLE-1:0] match;
  logic [GROUP_BITS-1:0]        match_group;
  logic                         locked;
  logic [4:0]                   offset;
  logic                         correlator_active;
  logic                         arrival_valid;
  logic                         keep;
  logic                         sof;
  logic                         aligned_valid;
  logic                         aligned_sof;
  logic [127:0]                 aligned_data;

  // CLOCK AND RESETS
  clock_mux u_lane_clock_mux (
    .func_clk  (lane_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane_clock)
  );

  reset_sync u_lane_pin_reset (
    .clk       (lane_clock),
    .rst_in_n  (lane_rst_n),
    .rst_out_n (lane_pin_reset_n)
  );

  // A lane whose clock the core finds absent is held in reset, even with its clock stopped.
  reset_sync u_lane_reset (
    .clk       (lane_clock),
    .rst_in_n  (lane_rst_n & clock_present),
    .rst_out_n (lane_reset_n)
  );

  reset_sync u_core_reset_at_lane (
    .clk       (lane_clock),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_reset_at_lane_n)
  );

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_lane_reset_at_core (
    .clk       (core_clk),
    .rst_in_n  (lane_rst_n),
    .rst_out_n (lane_reset_at_core_n)
  );

  assign lane_up = core_reset_n & lane_reset_at_core_n & clock_present;

  // CONFIGURATION
  config_copy u_config (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .lane_clk     (lane_clock),
    .lane_reset_n (lane_reset_n),
    .scan_en      (scan_en),
    .enabled      (sts_enabled),
    .lane_run     (lane_run),
    .marker       (marker),
    .threshold    (threshold),
    .frame_blocks (frame_blocks)
  );

  // LANE PATH
  lane_ingress u_ingress (
    .clk        (lane_clock),
    .run        (lane_run),
    .lane_valid (lane_valid),
    .lane_data  (lane_data),
    .word_valid (ingress_valid),
    .word_data  (ingress_data)
  );

  for (genvar symbol = 0; symbol < 32; symbol++) begin : g_hard
    assign ingress_hard[2 * symbol +: 2] = ingress_data[4 * symbol +: 2];
  end

  marker_correlator #(
    .OFFSETS (OFFSETS_PER_CYCLE)
  ) u_correlator (
    .clk          (lane_clock),
    .scan_en      (scan_en),
    .run          (lane_run),
    .active       (correlator_active),
    .word_valid   (ingress_valid),
    .word_hard    (ingress_hard),
    .marker       (marker),
    .threshold    (threshold),
    .group        (group),
    .window_valid (window_valid),
    .match_valid  (match_valid),
    .match        (match),
    .match_group  (match_group)
  );

  lock_control #(
    .OFFSETS (OFFSETS_PER_CYCLE)
  ) u_lock (
    .clk          (lane_clock),
    .run          (lane_run),
    .frame_blocks (frame_blocks),
    .window_valid (window_valid),
    .match_valid  (match_valid),
    .match        (match),
    .match_group  (match_group),
    .group        (group),
    .locked       (locked),
    .offset       (offset),
    .active       (correlator_active)
  );

  word_aligner u_aligner (
    .clk           (lane_clock),
    .word_valid    (ingress_valid),
    .word_data     (ingress_data),
    .offset        (offset),
    .keep          (keep),
    .sof           (sof),
    .arrival_valid (arrival_valid),
    .aligned_valid (aligned_valid),
    .aligned_sof   (aligned_sof),
    .aligned_data  (aligned_data)
  );

  marker_removal u_marker_removal (
    .clk           (lane_clock),
    .locked        (locked),
    .frame_blocks  (frame_blocks),
    .arrival_valid (arrival_valid),
    .keep          (keep),
    .sof           (sof)
  );

  // CROSSING TO THE CORE CLOCK
  lane_fifo u_fifo (
    .write_clk     (lane_clock),
    .write_reset_n (lane_reset_n & core_reset_at_lane_n),
    .write_valid   (aligned_valid),
    .write_sof     (aligned_sof),
    .write_data    (aligned_data),
    .read_clk      (core_clk),
    .read_reset_n  (lane_up),
    .scan_en       (scan_en),
    .word_valid    (word_valid),
    .word_sof      (word_sof),
    .word_data     (word_data)
  );

  // STATUS
  clock_monitor u_clock_monitor (
    .lane_clk         (lane_clock),
    .lane_pin_reset_n (lane_pin_reset_n),
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .pause            (!lane_reset_at_core_n),
    .present          (clock_present)
  );

  assign sts_clock_present = clock_present;

  lane_status u_status (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .lane_up      (lane_up),
    .lane_locked  (locked),
    .lane_offset  (offset),
    .sts_locked   (sts_locked),
    .sts_offset   (sts_offset)
  );

  // Scan chains are stitched after placement.
  assign scan_out = '0;

endmodule
