`timescale 1ns / 1ps

module four_state_tb;

  import pingo_dil_model_pkg::*;

  localparam real CORE_PERIOD_NS = 1.0;
  localparam real LANE_PERIOD_NS = 1.2045;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam real WATCHDOG_NS = 8000.0;
  localparam int  FRAME_LEN = 0;

  // Every reset pin is low from the start, and each domain's reset has acted
  // well within eight cycles of its slowest clock (the fabric's, 16 ns).
  localparam real RESET_ACTED_NS = 20.0;
  localparam real RESET_HOLD_NS = 30.0;
  localparam real PULSE_NS = 20.0;

  // CLOCKS, RESETS AND PORTS
  logic          core_clk;
  logic          fab_clk;
  logic          scan_clk;
  logic          core_rst_n;
  logic          fab_rst_n;
  logic [7:0]    lane_rst_n;
  wire  [7:0]    lane_clk;
  wire  [7:0]    lane_valid;
  wire  [127:0]  lane_data [LANES];
  wire  [3:0]    dec_valid;
  wire  [1023:0] dec_data;
  logic          scan_mode;
  logic          scan_en;
  logic [135:0]  scan_in;
  wire  [135:0]  scan_out;
  wire           ahb_hsel;
  wire  [11:0]   ahb_haddr;
  wire  [1:0]    ahb_htrans;
  wire           ahb_hwrite;
  wire  [2:0]    ahb_hsize;
  wire  [2:0]    ahb_hburst;
  wire  [3:0]    ahb_hprot;
  wire  [31:0]   ahb_hwdata;
  wire           ahb_hready;
  wire           ahb_hreadyout;
  wire           ahb_hresp;
  wire  [31:0]   ahb_hrdata;

  initial begin
    core_clk = 1'b0;
    fab_clk = 1'b0;
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    lane_rst_n = '0;
  end

  // The fabric clock toggles on every core rising edge.
  initial begin
    #(CORE_PERIOD_NS / 2.0);
    forever begin
      core_clk = 1'b1;
      fab_clk = ~fab_clk;
      #(CORE_PERIOD_NS / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD_NS / 2.0);
    end
  end

  initial begin
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  // DESIGN
  pingo_dil dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .lane_clk0     (lane_clk[0]),
    .lane0_rst_n   (lane_rst_n[0]),
    .lane0_valid   (lane_valid[0]),
    .lane0_data    (lane_data[0]),
    .lane_clk1     (lane_clk[1]),
    .lane1_rst_n   (lane_rst_n[1]),
    .lane1_valid   (lane_valid[1]),
    .lane1_data    (lane_data[1]),
    .lane_clk2     (lane_clk[2]),
    .lane2_rst_n   (lane_rst_n[2]),
    .lane2_valid   (lane_valid[2]),
    .lane2_data    (lane_data[2]),
    .lane_clk3     (lane_clk[3]),
    .lane3_rst_n   (lane_rst_n[3]),
    .lane3_valid   (lane_valid[3]),
    .lane3_data    (lane_data[3]),
    .lane_clk4     (lane_clk[4]),
    .lane4_rst_n   (lane_rst_n[4]),
    .lane4_valid   (lane_valid[4]),
    .lane4_data    (lane_data[4]),
    .lane_clk5     (lane_clk[5]),
    .lane5_rst_n   (lane_rst_n[5]),
    .lane5_valid   (lane_valid[5]),
    .lane5_data    (lane_data[5]),
    .lane_clk6     (lane_clk[6]),
    .lane6_rst_n   (lane_rst_n[6]),
    .lane6_valid   (lane_valid[6]),
    .lane6_data    (lane_data[6]),
    .lane_clk7     (lane_clk[7]),
    .lane7_rst_n   (lane_rst_n[7]),
    .lane7_valid   (lane_valid[7]),
    .lane7_data    (lane_data[7]),
    .dec0_valid    (dec_valid[0]),
    .dec0_data     (dec_data[255:0]),
    .dec1_valid    (dec_valid[1]),
    .dec1_data     (dec_data[511:256]),
    .dec2_valid    (dec_valid[2]),
    .dec2_data     (dec_data[767:512]),
    .dec3_valid    (dec_valid[3]),
    .dec3_data     (dec_data[1023:768]),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // LANES AND BUS
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    lane_source u_source (
      .lane       (i),
      .lane_clk   (lane_clk[i]),
      .lane_valid (lane_valid[i]),
      .lane_data  (lane_data[i])
    );
  end

  ahb_master u_ahb (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .scan_clk      (scan_clk),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // CONTROL OUTPUTS
  // Known from the moment every reset has acted, through traffic and
  // through every later reset pulse.
  bit     watching;
  int     unknown_count;
  longint valid_cycles;
  longint rows_seen;

  initial begin
    watching = 1'b0;
    unknown_count = 0;
    valid_cycles = 0;
    rows_seen = 0;
  end

  always @(negedge core_clk) begin
    if (watching) begin
      valid_cycles++;
      if (dec_valid === 4'hF) rows_seen++;
      if ($isunknown({dec_valid, ahb_hreadyout, ahb_hresp, scan_out})) begin
        unknown_count++;
        if (unknown_count <= 10) begin
          $error("unknown control output at %0.3f ns: decP_valid %b ahb_hreadyout %b ahb_hresp %b scan_out %s", $realtime,
                 dec_valid, ahb_hreadyout, ahb_hresp, $isunknown(scan_out) ? "unknown" : "known");
        end
      end
    end
  end

  // REGISTER READS
  // Every mapped register and one unmapped address, each checked in its
  // data phase.
  logic [11:0] read_address [$];

  task automatic read_registers(string what);
    read_address.delete();
    for (int address = 0; address <= 12'h060; address += 4) read_address.push_back(12'(address));
    read_address.push_back(12'hFFC);
    u_ahb.clear();
    foreach (read_address[k]) u_ahb.add_read(read_address[k]);
    u_ahb.run();
    foreach (read_address[k]) begin
      if ($isunknown(u_ahb.result[k])) begin
        unknown_count++;
        $error("%s: ahb_hrdata %b at address 0x%03h", what, u_ahb.result[k], read_address[k]);
      end
    end
    u_ahb.clear();
    $display("%s: %0d registers read at %0.3f ns, LOCK_STATUS 0x%02h, ALIGN_STATUS %0d", what, read_address.size(),
             $realtime, u_ahb.result[8][7:0], u_ahb.result[11][0]);
  endtask

  // SET-UP
  logic [127:0] marker;

  task automatic configure();
    u_ahb.clear();
    for (int w = 0; w < 4; w++) u_ahb.add_write(REG_MARKER0 + 12'(4 * w), marker[32*w +: 32]);
    u_ahb.add_write(REG_THRESHOLD, 32'd8);
    u_ahb.add_write(REG_FRAME_LEN, 32'(FRAME_LEN));
    u_ahb.add_write(REG_LANE_ENABLE, 32'hFF);
    u_ahb.run();
    u_ahb.clear();
  endtask

  task automatic wait_running(real timeout_ns, string what);
    logic [31:0] value;
    real         deadline;
    deadline = $realtime + timeout_ns;
    do u_ahb.read(REG_ALIGN_STATUS, value); while (value !== 32'd1 && $realtime < deadline);
    if (value !== 32'd1) begin
      $error("%s: no alignment within %0.0f ns, so the run did not reach traffic", what, timeout_ns);
      unknown_count++;
    end
  endtask

  // RESET PULSES
  task automatic pulse_lane(int lane);
    lane_rst_n[lane] = 1'b0;
    #(PULSE_NS);
    lane_rst_n[lane] = 1'b1;
  endtask

  task automatic pulse_core();
    core_rst_n = 1'b0;
    #(PULSE_NS);
    core_rst_n = 1'b1;
  endtask

  // The fabric reset is released at a fabric clock edge, as AMBA asks.
  task automatic pulse_fabric();
    u_ahb.drive_point();
    fab_rst_n = 1'b0;
    #(PULSE_NS);
    u_ahb.drive_point();
    fab_rst_n = 1'b1;
  endtask

  // RUN
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    marker = {$urandom(), $urandom(), $urandom(), $urandom()};
    stream_key = {$urandom(), $urandom()};
    clear_records();
    set_frames(0, (FRAME_LEN + 1) * 128, marker);
    for (int i = 0; i < LANES; i++) begin
      lane_period[i] = LANE_PERIOD_NS * (1.0 + 1.0e-6 * real'($urandom_range(200, 0)) - 1.0e-4);
      lane_phase[i] = LANE_PERIOD_NS * real'($urandom_range(1000, 0)) / 1000.0;
      lane_preamble[i] = 32 * (60 + $urandom_range(40, 0)) + $urandom_range(31, 0);
      lane_stop[i] = 1'b0;
      lane_keep_time[i] = 1'b0;
      lane_insert[i] = 0;
      lane_drop[i] = 0;
      lane_pause[i] = 0;
      lane_gap_period[i] = 0;
      prefix_length[i] = 0;
      prefix_symbol[i] = 4'h0;
    end
    clocks_go = 1'b1;

    #(RESET_ACTED_NS);
    watching = 1'b1;
    #(RESET_HOLD_NS - RESET_ACTED_NS);
    for (int i = 0; i < LANES; i++) lane_rst_n[i] = 1'b1;
    core_rst_n = 1'b1;
    u_ahb.drive_point();
    fab_rst_n = 1'b1;
    read_registers("after the first reset");

    configure();
    wait_running(1500.0, "first alignment");
    #(200.0);
    read_registers("with traffic");

    // Each reset alone, mid-traffic
    for (int i = 0; i < LANES; i++) pulse_lane(i);
    read_registers("after the lane resets");
    pulse_core();
    read_registers("after the core reset");
    pulse_fabric();
    read_registers("after the fabric reset");
    configure();
    wait_running(1500.0, "realignment");
    #(100.0);
    read_registers("with traffic again");

    $display("%0d core cycles watched, %0d rows delivered, %0d unknown", valid_cycles, rows_seen, unknown_count);
    if (rows_seen == 0) begin
      $error("no row was delivered, so decP_valid was never seen high");
      unknown_count++;
    end
    if (unknown_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    $error("watchdog: the run did not finish within %0.0f ns", WATCHDOG_NS);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
