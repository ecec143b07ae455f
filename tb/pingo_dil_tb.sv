`timescale 1ns / 1ps

module pingo_dil_tb;

  import pingo_dil_model_pkg::*;

  localparam real LANE_PERIOD_NS = 1.2045;
  localparam real SCAN_PERIOD_NS = 10.0;

  // Time from a configuration write or core reset release until every
  // enabled lane hunts (two sweeps, stable flag, lane synchronizers), and
  // from a lane reset or clock return until the lane hunts.
  localparam real ENABLE_MARGIN_NS = 40.0;
  localparam real LANE_MARGIN_NS = 15.0;
  localparam real CLOCK_MARGIN_NS = 30.0;

  // From the last marker word at the lane pins to LOCK_STATUS read over AHB
  localparam real LOCK_LATENCY_NS = 40.0;

  // CLOCKS, RESETS AND PORTS
  real           core_period;
  logic          core_clk;
  logic          fab_clk;
  logic          scan_clk;
  logic          core_rst_n;
  logic          fab_rst_n;
  logic [7:0]    lane_rst_n;
  wire  [7:0]    lane_clk;
  wire  [7:0]    lane_valid;
  wire  [127:0]  lane_data [LANES];
  wire  [7:0]    source_valid;
  wire  [127:0]  source_data [LANES];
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
    core_period = 1.0;
    if ($value$plusargs("period_ns=%f", core_period)) begin
      if (core_period <= 0.0) core_period = 1.0;
    end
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

  // The fabric clock toggles on every core rising edge, so its rising
  // edges fall on core rising edges.
  initial begin
    #(core_period / 2.0);
    forever begin
      core_clk = 1'b1;
      fab_clk = ~fab_clk;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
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

  // SCAN-MODE LANE WORDS
  // While feed_on is set every lane gets the same words: frames of 130
  // words with the marker at symbol 19. Each word stands from 1 ns after a
  // falling edge of scan_clk to 1 ns after the next rising edge, and a
  // random word fills the rest of the cycle, so only a register that takes
  // the rising edge sees the frames.
  localparam int FEED_FRAME_WORDS = 130;
  localparam int FEED_OFFSET = 19;

  bit           feed_on = 1'b0;
  logic         feed_valid = 1'b0;
  logic [127:0] feed_data = '0;
  logic [127:0] feed_frame [FEED_FRAME_WORDS];
  int           feed_word = 0;

  always @(negedge scan_clk) begin
    if (feed_on) begin
      #(1.0);
      feed_valid = 1'b1;
      feed_data = feed_frame[feed_word];
      feed_word = (feed_word + 1) % FEED_FRAME_WORDS;
    end
  end

  always @(posedge scan_clk) begin
    if (feed_on) begin
      #(1.0);
      feed_data = random_word();
    end
  end

  function automatic void build_feed_frame(logic [127:0] pattern);
    int position;
    for (int w = 0; w < FEED_FRAME_WORDS; w++) feed_frame[w] = random_word();
    for (int s = 0; s < 64; s++) begin
      position = FEED_OFFSET + s;
      feed_frame[position / 32][4 * (position % 32) +: 2] = pattern[2 * s +: 2];
    end
  endfunction

  // LANES, PORTS AND BUS
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    lane_source u_source (
      .lane       (i),
      .lane_clk   (lane_clk[i]),
      .lane_valid (source_valid[i]),
      .lane_data  (source_data[i])
    );

    assign lane_valid[i] = feed_on ? feed_valid : source_valid[i];
    assign lane_data[i] = feed_on ? feed_data : source_data[i];
  end

  codeword_checker u_checker (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .dec_valid  (dec_valid),
    .dec_data   (dec_data)
  );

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

  // EXPECTED STATE
  string        test_name;
  int           seed;
  logic [127:0] marker;
  int           threshold_value;
  int           frame_len_value;
  logic [7:0]   enable_mask;
  logic [7:0]   expected_deskew;
  int           loss_low [LANES];
  int           loss_high [LANES];
  int           skew [LANES];
  int           offset [LANES];
  bit           read_sees_write;
  bit           strict_collision;

  function automatic real random_real(real low, real high);
    return low + (high - low) * real'($urandom_range(1_000_000, 0)) / 1_000_000.0;
  endfunction

  function automatic int max_int(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int frame_words_of(int frame_len);
    return (frame_len + 1) * 128;
  endfunction

  // LANE SET-UP
  function automatic void random_lanes(int spread);
    for (int i = 0; i < LANES; i++) begin
      skew[i] = $urandom_range(spread, 0);
      offset[i] = $urandom_range(31, 0);
    end
  endfunction

  function automatic void plan_lanes(real period, int base_words, bit random_phase);
    for (int i = 0; i < LANES; i++) begin
      lane_period[i] = period * (1.0 + random_real(-100.0e-6, 100.0e-6));
      lane_phase[i] = random_phase ? random_real(0.0, lane_period[i]) : 0.0;
      lane_preamble[i] = 32 * (base_words + skew[i]) + offset[i];
      lane_stop[i] = 1'b0;
      lane_keep_time[i] = 1'b0;
      lane_insert[i] = 0;
      lane_drop[i] = 0;
      lane_pause[i] = 0;
      lane_gap_period[i] = 0;
      prefix_length[i] = 0;
      prefix_symbol[i] = 4'h0;
    end
  endfunction

  function automatic void start_stream(int words);
    clear_records();
    clear_checker();
    u_checker.core_period = core_period;
    set_frames(0, words, marker);
    clocks_go = 1'b1;
  endfunction

  // The next frame that no source has begun, for schedule changes
  function automatic int next_free_frame();
    int latest;
    latest = 0;
    for (int i = 0; i < LANES; i++) latest = max_int(latest, last_marker_frame[i]);
    return latest + 2;
  endfunction

  // RESETS
  // Each lane reset and the core reset are released at a random time
  // within the spread, in time order from one process.
  task automatic release_resets(real spread_ns);
    real at [LANES + 1];
    bit  done [LANES + 1];
    real elapsed;
    int  next;
    for (int k = 0; k <= LANES; k++) begin
      at[k] = random_real(0.0, spread_ns);
      done[k] = 1'b0;
    end
    elapsed = 0.0;
    for (int n = 0; n <= LANES; n++) begin
      next = -1;
      for (int k = 0; k <= LANES; k++) if (!done[k] && (next < 0 || at[k] < at[next])) next = k;
      #(at[next] - elapsed);
      elapsed = at[next];
      done[next] = 1'b1;
      if (next == LANES) core_rst_n = 1'b1;
      else lane_rst_n[next] = 1'b1;
    end
    #(spread_ns + 0.1 - elapsed);
  endtask

  task automatic reset_all();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    lane_rst_n = '0;
    #(30.0);
    check_rows = 1'b1;
    release_resets(3.0);
    u_ahb.drive_point();
    fab_rst_n = 1'b1;
    u_ahb.monitor_on = 1'b1;
    enable_mask = 8'h00;
    expected_deskew = 8'h00;
    for (int i = 0; i < LANES; i++) begin
      loss_low[i] = 0;
      loss_high[i] = 0;
    end
  endtask

  // CONFIGURATION
  task automatic configure(logic [127:0] pattern, int threshold, int frame_len);
    u_ahb.clear();
    for (int w = 0; w < 4; w++) u_ahb.add_write(REG_MARKER0 + 12'(4 * w), pattern[32*w +: 32]);
    u_ahb.add_write(REG_THRESHOLD, 32'(threshold));
    u_ahb.add_write(REG_FRAME_LEN, 32'(frame_len));
    u_ahb.run();
    u_ahb.clear();
    threshold_value = threshold;
    frame_len_value = frame_len;
  endtask

  // A drop of an enable bit is a falling lock for a locked lane
  task automatic set_enable(logic [7:0] mask, output real done);
    for (int i = 0; i < LANES; i++) begin
      if (enable_mask[i] && !mask[i]) begin
        loss_low[i]++;
        loss_high[i]++;
      end
    end
    u_ahb.write(REG_LANE_ENABLE, 32'(mask));
    done = $realtime;
    enable_mask = mask;
  endtask

  // ALIGNMENT CHECKS
  task automatic wait_start(int previous, real timeout_ns, string what);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (starts == previous && $realtime < deadline) @(negedge core_clk);
    if (starts == previous) fail($sformatf("%s: no new alignment within %0.0f ns", what, timeout_ns));
  endtask

  task automatic wait_rows(longint count, real timeout_ns, string what);
    longint target;
    real deadline;
    target = rows_total + count;
    deadline = $realtime + timeout_ns;
    while (rows_total < target && $realtime < deadline) @(negedge core_clk);
    if (rows_total < target) fail($sformatf("%s: %0d rows expected within %0.0f ns", what, count, timeout_ns));
  endtask

  // Lanes in relock must lock on their first marker that starts after the
  // event plus the margin (one marker period at 32 offsets); the others
  // start on their first start of frame after the event.
  function automatic void check_start(real event_ns, logic [7:0] relock, real margin_ns, string what);
    int low;
    int high;
    low = 0;
    high = 0;
    for (int i = 0; i < LANES; i++) begin
      if (relock[i]) begin
        low = max_int(low, first_marker_after(i, event_ns));
        high = max_int(high, first_marker_after(i, event_ns + margin_ns));
      end else begin
        low = max_int(low, first_sof_after(i, event_ns - 20.0));
        high = max_int(high, first_sof_after(i, event_ns + margin_ns));
      end
    end
    if (start_frame < low || start_frame > high) begin
      fail($sformatf("%s: rows start at frame %0d, expected frame %0d to %0d", what, start_frame, low, high));
    end
  endfunction

  // STATUS CHECKS
  task automatic check_status(string what, logic [7:0] lock, logic [7:0] clock, bit running, logic [7:0] enabled);
    logic [31:0] value;
    int          loss;
    int          expected_offset;
    u_ahb.clear();
    u_ahb.add_read(REG_LOCK_STATUS);
    u_ahb.add_read(REG_CLOCK_STATUS);
    u_ahb.add_read(REG_ALIGN_STATUS);
    u_ahb.add_read(REG_DESKEW_ERROR);
    for (int i = 0; i < LANES; i++) u_ahb.add_read(REG_LANE_STATUS0 + 12'(4 * i));
    u_ahb.run();
    if (u_ahb.result[0] !== {24'h0, lock}) fail($sformatf("%s: LOCK_STATUS 0x%08h, expected 0x%02h", what, u_ahb.result[0], lock));
    if (u_ahb.result[1] !== {24'h0, clock}) fail($sformatf("%s: CLOCK_STATUS 0x%08h, expected 0x%02h", what, u_ahb.result[1], clock));
    if (u_ahb.result[2] !== {31'h0, running}) fail($sformatf("%s: ALIGN_STATUS 0x%08h, expected %0d", what, u_ahb.result[2], running));
    if (u_ahb.result[3] !== {24'h0, expected_deskew}) begin
      fail($sformatf("%s: DESKEW_ERROR 0x%08h, expected 0x%02h", what, u_ahb.result[3], expected_deskew));
    end
    for (int i = 0; i < LANES; i++) begin
      value = u_ahb.result[4+i];
      expected_offset = (lock[i] && last_marker_frame[i] >= 0) ? marker_offset[i][last_marker_frame[i]] : 0;
      loss = int'(value[23:16]);
      if (value[4:0] !== 5'(expected_offset) || value[8] !== lock[i] || value[9] !== clock[i] || value[10] !== enabled[i]
          || value[7:5] !== 3'h0 || value[15:11] !== 5'h0 || value[31:24] !== 8'h0) begin
        fail($sformatf("%s: LANE_STATUS%0d 0x%08h, expected offset %0d locked %0d clock %0d enabled %0d", what, i, value,
                       expected_offset, lock[i], clock[i], enabled[i]));
      end
      if (loss < loss_low[i] || loss > loss_high[i]) begin
        fail($sformatf("%s: lane %0d lock-loss count %0d, expected %0d to %0d", what, i, loss, loss_low[i], loss_high[i]));
      end else begin
        loss_low[i] = loss;
        loss_high[i] = loss;
      end
    end
    u_ahb.clear();
  endtask

  task automatic check_running(string what);
    check_status(what, 8'hFF, 8'hFF, 1'b1, 8'hFF);
  endtask

  task automatic check_row_count(string what);
    longint      first_count;
    longint      last_count;
    logic [31:0] value;
    first_count = rows_since_core_reset;
    u_ahb.read(REG_ROW_COUNT, value);
    last_count = rows_since_core_reset;
    if (longint'(value) + 8 < (first_count & 64'hFFFF_FFFF) || longint'(value) > (last_count & 64'hFFFF_FFFF) + 8) begin
      fail($sformatf("%s: ROW_COUNT %0d while %0d to %0d rows were seen since the core reset", what, value, first_count, last_count));
    end
  endtask

  // LOCK WATCH
  // Reads LOCK_STATUS back to back and keeps every sample, so that lock
  // times can be judged once the markers have been sent.
  real        watch_time [$];
  logic [7:0] watch_value [$];

  task automatic watch_start();
    watch_time.delete();
    watch_value.delete();
  endtask

  task automatic watch_chunk();
    u_ahb.clear();
    for (int k = 0; k < 16; k++) u_ahb.add_read(REG_LOCK_STATUS);
    u_ahb.run();
    for (int k = 0; k < 16; k++) begin
      watch_time.push_back(u_ahb.command_end[k]);
      watch_value.push_back(u_ahb.result[k][7:0]);
    end
    u_ahb.clear();
  endtask

  task automatic watch_for(real duration_ns);
    real finish;
    finish = $realtime + duration_ns;
    while ($realtime < finish) watch_chunk();
  endtask

  function automatic bit marker_judged(int lane, int frame);
    return frame < MAX_FRAMES && marker_end_time[lane][frame] >= 0.0
           && $realtime > marker_end_time[lane][frame] + LOCK_LATENCY_NS;
  endfunction

  task automatic watch_until_marker(int lane, int frame, real timeout_ns);
    real deadline;
    deadline = $realtime + timeout_ns;
    while ($realtime < deadline && !marker_judged(lane, frame)) watch_chunk();
  endtask

  // Until every lane's first marker after the time has been judged
  task automatic watch_until_after(logic [7:0] lanes, real after_ns, real timeout_ns);
    real deadline;
    bit  done;
    deadline = $realtime + timeout_ns;
    do begin
      watch_chunk();
      done = 1'b1;
      for (int i = 0; i < LANES; i++) begin
        if (lanes[i] && !marker_judged(i, first_marker_after(i, after_ns))) done = 1'b0;
      end
    end while (!done && $realtime < deadline);
  endtask

  // First sample at or after from_ns with the lane locked, or -1
  function automatic real lock_seen(int lane, real from_ns);
    foreach (watch_time[k]) begin
      if (watch_time[k] >= from_ns && watch_value[k][lane] === 1'b1) return watch_time[k];
    end
    return -1.0;
  endfunction

  // Lock must follow the end of the early frame's marker and come within
  // the latency of the end of the late frame's marker.
  function automatic void check_lock_window(int lane, real from_ns, int early, int late, string what);
    real seen;
    real earliest;
    real latest;
    seen = lock_seen(lane, from_ns);
    if (early >= MAX_FRAMES || late >= MAX_FRAMES || marker_end_time[lane][early] < 0.0
        || marker_end_time[lane][late] < 0.0) begin
      fail($sformatf("%s: lane %0d markers of frames %0d to %0d were not all sent", what, lane, early, late));
      return;
    end
    earliest = marker_end_time[lane][early];
    latest = marker_end_time[lane][late] + LOCK_LATENCY_NS;
    if (seen < 0.0 || seen > latest) begin
      fail($sformatf("%s: lane %0d not locked by %0.1f ns (marker of frame %0d ended %0.1f ns), first seen %0.1f ns",
                     what, lane, latest, late, marker_end_time[lane][late], seen));
    end else if (seen < earliest) begin
      fail($sformatf("%s: lane %0d locked at %0.1f ns, before its marker of frame %0d ended at %0.1f ns", what, lane,
                     seen, early, earliest));
    end
  endfunction

  // THROUGHPUT
  task automatic test_throughput(bit full_rate);
    real    enabled_at;
    int     first;
    real    cycles;
    longint rows;
    real    value;
    real    slowest;
    real    expected;
    string  name;
    name = full_rate ? "peak_codewords_per_cycle" : "codewords_per_cycle";
    random_lanes(40);
    plan_lanes(full_rate ? core_period : LANE_PERIOD_NS, 90, 1'b1);
    start_stream(1024);
    reset_all();
    configure(marker, 8, 7);
    restart_allowed = 1;
    set_enable(8'hFF, enabled_at);
    wait_start(0, 3000.0, "first alignment");
    check_start(enabled_at, 8'hFF, ENABLE_MARGIN_NS, "first alignment");
    steady = 1'b1;
    first = start_frame + 1;
    while (frame_row_time[first + 2] < 0.0 && $realtime < 9000.0) @(negedge core_clk);
    if (frame_row_time[first + 2] < 0.0 || frame_row_time[first] < 0.0) begin
      fail("throughput: rows of three whole frames never arrived");
      return;
    end
    rows = frame_row_count[first + 2] - frame_row_count[first];
    cycles = (frame_row_time[first + 2] - frame_row_time[first]) / core_period;
    value = 4.0 * real'(rows) / cycles;
    $display("FIGURE %s %0.4f", name, value);
    if (rows != frame_first[first + 2] - frame_first[first]) begin
      fail($sformatf("throughput: %0d rows over two frames, expected %0d", rows, frame_first[first + 2] - frame_first[first]));
    end
    slowest = 0.0;
    for (int i = 0; i < LANES; i++) if (lane_period[i] > slowest) slowest = lane_period[i];
    expected = 4.0 * 1024.0 / 1026.0 * core_period / slowest;
    $display("NOTE arrival limit %0.4f codewords per cycle", expected);
    if (value < 0.995 * expected) fail($sformatf("throughput %0.4f below the lane arrival limit %0.4f", value, expected));
    check_running("steady traffic");
    check_row_count("steady traffic");
  endtask

  // COMMON START FOR DIRECTED RUNS
  task automatic bring_up(int spread, int frame_len, int gap_period);
    real enabled_at;
    random_lanes(spread);
    plan_lanes(LANE_PERIOD_NS, 40, 1'b1);
    for (int i = 0; i < LANES; i++) lane_gap_period[i] = gap_period;
    start_stream(frame_words_of(frame_len));
    reset_all();
    configure(marker, 8, frame_len);
    restart_allowed = 1;
    set_enable(8'hFF, enabled_at);
    wait_start(0, 3.0 * real'(frame_words_of(frame_len) + 2) * LANE_PERIOD_NS + 200.0, "first alignment");
    check_start(enabled_at, 8'hFF, ENABLE_MARGIN_NS, "first alignment");
    steady = 1'b1;
    wait_rows(100, 1000.0, "first alignment");
  endtask

  // CORE RESET
  task automatic test_core_reset();
    real released;
    bit  at_edge;
    bring_up(30, 0, 16);
    check_running("before core reset");
    for (int n = 0; n < 3; n++) begin
      #(random_real(40.0, 160.0));
      steady = 1'b0;
      restart_allowed = 1;
      #(random_real(0.0, core_period));
      core_rst_n = 1'b0;
      #(random_real(12.0, 25.0));
      at_edge = (n == 1);
      if (at_edge) @(posedge core_clk);
      else #(random_real(0.0, core_period));
      core_rst_n = 1'b1;
      released = $realtime;

      // Access in the first fabric cycle after the release
      u_ahb.drive_point();
      u_ahb.clear();
      u_ahb.add_write(REG_THRESHOLD, 32'(threshold_value));
      u_ahb.add_read(REG_ROW_COUNT);
      u_ahb.add_read(REG_ALIGN_STATUS);
      u_ahb.add_read(REG_LOCK_STATUS);
      u_ahb.add_read(REG_THRESHOLD);
      u_ahb.run(1'b1);
      if (u_ahb.result[1] !== 32'h0) fail($sformatf("core reset %0d: ROW_COUNT 0x%08h after the reset", n, u_ahb.result[1]));
      if (u_ahb.result[2] !== 32'h0) fail($sformatf("core reset %0d: ALIGN_STATUS 0x%08h after the reset", n, u_ahb.result[2]));
      if (u_ahb.result[3] !== 32'h0) fail($sformatf("core reset %0d: LOCK_STATUS 0x%08h after the reset", n, u_ahb.result[3]));
      if (u_ahb.result[4] !== 32'(threshold_value)) fail($sformatf("core reset %0d: THRESHOLD 0x%08h", n, u_ahb.result[4]));
      u_ahb.clear();

      // The counter may or may not see the reset as a falling lock
      for (int i = 0; i < LANES; i++) loss_high[i]++;
      wait_start(starts, 600.0, $sformatf("core reset %0d", n));
      check_start(released, 8'hFF, ENABLE_MARGIN_NS, $sformatf("core reset %0d", n));
      steady = 1'b1;
      wait_rows(150, 1000.0, $sformatf("core reset %0d", n));
      check_running($sformatf("after core reset %0d", n));
      check_row_count($sformatf("after core reset %0d", n));
    end
  endtask

  // FABRIC RESET
  task automatic test_fabric_reset();
    real         reset_at;
    real         enabled_at;
    logic [31:0] value;
    bring_up(30, 0, 0);
    check_running("before fabric reset");
    #(random_real(20.0, 100.0));
    steady = 1'b0;
    u_ahb.drive_point();
    fab_rst_n = 1'b0;
    reset_at = $realtime;

    // Transfers while the reset is held are not taken
    u_ahb.clear();
    u_ahb.add_write(REG_THRESHOLD, 32'h33);
    u_ahb.add_write(REG_LANE_ENABLE, 32'h5A);
    u_ahb.add_write(REG_MARKER0 + 12'h4, 32'hDEAD_BEEF);
    for (int k = 0; k < 30; k++) u_ahb.add_idle();
    u_ahb.add_write(REG_FRAME_LEN, 32'h3);
    u_ahb.run();
    u_ahb.clear();
    u_ahb.monitor_on = 1'b0;

    // First transfer in the first cycle after the release
    u_ahb.drive_point();
    fab_rst_n = 1'b1;
    u_ahb.monitor_on = 1'b1;
    u_ahb.clear();
    u_ahb.add_write(REG_MARKER0, marker[31:0]);
    u_ahb.add_read(REG_THRESHOLD);
    u_ahb.add_read(REG_MARKER0);
    u_ahb.add_read(REG_LANE_ENABLE);
    u_ahb.add_read(REG_FRAME_LEN);
    u_ahb.add_read(REG_MARKER0 + 12'h4);
    u_ahb.add_read(REG_ID);
    u_ahb.run(1'b1);
    if (u_ahb.result[1] !== 32'd8) fail($sformatf("fabric reset: THRESHOLD 0x%08h, expected reset value 8", u_ahb.result[1]));
    if (u_ahb.result[2] !== marker[31:0]) begin
      fail($sformatf("fabric reset: write in the first cycle after reset lost, MARKER0 0x%08h", u_ahb.result[2]));
    end
    if (u_ahb.result[3] !== 32'h0) fail($sformatf("fabric reset: LANE_ENABLE 0x%08h, expected 0", u_ahb.result[3]));
    if (u_ahb.result[4] !== 32'd127) fail($sformatf("fabric reset: FRAME_LEN 0x%08h, expected 127", u_ahb.result[4]));
    if (u_ahb.result[5] !== 32'h0) fail($sformatf("fabric reset: MARKER1 0x%08h, expected 0", u_ahb.result[5]));
    if (u_ahb.result[6] !== ID_VALUE) fail($sformatf("fabric reset: ID 0x%08h", u_ahb.result[6]));
    u_ahb.clear();
    u_ahb.check_read(REG_MARKER0 + 12'h8, 32'h0, 32'hFFFF_FFFF, "fabric reset");
    u_ahb.check_read(REG_MARKER0 + 12'hC, 32'h0, 32'hFFFF_FFFF, "fabric reset");

    // Traffic stops and the counters start again from zero
    enable_mask = 8'h00;
    for (int i = 0; i < LANES; i++) begin
      loss_low[i] = 0;
      loss_high[i] = 0;
    end
    #(100.0);
    if (last_row_time > reset_at + 80.0) fail($sformatf("fabric reset: rows still delivered at %0.1f ns", last_row_time));
    check_status("after fabric reset", 8'h00, 8'hFF, 1'b0, 8'h00);
    check_row_count("after fabric reset");

    configure(marker, 8, 0);
    restart_allowed = 1;
    set_enable(8'hFF, enabled_at);
    wait_start(starts, 600.0, "after fabric reset");
    check_start(enabled_at, 8'hFF, ENABLE_MARGIN_NS, "after fabric reset");
    steady = 1'b1;
    wait_rows(150, 1000.0, "after fabric reset");
    check_running("after fabric reset");
  endtask

  // LANE RESET
  task automatic test_lane_reset();
    int  order [LANES];
    int  lane;
    int  expected_frame;
    real asserted;
    real released;
    bring_up(30, 0, 0);
    check_running("before lane resets");
    for (int i = 0; i < LANES; i++) order[i] = i;
    order.shuffle();
    for (int n = 0; n < 4; n++) begin
      lane = order[n];
      #(random_real(30.0, 120.0));
      steady = 1'b0;
      restart_allowed = 1;
      if (n < 3) begin
        #(random_real(0.0, 1.3));
        lane_rst_n[lane] = 1'b0;
        asserted = $realtime;
        #(random_real(12.0, 25.0));
        #(random_real(0.0, 1.3));
        lane_rst_n[lane] = 1'b1;
        released = $realtime;
      end else begin
        // The reset ends four lane edges before the word that holds the
        // marker start, so that marker needs the first word accepted.
        lane_rst_n[lane] = 1'b0;
        asserted = $realtime;
        #(70.0);
        do @(negedge lane_clk[lane]); while (next_marker_pops[lane] != 4);
        expected_frame = next_marker_frame[lane];
        #(lane_period[lane] * random_real(0.1, 0.4));
        lane_rst_n[lane] = 1'b1;
        released = $realtime;
      end
      loss_low[lane]++;
      loss_high[lane]++;
      wait_start(starts, 600.0, $sformatf("lane %0d reset", lane));
      if (n < 3) begin
        check_start(released, 8'(1 << lane), LANE_MARGIN_NS, $sformatf("lane %0d reset", lane));
      end else if (start_frame != expected_frame) begin
        fail($sformatf("lane %0d reset: rows start at frame %0d, expected %0d (marker in the first word after reset)",
                       lane, start_frame, expected_frame));
      end
      steady = 1'b1;
      wait_rows(100, 1000.0, $sformatf("lane %0d reset", lane));
      check_running($sformatf("after lane %0d reset", lane));
    end

    // All lanes at once, each released so that its marker starts in the
    // fourth word after the release, which is sampled in reset and must be
    // lost, then in the fifth, which is the first accepted
    for (int pass = 0; pass < 2; pass++) begin
      first_word_pass(pass);
    end
    check_row_count("after lane resets");
  endtask

  // Each armed lane leaves reset a fraction of a lane period after the
  // falling edge at which its next marker starts the given number of words
  // ahead; the frame that must lock is that marker's or the next one's.
  int release_pops [LANES] = '{default: 0};
  int release_later [LANES] = '{default: 0};
  int release_frame [LANES] = '{default: -1};

  for (genvar i = 0; i < LANES; i++) begin : g_release
    always @(negedge lane_clk[i]) begin
      if (release_pops[i] > 0 && next_marker_pops[i] == release_pops[i]) begin
        release_pops[i] = 0;
        release_frame[i] = next_marker_frame[i] + release_later[i];
        #(lane_period[i] * random_real(0.1, 0.4));
        lane_rst_n[i] = 1'b1;
      end
    end
  end

  task automatic first_word_pass(int pass);
    int    previous;
    int    expected_frame;
    real   asserted;
    real   deadline;
    bit    judged;
    string what;
    what = (pass == 0) ? "marker in the fourth word after lane reset" : "marker in the fifth word after lane reset";
    #(random_real(30.0, 60.0));
    steady = 1'b0;
    restart_allowed = 1;
    previous = starts;
    lane_rst_n = 8'h00;
    asserted = $realtime;
    for (int i = 0; i < LANES; i++) begin
      loss_low[i]++;
      loss_high[i]++;
      release_frame[i] = -1;
    end
    #(12.0);
    for (int i = 0; i < LANES; i++) begin
      release_later[i] = 1 - pass;
      release_pops[i] = 3 + pass;
    end
    watch_start();
    deadline = $realtime + 3.0 * 130.0 * LANE_PERIOD_NS;
    do begin
      watch_chunk();
      judged = (lane_rst_n === 8'hFF);
      for (int i = 0; i < LANES; i++) if (release_frame[i] < 0 || !marker_judged(i, release_frame[i])) judged = 1'b0;
    end while (!judged && $realtime < deadline);
    if (!judged) begin
      fail($sformatf("%s: lanes not released or markers not sent by %0.1f ns", what, deadline));
      return;
    end
    expected_frame = 0;
    for (int i = 0; i < LANES; i++) begin
      check_lock_window(i, asserted + 10.0, release_frame[i], release_frame[i], what);
      expected_frame = max_int(expected_frame, release_frame[i]);
    end
    wait_start(previous, 600.0, what);
    if (start_frame != expected_frame) fail($sformatf("%s: rows start at frame %0d, expected %0d", what, start_frame, expected_frame));
    steady = 1'b1;
    wait_rows(100, 1000.0, what);
    check_running(what);
  endtask

  // LANE CLOCK GAPS
  // Holds a lane clock low so that exactly the given number of core rising
  // edges fall between two of its rising edges, none of them within 0.1 ns
  // of a lane edge. Returns at the lane edge after the gap, with the number
  // of lane edges left out.
  real core_edge_time = 0.0;

  always @(posedge core_clk) core_edge_time = $realtime;

  task automatic lane_clock_gap(int lane, int core_edges, output int skipped);
    real start;
    real first_core;
    real position;
    real fraction;
    bit  found;
    found = 1'b0;
    skipped = 0;
    while (!found) begin
      @(posedge lane_clk[lane]);
      start = $realtime;
      first_core = core_edge_time + core_period;
      if (start - core_edge_time < 0.1 || first_core - start < 0.1) continue;
      for (int s = 1; s <= 40 && !found; s++) begin
        position = (start + real'(s + 1) * lane_period[lane] - first_core) / core_period;
        fraction = position - $floor(position);
        if (position >= 0.0 && int'($floor(position)) + 1 == core_edges && fraction * core_period > 0.1
            && (1.0 - fraction) * core_period > 0.1) begin
          found = 1'b1;
          skipped = s;
        end
      end
    end
    #(0.5 * lane_period[lane]);
    lane_stop[lane] = 1'b1;
    #(real'(skipped) * lane_period[lane]);
    lane_stop[lane] = 1'b0;
    @(posedge lane_clk[lane]);
  endtask

  // LANE CLOCK STOP
  task automatic test_lane_clock();
    real stopped_at;
    real restarted_at;
    int  old_offset;
    int  early;
    int  late;
    int  skipped;
    int  frame;
    bring_up(16, 0, 0);
    check_running("before clock stops");

    // A short stop is not a clock loss
    max_row_gap = 25;
    lane_stop[4] = 1'b1;
    #(5.0);
    lane_stop[4] = 1'b0;
    wait_rows(200, 1000.0, "short stop of lane 4");
    check_running("after short stop of lane 4");
    max_row_gap = 12;

    // Stop, reset while stopped, restart
    steady = 1'b0;
    restart_allowed = 1;
    lane_keep_time[2] = 1'b1;
    lane_stop[2] = 1'b1;
    loss_low[2]++;
    loss_high[2]++;
    #(40.0);
    check_status("lane 2 clock stopped", 8'hFB, 8'hFB, 1'b0, 8'hFF);
    lane_rst_n[2] = 1'b0;
    #(20.0);
    lane_rst_n[2] = 1'b1;
    #(random_real(5.0, 15.0));
    check_status("lane 2 reset while stopped", 8'hFB, 8'hFB, 1'b0, 8'hFF);
    lane_stop[2] = 1'b0;
    restarted_at = $realtime;
    wait_start(starts, 700.0, "lane 2 clock return");
    check_start(restarted_at, 8'h04, CLOCK_MARGIN_NS, "lane 2 clock return");
    steady = 1'b1;
    wait_rows(100, 1000.0, "lane 2 clock return");
    check_running("after lane 2 clock return");

    // Stop and return with the stream moved by 20 words and 5 symbols;
    // nothing may show as locked before a new marker
    steady = 1'b0;
    restart_allowed = 1;
    old_offset = marker_offset[6][last_marker_frame[6]];
    lane_keep_time[6] = 1'b1;
    lane_stop[6] = 1'b1;
    stopped_at = $realtime;
    loss_low[6]++;
    loss_high[6]++;
    watch_start();
    watch_for(30.0);
    lane_drop[6] = 20 * 32 + 5;
    watch_for(30.0);
    lane_stop[6] = 1'b0;
    restarted_at = $realtime;
    watch_until_after(8'h40, restarted_at + CLOCK_MARGIN_NS, 400.0);
    early = first_marker_after(6, restarted_at);
    late = first_marker_after(6, restarted_at + CLOCK_MARGIN_NS);
    foreach (watch_time[k]) begin
      if (watch_time[k] >= stopped_at + 30.0 && watch_time[k] < marker_end_time[6][early] && watch_value[k][6] === 1'b1) begin
        fail($sformatf("lane 6 shows lock at %0.1f ns, before its first marker after the clock returned ended (%0.1f ns)",
                       watch_time[k], marker_end_time[6][early]));
        break;
      end
    end
    check_lock_window(6, stopped_at + 30.0, early, late, "lane 6 clock return");
    if ((old_offset - marker_offset[6][late] + 32) % 32 != 5) begin
      fail($sformatf("lane 6 stream offset %0d after the move, %0d before", marker_offset[6][late], old_offset));
    end
    wait_start(starts, 700.0, "lane 6 clock return");
    check_start(restarted_at, 8'h40, CLOCK_MARGIN_NS, "lane 6 clock return");
    steady = 1'b1;
    wait_rows(100, 1000.0, "lane 6 clock return");
    check_running("after lane 6 clock return");

    // The monitor's threshold is 16 core cycles without a toggle. The
    // synchronizer makes the count at the pins exact only to a cycle, so
    // lane 0 gets edges 15 core cycles apart, which must keep its clock and
    // lock, and then 17 apart, which must find it absent and restart it.
    // The other lanes then pause for as many words as lane 0 lost in the
    // first gap, which gives back the skew.
    max_row_gap = 40;
    lane_clock_gap(0, 15, skipped);
    #(10.0);
    for (int i = 1; i < LANES; i++) lane_pause[i] = skipped;
    wait_rows(200, 1000.0, "lane 0 edges 15 core cycles apart");
    check_running("lane 0 edges 15 core cycles apart");
    max_row_gap = 12;

    steady = 1'b0;
    restart_allowed = 1;
    lane_keep_time[0] = 1'b1;
    loss_low[0]++;
    loss_high[0]++;
    lane_clock_gap(0, 17, skipped);
    restarted_at = $realtime;
    wait_start(starts, 700.0, "lane 0 edges 17 core cycles apart");
    check_start(restarted_at, 8'h01, CLOCK_MARGIN_NS, "lane 0 edges 17 core cycles apart");
    steady = 1'b1;
    wait_rows(100, 1000.0, "lane 0 edges 17 core cycles apart");
    check_running("after lane 0 edges 17 core cycles apart");

    // Lane 0 stops eight words after a start of frame, so that the FIFO
    // still holds that word, and its clock returns with a single edge and
    // then, after a gap shorter than the threshold, for good. The read side
    // must not open before the write side has been through its reset, so no
    // word of the FIFO is delivered twice, and the lane relocks on a marker
    // after the return.
    steady = 1'b0;
    restart_allowed = 1;
    loss_low[0]++;
    loss_high[0]++;
    frame = last_marker_frame[0] + 1;
    while (frame >= MAX_FRAMES || sof_time[0][frame] < 0.0) @(negedge lane_clk[0]);
    #(sof_time[0][frame] + 8.0 * lane_period[0] - $realtime);
    lane_stop[0] = 1'b1;
    #(30.0);
    check_status("lane 0 clock stopped after a start of frame", 8'hFE, 8'hFE, 1'b0, 8'hFF);
    lane_stop[0] = 1'b0;
    @(posedge lane_clk[0]);
    restarted_at = $realtime;
    lane_stop[0] = 1'b1;
    #(5.5 * lane_period[0]);
    lane_stop[0] = 1'b0;
    wait_start(starts, 700.0, "lane 0 clock return with a single edge first");
    check_start(restarted_at, 8'h01, CLOCK_MARGIN_NS, "lane 0 clock return with a single edge first");
    steady = 1'b1;
    wait_rows(100, 1000.0, "lane 0 clock return with a single edge first");
    check_running("after lane 0 clock return with a single edge first");

    short_clock_stops();
  endtask

  // SHORT LANE CLOCK STOPS
  // Lane 0's clock is held low for 15.8 to 17.0 ns, around the monitor's
  // threshold, each stop starting at a lane edge half a core period after a
  // core edge, so that the edge that ends it meets the core clock at phases
  // a tenth of a period apart. A stop that the monitor finds absent, even
  // for a single core cycle, must end in a new alignment with one lock loss,
  // and any other stop must leave the rows running.
  localparam real SHORT_STOP_SHORTEST_NS = 15.8;
  localparam real SHORT_STOP_STEP_NS = 0.1;
  localparam int  SHORT_STOPS = 13;
  localparam real SHORT_STOP_PHASE_TOLERANCE_NS = 0.02;

  // The source runs one long period while the clock is held, so that the
  // low time is exact to the picosecond and not a whole number of lane
  // periods.
  task automatic hold_lane_clock(int lane, real length, real phase, output real low);
    real period;
    real rise;
    real since_core;
    real fall;
    period = lane_period[lane];
    do begin
      @(posedge lane_clk[lane]);
      rise = $realtime - 0.5 * core_period;
      since_core = rise - core_period * $floor(rise / core_period);
    end while (since_core < phase - SHORT_STOP_PHASE_TOLERANCE_NS
               || since_core > phase + SHORT_STOP_PHASE_TOLERANCE_NS);
    @(negedge lane_clk[lane]);
    fall = $realtime;
    #(0.25 * period);
    lane_period[lane] = length - 0.5 * period;
    lane_stop[lane] = 1'b1;
    #(length - 0.5 * period);
    lane_stop[lane] = 1'b0;
    lane_period[lane] = period;
    @(posedge lane_clk[lane]);
    low = $realtime - fall;
  endtask

  task automatic short_clock_stops();
    real    length;
    real    low;
    real    restarted_at;
    int     previous;
    longint rows_before;
    int     missed;
    string  what;
    lane_keep_time[0] = 1'b0;
    for (int n = 0; n < SHORT_STOPS; n++) begin
      length = SHORT_STOP_SHORTEST_NS + SHORT_STOP_STEP_NS * real'(n);
      what = $sformatf("lane 0 clock low %0.3f ns", length);
      steady = 1'b0;
      restart_allowed = 1;
      previous = starts;
      loss_high[0]++;
      hold_lane_clock(0, length, 0.5 * core_period, low);
      restarted_at = $realtime;
      if (low < length - 0.002 || low > length + 0.002) fail($sformatf("%s: held low for %0.3f ns", what, low));

      // The other lanes pause for the words that lane 0 missed, which gives back the skew
      missed = int'((low - 0.5 * lane_period[0]) / lane_period[0]);
      #(10.0);
      for (int i = 1; i < LANES; i++) lane_pause[i] = missed;
      rows_before = rows_total;
      wait_rows(100, 1000.0, what);
      if (starts != previous) begin
        loss_low[0]++;
        check_start(restarted_at, 8'h01, CLOCK_MARGIN_NS, what);
        $display("NOTE %s: new alignment at frame %0d", what, start_frame);
      end else if (rows_total >= rows_before + 100) begin
        loss_high[0]--;
        $display("NOTE %s: rows went on", what);
      end
      restart_allowed = 0;
      steady = (rows_total >= rows_before + 100);
      check_running($sformatf("after %s", what));
    end
  endtask

  // Traffic stops being steady once some lane's marker of this frame has
  // ended, while the lock watch goes on
  int unsteady_frame = -1;

  always @(negedge core_clk) begin
    if (unsteady_frame >= 0 && any_marker_ended(unsteady_frame)) begin
      steady = 1'b0;
      restart_allowed = 1;
      unsteady_frame = -1;
    end
  end

  // LOCK
  task automatic test_lock();
    real enabled_at;
    real disabled_at;
    real judged_from;
    int  early;
    int  late;
    int  first;
    real period;
    bit  reported;
    int  marker_offsets [LANES];
    int  prefix_lengths [LANES];
    int  previous;
    random_lanes(10);
    for (int i = 0; i < LANES; i++) offset[i] = 4 * i;
    plan_lanes(LANE_PERIOD_NS, 40, 1'b1);
    start_stream(128);
    reset_all();
    configure(marker, 8, 0);
    period = 130.0 * LANE_PERIOD_NS;

    // All 32 offsets over four rounds; lane 6 meets offset 27 in the last
    for (int round = 0; round < 4; round++) begin
      steady = 1'b0;
      if (round > 0) begin
        set_enable(8'h00, disabled_at);
        #(20.0);
        for (int i = 0; i < LANES; i++) lane_insert[i] = 1;
        #(5.0);
      end
      restart_allowed = 1;
      set_enable(8'hFF, enabled_at);
      watch_start();
      watch_until_after(8'hFF, enabled_at + ENABLE_MARGIN_NS, 2.0 * period);
      for (int i = 0; i < LANES; i++) begin
        early = first_marker_after(i, enabled_at);
        late = first_marker_after(i, enabled_at + ENABLE_MARGIN_NS);
        if (marker_offset[i][late] != 4 * i + round) begin
          fail($sformatf("lock round %0d: lane %0d marker offset %0d in the stream", round, i, marker_offset[i][late]));
        end
        check_lock_window(i, enabled_at, early, late, $sformatf("lock round %0d", round));
      end
      wait_start(starts, 2.0 * period, $sformatf("lock round %0d", round));
      check_start(enabled_at, 8'hFF, ENABLE_MARGIN_NS, $sformatf("lock round %0d", round));
      steady = 1'b1;
      wait_rows(60, 500.0, $sformatf("lock round %0d", round));
      check_running($sformatf("lock round %0d", round));
    end

    // Threshold: 10 errors lock at THRESHOLD 10, 11 do not
    steady = 1'b0;
    set_enable(8'h00, disabled_at);
    configure(marker, 10, 0);
    first = next_free_frame();
    for (int f = first; f < first + 14; f++) begin
      set_marker_errors(2, f, 10);
      if (f < first + 3) set_marker_errors(4, f, 11);
    end
    for (int i = 0; i < LANES; i++) while (marker_time[i][first - 1] < 0.0) @(negedge core_clk);
    #(5.0);
    restart_allowed = 1;
    set_enable(8'hFF, enabled_at);
    watch_start();
    watch_until_marker(4, first + 3, 5.0 * period);
    for (int i = 0; i < LANES; i++) begin
      if (first_marker_after(i, enabled_at + ENABLE_MARGIN_NS) != first) fail($sformatf("threshold: lane %0d set-up timing", i));
    end
    check_lock_window(2, enabled_at, first, first, "threshold, 10 errors");
    check_lock_window(4, enabled_at, first + 3, first + 3, "threshold, 11 errors then clean");
    wait_start(starts, 2.0 * period, "threshold");
    if (start_frame != first + 3) fail($sformatf("threshold: rows start at frame %0d, expected %0d", start_frame, first + 3));
    steady = 1'b1;
    wait_rows(60, 500.0, "threshold");
    check_running("threshold");

    // Two missed markers keep lock and data; the third drops lock, on
    // every lane at once
    first = next_free_frame();
    for (int i = 0; i < LANES; i++) begin
      set_marker_errors(i, first, 11);
      set_marker_errors(i, first + 1, 11);
      for (int f = first + 3; f < first + 6; f++) set_marker_errors(i, f, 11);
    end
    previous = starts;
    watch_start();
    unsteady_frame = first + 3;
    watch_until_frame(8'hFF, first + 6, 10.0 * period);
    while (unsteady_frame >= 0) @(negedge core_clk);
    for (int i = 0; i < LANES; i++) begin
      loss_low[i]++;
      loss_high[i]++;
      judged_from = marker_end_time[i][first + 5] + LOCK_LATENCY_NS;
      reported = 1'b0;
      foreach (watch_time[k]) begin
        if (!reported && watch_time[k] < marker_end_time[i][first + 5] && watch_value[k][i] !== 1'b1) begin
          fail($sformatf("missed markers: lane %0d unlocked at %0.1f ns, before the third miss", i, watch_time[k]));
          reported = 1'b1;
        end
        if (!reported && watch_time[k] > judged_from && watch_time[k] < marker_end_time[i][first + 6]
            && watch_value[k][i] === 1'b1) begin
          fail($sformatf("missed markers: lane %0d still locked at %0.1f ns, after the third miss ended at %0.1f ns",
                         i, watch_time[k], marker_end_time[i][first + 5]));
          reported = 1'b1;
        end
      end
      check_lock_window(i, judged_from, first + 6, first + 6, $sformatf("lane %0d relock after three misses", i));
    end
    wait_start(previous, 2.0 * period, "relock after three misses");
    if (start_frame != first + 6) begin
      fail($sformatf("relock after three misses: rows start at frame %0d, expected %0d", start_frame, first + 6));
    end
    steady = 1'b1;
    wait_rows(60, 500.0, "relock after three misses");
    check_running("relock after three misses");

    // Lowest matching offset wins: a constant marker preceded by marker
    // symbols matches at every offset from the start of those symbols to
    // the marker's own. Lanes 0 to 6 first, then lane 7 alone, so that the
    // top never aligns words that start early by design.
    steady = 1'b0;
    set_enable(8'h00, disabled_at);
    #(20.0);
    marker_offsets = '{5, 31, 12, 27, 20, 30, 17, 26};
    prefix_lengths = '{5, 1, 3, 8, 16, 7, 2, 12};
    for (int i = 0; i < LANES; i++) begin
      lane_insert[i] = (marker_offsets[i] - marker_offset[i][last_marker_frame[i]] + 32) % 32;
      prefix_length[i] = prefix_lengths[i];
      prefix_symbol[i] = 4'h5;
    end
    first = next_free_frame();
    set_frames(first, 128, {64{2'b01}});
    configure({64{2'b01}}, 1, 0);
    for (int i = 0; i < LANES; i++) while (marker_time[i][first - 1] < 0.0) @(negedge core_clk);
    for (int group = 0; group < 2; group++) begin
      logic [7:0] lanes;
      lanes = (group == 0) ? 8'h7F : 8'h80;
      set_enable(lanes, enabled_at);
      watch_start();
      watch_until_after(lanes, enabled_at + ENABLE_MARGIN_NS, 2.0 * period);
      for (int i = 0; i < LANES; i++) begin
        if (lanes[i]) begin
          early = first_marker_after(i, enabled_at);
          late = first_marker_after(i, enabled_at + ENABLE_MARGIN_NS);
          if (marker_offset[i][late] != marker_offsets[i]) begin
            fail($sformatf("lowest offset: lane %0d marker at offset %0d", i, marker_offset[i][late]));
          end
          check_lock_window(i, enabled_at, early, late, $sformatf("lowest offset, lane %0d", i));
          u_ahb.check_read(REG_LANE_STATUS0 + 12'(4 * i), 32'h0000_0700 | 32'(marker_offsets[i] - prefix_lengths[i]),
                           32'h0000_071F, $sformatf("lowest offset, lane %0d offset %0d of %0d to %0d", i,
                           marker_offsets[i] - prefix_lengths[i], marker_offsets[i] - prefix_lengths[i], marker_offsets[i]));
        end
      end
    end
  endtask

  function automatic bit any_marker_ended(int frame);
    for (int i = 0; i < LANES; i++) if (marker_end_time[i][frame] >= 0.0) return 1'b1;
    return 1'b0;
  endfunction

  // Until the given frame's marker has been judged on every listed lane
  task automatic watch_until_frame(logic [7:0] lanes, int frame, real timeout_ns);
    real deadline;
    bit  done;
    deadline = $realtime + timeout_ns;
    do begin
      watch_chunk();
      done = 1'b1;
      for (int i = 0; i < LANES; i++) if (lanes[i] && !marker_judged(i, frame)) done = 1'b0;
    end while (!done && $realtime < deadline);
  endtask

  // EVERY OFFSET
  // Each lane locks once at every one of the 32 offsets with a clean marker
  // at THRESHOLD 0, then at half of them with exactly THRESHOLD errors (1,
  // 3, 7 or 15) packed into the lowest bits of one quarter of the marker.
  // While the lanes hunt, frames are 8 words long and every marker carries
  // THRESHOLD + 1 errors, so each is a marker that must not lock. The frame
  // that a lane locks on ends 30 words after the lanes are disabled, and
  // the words before that point stay numbered as in the long frame.
  //
  // A last, wide round runs at THRESHOLD 23. Its hunting markers carry 24
  // errors on consecutive bits, and one symbol follows each hunting frame,
  // so that the markers step through all 32 offsets. Every offset thus
  // meets each of six error groups that together cover all 128 bits, and a
  // bit whose mismatch goes uncounted at some offset shows as a false lock.
  // The shifts add up to a multiple of 32 before the frame to lock on.
  localparam int HUNT_WORDS = 8;
  localparam int CUT_WORDS = 30;
  localparam int HUNT_FRAMES = 40;
  localparam int CLEAN_ROUNDS = 32;
  localparam int PACKED_ROUNDS = 16;
  localparam int WIDE_THRESHOLD = 23;
  localparam int WIDE_SHIFTED = 224;
  localparam int WIDE_FRAMES = WIDE_SHIFTED + 24;

  function automatic int hunt_placement(int index);
    int placements [9];
    placements = '{4, 5, 6, 7, -1, 0, 1, 2, 3};
    return placements[index % 9];
  endfunction

  // Error groups of the wide round, by first bit, 32 frames each
  function automatic int wide_placement(int index);
    int first_bits [6];
    first_bits = '{0, 24, 48, 72, 96, 104};
    return 8 + first_bits[(index / 32) % 6];
  endfunction

  task automatic offset_round(int round, int threshold, bit wide = 1'b0);
    int    previous;
    real   disabled_at;
    real   enabled_at;
    real   deadline;
    int    hunt;
    int    hunt_frames;
    int    lock_frame;
    int    expected_offset;
    bit    judged;
    string what;
    what = $sformatf("offset round %0d, THRESHOLD %0d", round, threshold);
    steady = 1'b0;
    if (round > 0) begin
      set_enable(8'h00, disabled_at);
      cut_frame(CUT_WORDS);
      #(20.0);
      for (int i = 0; i < LANES; i++) lane_insert[i] = 1;
      #(5.0);
    end else begin
      cut_frame(CUT_WORDS);
    end
    if (threshold != threshold_value) begin
      u_ahb.write(REG_THRESHOLD, 32'(threshold));
      threshold_value = threshold;
    end
    hunt = next_unbegun_frame();
    hunt_frames = wide ? WIDE_FRAMES : HUNT_FRAMES;
    set_frames(hunt, HUNT_WORDS, marker);
    for (int f = hunt; f < hunt + hunt_frames; f++) begin
      for (int i = 0; i < LANES; i++) begin
        set_marker_errors(i, f, threshold + 1, wide ? wide_placement(f - hunt) : hunt_placement(f + i));
      end
      if (wide && f < hunt + WIDE_SHIFTED) set_frame_shift(f, 1);
    end
    restart_allowed = 1;
    previous = starts;
    set_enable(8'hFF, enabled_at);
    watch_start();
    watch_for(ENABLE_MARGIN_NS + 30.0);
    if (wide) begin
      deadline = $realtime + 1.5 * real'(WIDE_SHIFTED * (HUNT_WORDS + 2)) * LANE_PERIOD_NS;
      while (next_unbegun_frame() <= hunt + WIDE_SHIFTED && $realtime < deadline) watch_chunk();
    end

    // The next frame to be built is the one to lock on
    lock_frame = next_unbegun_frame();
    if (wide && lock_frame <= hunt + WIDE_SHIFTED) begin
      fail($sformatf("%s: the shifted hunting frames were not all sent by %0.1f ns", what, deadline));
      return;
    end
    if (lock_frame >= hunt + hunt_frames) begin
      fail($sformatf("%s: hunting frames ran out before frame %0d", what, lock_frame));
      return;
    end
    set_frames(lock_frame, frame_words_of(1), marker);
    for (int i = 0; i < LANES; i++) set_marker_errors(i, lock_frame, threshold, 4 + (round + i) % 4);
    deadline = $realtime + 500.0;
    do begin
      watch_chunk();
      judged = 1'b1;
      for (int i = 0; i < LANES; i++) if (!marker_judged(i, lock_frame)) judged = 1'b0;
    end while (!judged && $realtime < deadline);
    for (int i = 0; i < LANES; i++) begin
      expected_offset = (4 * i + round) % 32;
      if (marker_offset[i][lock_frame] != expected_offset) begin
        fail($sformatf("%s: lane %0d marker offset %0d in the stream, planned %0d", what, i, marker_offset[i][lock_frame],
                       expected_offset));
      end
      if (first_marker_after(i, enabled_at + ENABLE_MARGIN_NS) >= lock_frame) begin
        fail($sformatf("%s: lane %0d met no marker with THRESHOLD + 1 errors while hunting", what, i));
      end
      check_lock_window(i, enabled_at, lock_frame, lock_frame, what);
    end
    wait_start(previous, 500.0, what);
    if (start_frame != lock_frame) fail($sformatf("%s: rows start at frame %0d, expected %0d", what, start_frame, lock_frame));
    steady = 1'b1;
    wait_rows(20, 300.0, what);
    check_running(what);
  endtask

  task automatic test_offsets();
    int packed_thresholds [4];
    packed_thresholds = '{1, 3, 7, 15};
    random_lanes(10);
    for (int i = 0; i < LANES; i++) offset[i] = 4 * i;
    plan_lanes(LANE_PERIOD_NS, 40, 1'b1);
    start_stream(frame_words_of(1));
    reset_all();
    configure(marker, 0, 1);
    for (int round = 0; round < CLEAN_ROUNDS; round++) offset_round(round, 0);
    for (int round = CLEAN_ROUNDS; round < CLEAN_ROUNDS + PACKED_ROUNDS; round++) begin
      offset_round(round, packed_thresholds[round % 4]);
    end
    offset_round(CLEAN_ROUNDS + PACKED_ROUNDS, WIDE_THRESHOLD, 1'b1);
    check_row_count("every offset");
  endtask

  // SKEW
  // Pauses one lane until the deskew error shows, then the others for the
  // same number of words, which gives back the skew of before.
  task automatic deskew_event(int paused, logic [7:0] expected, string what, output real seen_at);
    logic [31:0] value;
    real         deadline;
    steady = 1'b0;
    restart_allowed = 1;
    lane_pause[paused] = 200;
    deadline = $realtime + 200.0 * LANE_PERIOD_NS;
    value = 0;
    while (value == 0 && $realtime < deadline) u_ahb.read(REG_DESKEW_ERROR, value);
    seen_at = $realtime;
    for (int i = 0; i < LANES; i++) if (i != paused) lane_pause[i] = 200;
    if (value == 0) begin
      fail($sformatf("%s: no deskew error while lane %0d was paused", what, paused));
      return;
    end
    if (value !== {24'h0, expected}) fail($sformatf("%s: DESKEW_ERROR 0x%08h, expected 0x%02h", what, value, expected));
    u_ahb.check_read(REG_ALIGN_STATUS, 32'h0, 32'hFFFF_FFFF, what);
    u_ahb.write(REG_DESKEW_ERROR, 32'(expected));
    u_ahb.check_read(REG_DESKEW_ERROR, 32'h0, 32'hFFFF_FFFF, {what, ", after write one to clear"});
    expected_deskew = 8'h00;
  endtask

  // The lane with the error is paused from the moment the error is seen and
  // leads the others once all have resumed, so the first alignment after
  // the restart is on that lane's first frame start after the error.
  task automatic check_restart_frame(logic [7:0] error_lane, real seen_at, string what);
    int lane;
    int expected_frame;
    lane = 0;
    for (int i = 0; i < LANES; i++) if (error_lane[i]) lane = i;
    expected_frame = first_sof_after(lane, seen_at);
    if (start_frame != expected_frame) begin
      fail($sformatf("%s: rows start at frame %0d, expected %0d (first start of frame of lane %0d after the deskew error)",
                     what, start_frame, expected_frame, lane));
    end
  endtask

  task automatic test_skew();
    real enabled_at;
    real disabled_at;
    real seen_at;
    int  first;
    for (int i = 0; i < LANES; i++) begin
      skew[i] = (47 * i + 3) / 7;
      offset[i] = $urandom_range(31, 0);
    end
    plan_lanes(LANE_PERIOD_NS, 40, 1'b1);

    // Lane 0 late in its cycle and lane 7 early, so that 47 words at the
    // pins cannot look like 48 at the write stage
    lane_phase[0] = 0.9 * lane_period[0];
    lane_phase[7] = 0.1 * lane_period[7];
    start_stream(128);
    reset_all();
    configure(marker, 8, 0);
    restart_allowed = 1;
    set_enable(8'hFF, enabled_at);
    wait_start(0, 700.0, "skew 47 words");
    check_start(enabled_at, 8'hFF, ENABLE_MARGIN_NS, "skew 47 words");
    steady = 1'b1;
    wait_rows(300, 1000.0, "skew 47 words");
    check_running("skew 47 words");
    pause_trials("pauses with lanes 47 words apart");

    // Beyond the window no frame starts
    steady = 1'b0;
    set_enable(8'h00, disabled_at);
    #(20.0);
    lane_insert[7] = 13 * 32;
    #(10.0);
    set_enable(8'hFF, enabled_at);
    #(4.0 * 130.0 * LANE_PERIOD_NS);
    check_status("skew 60 words", 8'hFF, 8'hFF, 1'b0, 8'hFF);
    if (last_row_time > enabled_at) fail("skew 60 words: rows were delivered");
    set_enable(8'h00, disabled_at);
    #(20.0);
    lane_drop[7] = 13 * 32;

    // Deskew errors at 258-word frames, so that no pause brings two lanes
    // within the window of different frames
    first = next_free_frame();
    set_frames(first, 256, marker);
    configure(marker, 8, 1);
    for (int i = 0; i < LANES; i++) while (marker_time[i][first - 1] < 0.0) @(negedge core_clk);
    #(5.0);
    restart_allowed = 1;
    set_enable(8'hFF, enabled_at);
    wait_start(starts, 1000.0, "frames of 256 words");
    check_start(enabled_at, 8'hFF, ENABLE_MARGIN_NS, "frames of 256 words");
    steady = 1'b1;
    wait_rows(200, 1000.0, "frames of 256 words");
    check_running("frames of 256 words");

    // Skew plus lead is smallest on lane 0, then on lane 1
    deskew_event(7, 8'h01, "lane 7 paused", seen_at);
    wait_start(starts, 1500.0, "recovery after lane 7 pause");
    check_restart_frame(8'h01, seen_at, "recovery after lane 7 pause");
    steady = 1'b1;
    wait_rows(200, 1000.0, "recovery after lane 7 pause");
    check_running("recovery after lane 7 pause");
    deskew_event(0, 8'h02, "lane 0 paused", seen_at);
    wait_start(starts, 1500.0, "recovery after lane 0 pause");
    check_restart_frame(8'h02, seen_at, "recovery after lane 0 pause");
    steady = 1'b1;
    wait_rows(200, 1000.0, "recovery after lane 0 pause");
    check_running("recovery after lane 0 pause");
  endtask

  // ROW TIMING
  // Each lane's data words are traced at the pins through a two-word
  // window at the stream offset of the lane's last marker, as the aligner
  // takes them. A word thus counts as delivered with the pin word after the
  // one that it starts in, also at offset 0. A row is complete once lane i
  // has delivered its word R + 8i. In steady traffic the row must then reach
  // the ports within the bound below, and never before its words could.
  localparam int ARRIVAL_SLOTS = 256;

  // A pin word reaches its FIFO entry at the fourth lane edge after the
  // ingress register takes it (two cycles to the lock decision, coarse
  // rotation, fine rotation into the entry). Ten core edges follow, the
  // first within a core cycle of the entry: the pointer synchronizer (2),
  // the FIFO output register, the write stage register, the bank write, the
  // issue register, the bank address register, the macro read, the SRAM
  // read register and the port register. The ports are sampled on the
  // falling edge.
  localparam int ROW_LANE_EDGES = 4;
  localparam int ROW_CORE_EDGES = 10;

  // Lane edges stand on a real-time grid rounded to the picosecond
  localparam real ROW_TOLERANCE_NS = 0.005;

  real          arrival_time [LANES][ARRIVAL_SLOTS];
  longint       arrival_word [LANES][ARRIVAL_SLOTS];
  longint       newest_word [LANES];
  logic [127:0] previous_pin_word [LANES];

  bit           row_seen = 1'b0;
  longint       row_last = -1;
  real          row_last_time = -1.0;
  bit           row_late_reported = 1'b0;
  longint       rows_timed = 0;
  real          row_latency_low = 0.0;
  real          row_latency_high = 0.0;

  initial begin
    for (int i = 0; i < LANES; i++) begin
      newest_word[i] = -1;
      previous_pin_word[i] = '0;
      for (int k = 0; k < ARRIVAL_SLOTS; k++) arrival_word[i][k] = -1;
    end
  end

  function automatic real max_real(real a, real b);
    return (a > b) ? a : b;
  endfunction

  function automatic void note_pin_word(int lane, logic [127:0] word);
    logic [255:0] pair;
    logic [127:0] aligned;
    int           stream_offset;
    int           lane_seen;
    longint       number;
    int           frame;
    pair = {word, previous_pin_word[lane]};
    previous_pin_word[lane] = word;
    if (last_marker_frame[lane] < 0) return;
    stream_offset = marker_offset[lane][last_marker_frame[lane]];
    aligned = pair[4 * stream_offset +: 128];
    if (!decode_word(aligned, lane_seen, number, frame) || lane_seen != lane) return;
    arrival_time[lane][number % ARRIVAL_SLOTS] = $realtime;
    arrival_word[lane][number % ARRIVAL_SLOTS] = number;
    newest_word[lane] = number;
    pause_at_word(lane, number);
  endfunction

  for (genvar i = 0; i < LANES; i++) begin : g_arrival
    always @(posedge lane_clk[i]) begin
      if (lane_valid[i] === 1'b1 && !feed_on) note_pin_word(i, lane_data[i]);
    end
  end

  // Time at which the word was sampled at the pins, or -1
  function automatic real arrival_of(int lane, longint number);
    if (number < 0 || arrival_word[lane][number % ARRIVAL_SLOTS] != number) return -1.0;
    return arrival_time[lane][number % ARRIVAL_SLOTS];
  endfunction

  // Time at which the row's last word reached its FIFO entry, or -1
  function automatic real row_entry_time(longint row, output int last_lane);
    real entry;
    real latest;
    latest = -1.0;
    last_lane = 0;
    for (int i = 0; i < LANES; i++) begin
      entry = arrival_of(i, row + longint'(INTERLEAVE * i));
      if (entry < 0.0) return -1.0;
      entry += real'(ROW_LANE_EDGES) * lane_period[i];
      if (entry > latest) begin
        latest = entry;
        last_lane = i;
      end
    end
    return latest;
  endfunction

  // Rows are issued one a cycle, so a row may also wait for the one before
  function automatic real row_deadline(longint row, output int last_lane);
    real entry;
    entry = row_entry_time(row, last_lane);
    if (entry < 0.0) return -1.0;
    return max_real(entry + (real'(ROW_CORE_EDGES) + 0.5) * core_period, row_last_time + core_period) + ROW_TOLERANCE_NS;
  endfunction

  function automatic void check_row_late();
    longint row;
    real    deadline;
    int     last_lane;
    real    pin_time;
    row = row_last + 1;
    deadline = row_deadline(row, last_lane);
    if (deadline < 0.0 || $realtime <= deadline) return;
    pin_time = arrival_of(last_lane, row + longint'(INTERLEAVE * last_lane));
    fail($sformatf("row at codeword time %0d not at the decoder ports by %0.3f ns, its last word (lane %0d word %0d) at the pins at %0.3f ns",
                   row, deadline, last_lane, row + longint'(INTERLEAVE * last_lane), pin_time));
    row_late_reported = 1'b1;
  endfunction

  function automatic void check_row_early(longint row);
    real    pin_time;
    real    floor_time;
    longint number;
    for (int i = 0; i < LANES; i++) begin
      number = row + longint'(INTERLEAVE * i);
      pin_time = arrival_of(i, number);
      floor_time = pin_time + real'(ROW_LANE_EDGES) * lane_period[i] + real'(ROW_CORE_EDGES - 1) * core_period;
      if (pin_time < 0.0 && newest_word[i] >= 0 && number > newest_word[i]) begin
        fail($sformatf("row at codeword time %0d at the decoder ports before lane %0d word %0d was at the pins", row, i,
                       number));
      end else if (pin_time >= 0.0 && $realtime < floor_time - ROW_TOLERANCE_NS) begin
        fail($sformatf("row at codeword time %0d at the decoder ports %0.3f ns after lane %0d word %0d, at least %0.3f ns expected",
                       row, $realtime - pin_time, i, number, floor_time - pin_time));
      end
    end
  endfunction

  function automatic void note_row(longint row);
    real entry;
    real latency;
    int  last_lane;
    if (steady) begin
      check_row_early(row);
      if (row_seen && row == row_last + 1 && !row_late_reported) check_row_late();
      entry = row_entry_time(row, last_lane);
      if (entry >= 0.0 && row_seen && row == row_last + 1) begin
        latency = $realtime - arrival_of(last_lane, row + longint'(INTERLEAVE * last_lane));
        if (rows_timed == 0 || latency < row_latency_low) row_latency_low = latency;
        if (rows_timed == 0 || latency > row_latency_high) row_latency_high = latency;
        rows_timed++;
      end
    end
    if (row == pause_row) pause_row_time = $realtime;
    row_seen = 1'b1;
    row_last = row;
    row_last_time = $realtime;
    row_late_reported = 1'b0;
  endfunction

  always @(negedge core_clk) begin
    int     lane;
    longint number;
    int     frame;
    if (dec_valid === 4'b1111 && decode_word(dec_data[127:0], lane, number, frame)) begin
      note_row(number - longint'(INTERLEAVE * lane));
    end else if (steady && row_seen && !row_late_reported) begin
      check_row_late();
    end
  end

  // ROWS AFTER A PAUSE
  // Every lane pauses for the same number of words, which keeps the skew.
  // Two lanes stop right after their word of row R and the others one to
  // three words later. Once row R is next, the two lanes each hold exactly
  // one unread word and the others more, and nothing is written until the
  // pause ends. The second lane also pauses a few words before its last
  // word, a different number in each trial, which moves its last write
  // against the first lane's.
  localparam int PAUSE_TRIALS = 8;
  localparam int PAUSE_HOLD_WORDS = 24;

  longint pause_stop [LANES];
  int     pause_before [LANES];
  bit     pause_armed [LANES] = '{default: 1'b0};
  int     pause_words = 0;
  longint pause_row = -1;
  real    pause_row_time = -1.0;

  function automatic void pause_at_word(int lane, longint number);
    if (!pause_armed[lane]) return;
    if (number == pause_stop[lane] - 1 && pause_before[lane] > 0) begin
      lane_pause[lane] = pause_before[lane];
    end else if (number == pause_stop[lane]) begin
      lane_pause[lane] = pause_words - pause_before[lane];
      pause_armed[lane] = 1'b0;
    end else if (number > pause_stop[lane]) begin
      fail($sformatf("pause: lane %0d sent word %0d past its last word %0d", lane, number, pause_stop[lane]));
      pause_armed[lane] = 1'b0;
    end
  endfunction

  task automatic pause_trials(string what);
    int     pairs [PAUSE_TRIALS][2];
    int     low;
    int     high;
    int     last_lane;
    real    deadline;
    real    entry;
    bit     armed;
    pairs = '{'{4, 5}, '{5, 4}, '{6, 7}, '{7, 6}, '{3, 5}, '{2, 6}, '{5, 7}, '{4, 6}};
    low = skew[0];
    high = skew[0];
    for (int i = 1; i < LANES; i++) begin
      if (INTERLEAVE * i + skew[i] < low) low = INTERLEAVE * i + skew[i];
      high = max_int(high, INTERLEAVE * i + skew[i]);
    end
    pause_words = high - low + 8 + PAUSE_HOLD_WORDS;
    max_row_gap = int'(2.0 * real'(pause_words) * LANE_PERIOD_NS / core_period);
    for (int trial = 0; trial < PAUSE_TRIALS; trial++) begin
      pause_row = 0;
      for (int i = 0; i < LANES; i++) begin
        if (newest_word[i] - longint'(INTERLEAVE * i) + 4 > pause_row) begin
          pause_row = newest_word[i] - longint'(INTERLEAVE * i) + 4;
        end
      end
      pause_row_time = -1.0;
      for (int i = 0; i < LANES; i++) begin
        pause_stop[i] = pause_row + longint'(INTERLEAVE * i);
        if (i != pairs[trial][0] && i != pairs[trial][1]) pause_stop[i] += longint'($urandom_range(3, 1));
        pause_before[i] = (i == pairs[trial][1]) ? trial % 4 : 0;
        pause_armed[i] = 1'b1;
      end
      deadline = $realtime + real'(high - low + 20) * LANE_PERIOD_NS;
      do begin
        @(negedge core_clk);
        armed = 1'b0;
        for (int i = 0; i < LANES; i++) if (pause_armed[i]) armed = 1'b1;
      end while (armed && $realtime < deadline);
      if (armed) begin
        fail($sformatf("%s, trial %0d: lanes did not reach their last words by %0.1f ns", what, trial, deadline));
        for (int i = 0; i < LANES; i++) pause_armed[i] = 1'b0;
        break;
      end

      // Until every lane runs again and its words have come through
      #(real'(pause_words + 16) * LANE_PERIOD_NS);
      entry = row_entry_time(pause_row, last_lane);
      if (entry < 0.0) begin
        fail($sformatf("%s, trial %0d: words of row %0d were not all seen at the pins", what, trial, pause_row));
      end else if (pause_row_time < 0.0) begin
        fail($sformatf("%s, trial %0d: row %0d, where lanes %0d and %0d end, never reached the ports", what, trial,
                       pause_row, pairs[trial][0], pairs[trial][1]));
      end else begin
        $display("NOTE %s, trial %0d: row %0d, where lanes %0d and %0d end, at the ports %0.3f ns after its last word (lane %0d)",
                 what, trial, pause_row, pairs[trial][0], pairs[trial][1],
                 pause_row_time - arrival_of(last_lane, pause_row + longint'(INTERLEAVE * last_lane)), last_lane);
      end
    end
    pause_row = -1;
    wait_rows(100, 1000.0, what);
    max_row_gap = 12;
    check_running(what);
  endtask

  // REGISTERS
  function automatic logic [31:0] register_mask(logic [11:0] address);
    case (address)
      REG_THRESHOLD: return 32'h0000_00FF;
      REG_FRAME_LEN: return 32'h0000_1FFF;
      REG_LANE_ENABLE: return 32'h0000_00FF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  task automatic random_sequence(int count);
    logic [11:0] addresses [6];
    logic [31:0] model [6];
    logic [31:0] old_value [6];
    int          target [$];
    logic [31:0] expected [$];
    int          pick;
    bit          previous_write;
    int          previous_pick;
    logic [31:0] data;
    addresses = '{REG_THRESHOLD, REG_FRAME_LEN, REG_MARKER0, REG_MARKER0 + 12'h4, REG_MARKER0 + 12'h8, REG_MARKER0 + 12'hC};
    for (int r = 0; r < 6; r++) begin
      u_ahb.read(addresses[r], model[r]);
    end
    u_ahb.clear();
    previous_write = 1'b0;
    previous_pick = -1;
    for (int n = 0; n < count; n++) begin
      pick = $urandom_range(5, 0);
      if ($urandom_range(1, 0) == 1) begin
        data = $urandom();
        old_value[pick] = model[pick];
        model[pick] = data & register_mask(addresses[pick]);
        u_ahb.add_write(addresses[pick] | 12'($urandom_range(3, 0)), data);
        target.push_back(-1);
        expected.push_back(32'h0);
        previous_write = 1'b1;
      end else begin
        u_ahb.add_read(addresses[pick]);
        target.push_back(pick);
        if (previous_write && previous_pick == pick && !read_sees_write) expected.push_back(old_value[pick]);
        else expected.push_back(model[pick]);
        previous_write = 1'b0;
      end
      previous_pick = pick;
    end
    u_ahb.run();
    for (int n = 0; n < count; n++) begin
      if (target[n] >= 0 && u_ahb.result[n] !== expected[n]) begin
        fail($sformatf("random transfers: transfer %0d read 0x%08h from 0x%03h, expected 0x%08h", n, u_ahb.result[n],
                       addresses[target[n]], expected[n]));
      end
    end
    u_ahb.clear();
  endtask

  task automatic check_reset_values(string what);
    logic [11:0] unmapped [8];
    u_ahb.check_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, what);
    u_ahb.check_read(REG_LANE_ENABLE, 32'h0, 32'hFFFF_FFFF, what);
    u_ahb.check_read(REG_THRESHOLD, 32'd8, 32'hFFFF_FFFF, what);
    u_ahb.check_read(REG_FRAME_LEN, 32'd127, 32'hFFFF_FFFF, what);
    for (int w = 0; w < 4; w++) u_ahb.check_read(REG_MARKER0 + 12'(4 * w), 32'h0, 32'hFFFF_FFFF, what);
    u_ahb.check_read(REG_ROW_COUNT, 32'h0, 32'hFFFF_FFFF, what);
    check_status(what, 8'h00, 8'hFF, 1'b0, 8'h00);
    unmapped = '{12'h030, 12'h034, 12'h038, 12'h03C, 12'h064, 12'h080, 12'h400, 12'hFFC};
    foreach (unmapped[k]) u_ahb.check_read(unmapped[k], 32'h0, 32'hFFFF_FFFF, {what, ", unmapped"});
  endtask

  // A deskew error set while W1C writes and reads alternate; with read data
  // taken at the end of the address phase every set is seen by some read,
  // also one that meets a W1C in its cycle.
  task automatic w1c_event(int number);
    logic [31:0] value;
    bit          seen;
    steady = 1'b0;
    restart_allowed = 1;
    lane_pause[7] = 100;
    seen = 1'b0;
    for (int chunk = 0; chunk < 8 && !seen; chunk++) begin
      u_ahb.clear();
      for (int k = 0; k < 4; k++) begin
        u_ahb.add_write(REG_DESKEW_ERROR, 32'h01);
        u_ahb.add_read(REG_DESKEW_ERROR);
      end
      u_ahb.run();
      for (int k = 0; k < 4; k++) begin
        value = u_ahb.result[2*k+1];
        if (value[31:1] !== 31'h0) fail($sformatf("W1C event %0d: DESKEW_ERROR 0x%08h", number, value));
        if (value[0] === 1'b1) seen = 1'b1;
      end
    end
    for (int i = 0; i < 7; i++) lane_pause[i] = 100;
    u_ahb.clear();
    u_ahb.check_read(REG_ALIGN_STATUS, 32'h0, 32'hFFFF_FFFF, $sformatf("W1C event %0d", number));
    if (!seen && strict_collision) begin
      fail($sformatf("W1C event %0d: the deskew error was never read as set; a W1C cleared it in its set cycle", number));
    end else if (!seen) begin
      $display("NOTE W1C event %0d: deskew error not seen (read data follows writes, so a set may go unseen)", number);
    end
    u_ahb.write(REG_DESKEW_ERROR, 32'hFF);
    u_ahb.check_read(REG_DESKEW_ERROR, 32'h0, 32'hFFFF_FFFF, $sformatf("W1C event %0d, cleared", number));
    wait_start(starts, 1500.0, $sformatf("W1C event %0d", number));
    steady = 1'b1;
    wait_rows(100, 1000.0, $sformatf("W1C event %0d", number));
  endtask

  // SCAN CLOCK SELECT
  // With scan_mode high every clock root runs from scan_clk. scan_en stays
  // low, so the chains hold still and the logic works as in function. The
  // lane clock pins are stopped, so only the scan clock can keep every lane
  // clock present, and the bus is driven on the scan clock.
  localparam int SCAN_LOCK_READS = 240;

  task automatic scan_clock_case();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    lane_rst_n = '0;
    for (int i = 0; i < LANES; i++) lane_stop[i] = 1'b1;
    #(20.0);
    scan_mode = 1'b1;
    #(10.0 * SCAN_PERIOD_NS);
    lane_rst_n = '1;
    core_rst_n = 1'b1;
    u_ahb.scan_period = SCAN_PERIOD_NS;
    u_ahb.scan_timing = 1'b1;
    u_ahb.drive_point();
    fab_rst_n = 1'b1;
    #(40.0 * SCAN_PERIOD_NS);
    u_ahb.clear();
    u_ahb.add_read(REG_CLOCK_STATUS);
    u_ahb.add_read(REG_ID);
    u_ahb.add_write(REG_THRESHOLD, 32'h5C);
    u_ahb.add_read(REG_THRESHOLD);
    u_ahb.add_read(REG_LOCK_STATUS);
    u_ahb.add_read(REG_LANE_STATUS0);
    u_ahb.run();
    if (u_ahb.result[0] !== 32'h0000_00FF) begin
      fail($sformatf("scan clock: CLOCK_STATUS 0x%08h with the lane clock pins stopped, expected 0xFF", u_ahb.result[0]));
    end
    if (u_ahb.result[1] !== ID_VALUE) fail($sformatf("scan clock: ID 0x%08h", u_ahb.result[1]));
    if (u_ahb.result[3] !== 32'h5C) fail($sformatf("scan clock: THRESHOLD 0x%08h after a write of 0x5C", u_ahb.result[3]));
    if (u_ahb.result[4] !== 32'h0) fail($sformatf("scan clock: LOCK_STATUS 0x%08h", u_ahb.result[4]));
    if (u_ahb.result[5] !== 32'h0000_0200) fail($sformatf("scan clock: LANE_STATUS0 0x%08h, expected 0x200", u_ahb.result[5]));
    u_ahb.clear();

    // Every lane takes the same words on the same scan_clk edges, so all
    // eight lock on one edge. LOCK_STATUS is read in every cycle from the
    // enable until past the first marker that can lock.
    build_feed_frame(marker);
    feed_on = 1'b1;
    u_ahb.clear();
    for (int w = 0; w < 4; w++) u_ahb.add_write(REG_MARKER0 + 12'(4 * w), marker[32*w +: 32]);
    u_ahb.add_write(REG_THRESHOLD, 32'd8);
    u_ahb.add_write(REG_FRAME_LEN, 32'd0);
    u_ahb.add_write(REG_LANE_ENABLE, 32'hFF);
    u_ahb.run();
    u_ahb.clear();
    for (int k = 0; k < SCAN_LOCK_READS; k++) u_ahb.add_read(REG_LOCK_STATUS);
    u_ahb.run();
    if (u_ahb.result[0] !== 32'h0) fail($sformatf("scan clock: LOCK_STATUS 0x%08h before any marker", u_ahb.result[0]));
    if (u_ahb.result[SCAN_LOCK_READS-1] !== 32'hFF) begin
      fail($sformatf("scan clock: LOCK_STATUS 0x%08h %0d cycles after the enable", u_ahb.result[SCAN_LOCK_READS-1],
                     SCAN_LOCK_READS));
    end
    for (int k = 0; k < SCAN_LOCK_READS; k++) begin
      if (u_ahb.result[k] === 32'hFF && (k == 0 || u_ahb.result[k-1] !== 32'hFF)) begin
        $display("NOTE scan clock: every lane locked in read %0d of %0d after the enable", k, SCAN_LOCK_READS);
      end
      if (u_ahb.result[k] !== 32'h0 && u_ahb.result[k] !== 32'hFF) begin
        fail($sformatf("scan clock: LOCK_STATUS 0x%08h at %0.1f ns, the lanes did not lock on one scan_clk edge",
                       u_ahb.result[k], u_ahb.command_end[k]));
        break;
      end
    end
    u_ahb.clear();
    for (int i = 0; i < LANES; i++) u_ahb.add_read(REG_LANE_STATUS0 + 12'(4 * i));
    u_ahb.run();
    for (int i = 0; i < LANES; i++) begin
      if (u_ahb.result[i] !== 32'h0000_0700 + FEED_OFFSET) begin
        fail($sformatf("scan clock: LANE_STATUS%0d 0x%08h, expected 0x%08h", i, u_ahb.result[i],
                       32'h0000_0700 + FEED_OFFSET));
      end
    end
    u_ahb.clear();
    feed_on = 1'b0;

    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    lane_rst_n = '0;
    #(10.0 * SCAN_PERIOD_NS);
    u_ahb.scan_timing = 1'b0;
    scan_mode = 1'b0;
    for (int i = 0; i < LANES; i++) lane_stop[i] = 1'b0;
  endtask

  task automatic test_registers();
    real         enabled_at;
    logic [31:0] value;
    logic [31:0] data;
    logic [11:0] read_only [12];
    for (int i = 0; i < LANES; i++) begin
      skew[i] = (47 * i + 3) / 7;
      offset[i] = $urandom_range(31, 0);
    end
    plan_lanes(LANE_PERIOD_NS, 40, 1'b1);
    start_stream(256);
    scan_clock_case();
    reset_all();
    #(60.0);
    check_reset_values("reset values");

    // Read-write fields
    for (int r = 0; r < 6; r++) begin
      logic [11:0] address;
      address = (r == 0) ? REG_THRESHOLD : (r == 1) ? REG_FRAME_LEN : REG_MARKER0 + 12'(4 * (r - 2));
      for (int n = 0; n < 3; n++) begin
        data = $urandom();
        u_ahb.write(address, data);
        u_ahb.check_read(address, data & register_mask(address), 32'hFFFF_FFFF, "read-write field");
      end
    end
    u_ahb.write(REG_LANE_ENABLE, 32'hFFFF_FF5A);
    u_ahb.check_read(REG_LANE_ENABLE, 32'h5A, 32'hFFFF_FFFF, "LANE_ENABLE");
    u_ahb.write(REG_LANE_ENABLE, 32'h0);
    u_ahb.check_read(REG_LANE_ENABLE, 32'h0, 32'hFFFF_FFFF, "LANE_ENABLE");

    // Address bits 1:0 are ignored
    u_ahb.write(REG_THRESHOLD | 12'h3, 32'h6C);
    u_ahb.check_read(REG_THRESHOLD | 12'h1, 32'h6C, 32'hFFFF_FFFF, "THRESHOLD through address bits 1:0");

    // Transfers that are not taken, then a sequential one that is
    u_ahb.clear();
    u_ahb.add_raw(1'b1, REG_THRESHOLD, 32'hA1, 1'b0, 2'b10, 1'b1);
    u_ahb.add_idle();
    u_ahb.add_raw(1'b1, REG_THRESHOLD, 32'hA2, 1'b1, 2'b00, 1'b1);
    u_ahb.add_idle();
    u_ahb.add_raw(1'b1, REG_THRESHOLD, 32'hA3, 1'b1, 2'b01, 1'b1);
    u_ahb.add_idle();
    u_ahb.add_raw(1'b1, REG_THRESHOLD, 32'hA4, 1'b1, 2'b10, 1'b0);
    u_ahb.add_idle();
    u_ahb.add_read(REG_THRESHOLD);
    u_ahb.add_raw(1'b1, REG_FRAME_LEN, 32'h55, 1'b1, 2'b11, 1'b1);
    u_ahb.add_idle();
    u_ahb.add_read(REG_FRAME_LEN);
    u_ahb.run();
    if (u_ahb.result[8] !== 32'h6C) fail($sformatf("transfers without select, IDLE, BUSY or HREADY low changed THRESHOLD to 0x%08h", u_ahb.result[8]));
    if (u_ahb.result[11] !== 32'h55) fail($sformatf("SEQ write not taken, FRAME_LEN 0x%08h", u_ahb.result[11]));
    u_ahb.clear();

    // Read-only and unmapped writes are ignored
    read_only = '{REG_ID, REG_LOCK_STATUS, REG_CLOCK_STATUS, REG_ALIGN_STATUS, REG_LANE_STATUS0, REG_LANE_STATUS0 + 12'h1C,
                  REG_ROW_COUNT, 12'h030, 12'h03C, 12'h064, 12'h100, 12'hFFC};
    foreach (read_only[k]) u_ahb.write(read_only[k], 32'hFFFF_FFFF);
    u_ahb.write(REG_DESKEW_ERROR, 32'hFFFF_FFFF);
    u_ahb.check_read(REG_THRESHOLD, 32'h6C, 32'hFFFF_FFFF, "after writes to read-only and unmapped addresses");
    u_ahb.check_read(REG_FRAME_LEN, 32'h55, 32'hFFFF_FFFF, "after writes to read-only and unmapped addresses");
    u_ahb.check_read(REG_LANE_ENABLE, 32'h0, 32'hFFFF_FFFF, "after writes to read-only and unmapped addresses");
    check_status("after writes to read-only addresses", 8'h00, 8'hFF, 1'b0, 8'h00);
    for (int k = 7; k < 12; k++) u_ahb.check_read(read_only[k], 32'h0, 32'hFFFF_FFFF, "unmapped after write");
    u_ahb.check_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after write");
    u_ahb.check_read(REG_ROW_COUNT, 32'h0, 32'hFFFF_FFFF, "ROW_COUNT after write");

    // A read right after a write to the same address may return either
    // word; which one decides how the W1C event below is judged.
    u_ahb.clear();
    u_ahb.add_write(REG_THRESHOLD, 32'h3E);
    u_ahb.add_read(REG_THRESHOLD);
    u_ahb.run();
    value = u_ahb.result[1];
    u_ahb.clear();
    if (value === 32'h3E) read_sees_write = 1'b1;
    else if (value === 32'h6C) read_sees_write = 1'b0;
    else fail($sformatf("read after write of THRESHOLD gave 0x%08h, neither the old nor the new word", value));
    strict_collision = !read_sees_write;
    $display("NOTE read in the data phase after a write to the same register returns the %s word",
             read_sees_write ? "new" : "old");
    for (int n = 0; n < 3; n++) random_sequence(24);

    // Traffic, then deskew errors under W1C writes
    configure(marker, 8, 1);
    restart_allowed = 1;
    set_enable(8'hFF, enabled_at);
    wait_start(0, 1000.0, "registers run");
    check_start(enabled_at, 8'hFF, ENABLE_MARGIN_NS, "registers run");
    steady = 1'b1;
    wait_rows(100, 1000.0, "registers run");
    check_running("registers run");
    for (int n = 0; n < 4; n++) w1c_event(n);
    check_running("after W1C events");
  endtask

  // FRAMES OF 128 WORDS
  // Lane 0 is reset so that its frame start has passed when alignment
  // restarts; it relocks on its next marker and all lanes must start on
  // that frame.
  task automatic lane0_restart(int slot, output int expected_frame);
    int reference;
    reference = last_marker_frame[0];
    while (sof_time[0][reference] < 0.0 || sof_time[0][reference] + real'(slot) * lane_period[0] < $realtime) begin
      reference++;
      while (sof_time[0][reference] < 0.0) @(negedge core_clk);
    end
    #(sof_time[0][reference] + real'(slot) * lane_period[0] - $realtime);
    steady = 1'b0;
    restart_allowed = 1;
    lane_rst_n[0] = 1'b0;
    loss_low[0]++;
    loss_high[0]++;
    #(12.0);
    lane_rst_n[0] = 1'b1;
    expected_frame = reference + 1;
  endtask

  task automatic test_frame128();
    real enabled_at;
    real disabled_at;
    int  expected_frame;
    int  slots [3];
    int  found;
    skew[0] = 0;
    for (int i = 1; i < LANES; i++) skew[i] = 40;
    for (int i = 0; i < LANES; i++) offset[i] = $urandom_range(31, 0);
    plan_lanes(LANE_PERIOD_NS, 40, 1'b1);
    start_stream(128);
    reset_all();
    configure(marker, 8, 0);
    restart_allowed = 1;
    set_enable(8'hFF, enabled_at);
    wait_start(0, 700.0, "lanes 1 to 7 40 words late");
    check_start(enabled_at, 8'hFF, ENABLE_MARGIN_NS, "lanes 1 to 7 40 words late");
    steady = 1'b1;
    wait_rows(100, 1000.0, "lanes 1 to 7 40 words late");
    check_running("lanes 1 to 7 40 words late");
    slots = '{20, 25, 100};
    foreach (slots[k]) begin
      lane0_restart(slots[k], expected_frame);
      wait_start(starts, 700.0, $sformatf("restart at slot %0d", slots[k]));
      if (start_frame != expected_frame) begin
        fail($sformatf("restart at slot %0d: rows start at frame %0d, expected %0d", slots[k], start_frame, expected_frame));
      end
      steady = 1'b1;
      wait_rows(100, 1000.0, $sformatf("restart at slot %0d", slots[k]));
      check_running($sformatf("after restart at slot %0d", slots[k]));
    end

    // Lanes 1 to 7 48 words late: a start is allowed only on one frame,
    // and no deskew error may follow
    steady = 1'b0;
    set_enable(8'h00, disabled_at);
    #(20.0);
    for (int i = 1; i < LANES; i++) lane_insert[i] = 8 * 32;
    #(10.0);
    found = starts;
    restart_allowed = 1;
    set_enable(8'hFF, enabled_at);
    #(3.0 * 130.0 * LANE_PERIOD_NS);
    slots = '{17, 20, 23};
    foreach (slots[k]) begin
      lane0_restart(slots[k], expected_frame);
      #(3.0 * 130.0 * LANE_PERIOD_NS);
      u_ahb.check_read(REG_DESKEW_ERROR, 32'h0, 32'hFFFF_FFFF, $sformatf("48 words, restart at slot %0d", slots[k]));
    end
    $display("NOTE lanes 48 words apart: %0d starts, all on a single frame", starts - found);
  endtask

  // CONFIGURATION CHANGES
  // The core logic leaves reset four edges after core_rst_n rises, and the
  // sweep reaches the partitions two cycles later, so the 16th word that a
  // partition takes comes at edge 22 at the earliest. sts_enabled is a
  // register, and a status read returns the value at an edge no later than
  // the end of its data phase, so a read that ends by edge 22 reads the
  // enable low.
  localparam int SECOND_SWEEP_EDGES = 22;
  localparam int SWEEP_READS = 24;

  task automatic changed_in_core_reset(int half);
    int    lane;
    int    edges;
    real   released_at;
    bit    seen;
    string what;
    lane = 4 * half;
    what = $sformatf("MARKER0 changed in a core reset, lane %0d", lane);
    steady = 1'b0;
    restart_allowed = 1;
    u_ahb.write(REG_MARKER0, ~marker[31:0]);
    for (int i = 0; i < LANES; i++) begin
      loss_low[i]++;
      loss_high[i]++;
    end
    #(40.0);
    core_rst_n = 1'b0;
    #(random_real(12.0, 20.0));
    u_ahb.write(REG_MARKER0, marker[31:0]);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    released_at = $realtime;
    u_ahb.clear();
    for (int k = 0; k < SWEEP_READS; k++) u_ahb.add_read(REG_LANE_STATUS0 + 12'(4 * lane));
    u_ahb.run();
    seen = 1'b0;
    for (int k = 0; k < SWEEP_READS; k++) begin
      edges = int'((u_ahb.command_end[k] - released_at) / core_period);
      if (u_ahb.result[k][10] === 1'b1 && !seen) begin
        seen = 1'b1;
        $display("NOTE %s: sts_enabled first read high in a read that ended %0d core edges after the release", what, edges);
        if (edges <= SECOND_SWEEP_EDGES) begin
          fail($sformatf("%s: sts_enabled read high in a read that ended %0d core edges after the release", what, edges));
        end
      end
    end
    if (!seen) fail($sformatf("%s: sts_enabled still low %0.1f ns after the release", what, $realtime - released_at));
    wait_start(starts, 700.0, what);
    check_start(released_at, 8'hFF, ENABLE_MARGIN_NS, what);
    steady = 1'b1;
    wait_rows(100, 1000.0, what);
    check_running(what);
  endtask

  // The sweep register samples address A at edges 5 + A + 8n after a core
  // reset released between two edges, and the partitions take the word two
  // edges later. A changed THRESHOLD (address 4) clears the stable flag, and
  // only the address-7 word of the next whole sweep may set it again. That
  // word reaches the partitions 13 edges after the sample, so no read that
  // ends by then may see the enable. It must be read high again within one
  // more sweep.
  localparam int THRESHOLD_SAMPLE_EDGE = 9;
  localparam int NEXT_SWEEP_END_EDGES = 13;
  localparam int SWEEP_EDGES = 8;
  localparam int CHANGE_READS = 20;

  task automatic change_while_running();
    string what;
    real   released_at;
    real   written_at;
    int    write_edge;
    int    sample_edge;
    int    edges;
    int    low_edges;
    int    high_edges;
    what = "THRESHOLD changed while the lanes run";

    // Core reset released between two edges, which fixes the sweep phase
    steady = 1'b0;
    restart_allowed = 1;
    core_rst_n = 1'b0;
    #(random_real(12.0, 20.0));
    @(negedge core_clk);
    core_rst_n = 1'b1;
    released_at = $realtime;
    for (int i = 0; i < LANES; i++) loss_high[i]++;
    wait_start(starts, 700.0, "core reset before the timed change");
    check_start(released_at, 8'hFF, ENABLE_MARGIN_NS, "core reset before the timed change");
    steady = 1'b1;
    wait_rows(100, 1000.0, "core reset before the timed change");
    check_running("core reset before the timed change");

    // The write lands half a sweep before the sample of THRESHOLD, so the
    // sweep that carries it is known
    do begin
      u_ahb.drive_point();
      write_edge = int'(($realtime - released_at) / core_period) + 4;
    end while ((write_edge - THRESHOLD_SAMPLE_EDGE) % SWEEP_EDGES < 4
               || (write_edge - THRESHOLD_SAMPLE_EDGE) % SWEEP_EDGES > 5);
    steady = 1'b0;
    restart_allowed = 1;
    threshold_value = 10;
    for (int i = 0; i < LANES; i++) begin
      loss_low[i]++;
      loss_high[i]++;
    end
    u_ahb.clear();
    u_ahb.add_write(REG_THRESHOLD, 32'(threshold_value));
    for (int k = 0; k < CHANGE_READS; k++) u_ahb.add_read(REG_LANE_STATUS0);
    u_ahb.run(1'b1);
    written_at = u_ahb.command_end[0];
    write_edge = int'((written_at - released_at) / core_period) + 1;
    sample_edge = THRESHOLD_SAMPLE_EDGE
                  + SWEEP_EDGES * ((write_edge - THRESHOLD_SAMPLE_EDGE + SWEEP_EDGES - 1) / SWEEP_EDGES);

    // Edges counted from the sweep register's sample of the new value
    low_edges = -1;
    high_edges = -1;
    for (int k = 1; k <= CHANGE_READS; k++) begin
      edges = int'((u_ahb.command_end[k] - released_at) / core_period) - sample_edge;
      if (u_ahb.result[k][10] === 1'b0) begin
        if (low_edges < 0) low_edges = edges;
      end else if (u_ahb.result[k][10] !== 1'b1) begin
        fail($sformatf("%s: LANE_STATUS0 0x%08h", what, u_ahb.result[k]));
      end else if (low_edges >= 0 && high_edges < 0) begin
        high_edges = edges;
      end
    end
    $display("NOTE %s: write at edge %0d, sampled at edge %0d, sts_enabled read low %0d and high again %0d edges later",
             what, write_edge, sample_edge, low_edges, high_edges);
    if (low_edges < 0 || low_edges > NEXT_SWEEP_END_EDGES) begin
      fail($sformatf("%s: sts_enabled not read low by %0d edges after the sample", what, NEXT_SWEEP_END_EDGES));
    end else if (high_edges >= 0 && high_edges <= NEXT_SWEEP_END_EDGES) begin
      fail($sformatf("%s: sts_enabled read high again in a read that ended %0d edges after the sample", what, high_edges));
    end else if (high_edges < 0 || high_edges > NEXT_SWEEP_END_EDGES + SWEEP_EDGES) begin
      fail($sformatf("%s: sts_enabled not read high again by %0d edges after the sample", what,
                     NEXT_SWEEP_END_EDGES + SWEEP_EDGES));
    end
    u_ahb.clear();

    wait_start(starts, 700.0, what);
    check_start(written_at, 8'hFF, ENABLE_MARGIN_NS, what);
    steady = 1'b1;
    wait_rows(100, 1000.0, what);
    check_running(what);
  endtask

  task automatic test_config();
    real          written_at;
    real          released_at;
    real          enabled_at;
    logic [127:0] next_marker;
    int           first;
    bring_up(8, 0, 0);
    check_running("before configuration changes");

    // Threshold change while the lanes run restarts every lane
    steady = 1'b0;
    restart_allowed = 1;
    u_ahb.write(REG_THRESHOLD, 32'd12);
    written_at = $realtime;
    threshold_value = 12;
    for (int i = 0; i < LANES; i++) begin
      loss_low[i]++;
      loss_high[i]++;
    end
    wait_start(starts, 700.0, "threshold change");
    check_start(written_at, 8'hFF, ENABLE_MARGIN_NS, "threshold change");
    steady = 1'b1;
    wait_rows(100, 1000.0, "threshold change");
    check_running("after threshold change");

    // After a core reset each lane must take a whole sweep
    for (int n = 0; n < 3; n++) begin
      #(random_real(20.0, 80.0));
      steady = 1'b0;
      restart_allowed = 1;
      core_rst_n = 1'b0;
      #(random_real(12.0, 20.0));
      if (n == 0) @(posedge core_clk);
      else #(random_real(0.0, core_period));
      core_rst_n = 1'b1;
      released_at = $realtime;
      for (int i = 0; i < LANES; i++) loss_high[i]++;
      wait_start(starts, 700.0, $sformatf("sweep after core reset %0d", n));
      check_start(released_at, 8'hFF, ENABLE_MARGIN_NS, $sformatf("sweep after core reset %0d", n));
      steady = 1'b1;
      wait_rows(100, 1000.0, $sformatf("sweep after core reset %0d", n));
      check_running($sformatf("after core reset %0d", n));
    end

    // MARKER0 changed while the core is in reset, which the first sweep
    // after the reset then changes in every copy, so no lane may show its
    // enable before the second sweep has ended
    for (int half = 0; half < 2; half++) changed_in_core_reset(half);

    // A change while the lanes run holds the enable low for a whole sweep
    change_while_running();

    // Another lane's enable bit leaves the others locked
    steady = 1'b0;
    set_enable(8'hDF, written_at);
    #(100.0);
    check_status("lane 5 disabled", 8'hDF, 8'hFF, 1'b0, 8'hDF);
    restart_allowed = 1;
    set_enable(8'hFF, enabled_at);
    wait_start(starts, 700.0, "lane 5 enabled again");
    check_start(enabled_at, 8'h20, ENABLE_MARGIN_NS, "lane 5 enabled again");
    steady = 1'b1;
    wait_rows(100, 1000.0, "lane 5 enabled again");
    check_running("lane 5 enabled again");

    // Frame length and marker change together with the transmitter
    next_marker = {$urandom(), $urandom(), $urandom(), $urandom()};
    first = next_free_frame();
    set_frames(first, 256, next_marker);
    for (int i = 0; i < LANES; i++) while (marker_time[i][first - 1] < 0.0) @(negedge core_clk);
    #(5.0);
    steady = 1'b0;
    restart_allowed = 1;
    marker = next_marker;
    for (int i = 0; i < LANES; i++) begin
      loss_low[i]++;
      loss_high[i]++;
    end
    configure(marker, 12, 1);
    wait_start(starts, 1000.0, "new frame length and marker");
    if (start_frame != first) fail($sformatf("new frame length and marker: rows start at frame %0d, expected %0d", start_frame, first));
    steady = 1'b1;
    wait_rows(300, 1000.0, "new frame length and marker");
    check_running("new frame length and marker");
    check_row_count("configuration run");
  endtask

  // RUNS
  // Each run is a process of its own. The simulator turns a process with
  // all the tasks that it calls into one function, and one process holding
  // all twelve runs took a quarter of an hour to compile.
  string run_names [12] = '{"workload", "fullrate", "core_reset", "fabric_reset", "lane_reset", "lane_clock", "lock",
                            "offsets", "skew", "registers", "frame128", "config"};
  int    run_index = -1;

  initial begin : main
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($urandom(seed));
    stream_key = {$urandom(), $urandom()};
    marker = {$urandom(), $urandom(), $urandom(), $urandom()};
    errors = 0;
    clear_records();
    clear_checker();
    $display("NOTE test %s seed %0d core period %0.3f ns", test_name, seed, core_period);
    foreach (run_names[k]) if (run_names[k] == test_name) run_index = k;
    if (run_index < 0) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  initial begin wait (run_index == 0); test_throughput(1'b0); finish_run(); end
  initial begin wait (run_index == 1); test_throughput(1'b1); finish_run(); end
  initial begin wait (run_index == 2); test_core_reset(); finish_run(); end
  initial begin wait (run_index == 3); test_fabric_reset(); finish_run(); end
  initial begin wait (run_index == 4); test_lane_reset(); finish_run(); end
  initial begin wait (run_index == 5); test_lane_clock(); finish_run(); end
  initial begin wait (run_index == 6); test_lock(); finish_run(); end
  initial begin wait (run_index == 7); test_offsets(); finish_run(); end
  initial begin wait (run_index == 8); test_skew(); finish_run(); end
  initial begin wait (run_index == 9); test_registers(); finish_run(); end
  initial begin wait (run_index == 10); test_frame128(); finish_run(); end
  initial begin wait (run_index == 11); test_config(); finish_run(); end

  task automatic finish_run();
    if (u_checker.rows_checked == 0) fail("no decoder row was checked");
    $display("NOTE %0d rows checked, %0d alignments", u_checker.rows_checked, starts);
    if (rows_timed == 0) fail("no decoder row was timed from the lane pins");
    $display("NOTE %0d rows timed from the lane pins, %0.3f to %0.3f ns after their last word", rows_timed,
             row_latency_low, row_latency_high);
    $display("FIGURE cycles %0d", longint'($realtime / core_period));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  // WATCHDOG
  initial begin
    real watchdog_ns;
    string name;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    watchdog_ns = (name == "offsets") ? 30000.0 : 20000.0;
    #(watchdog_ns);
    $display("ERROR watchdog: the run did not finish within %0.0f ns", watchdog_ns);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
