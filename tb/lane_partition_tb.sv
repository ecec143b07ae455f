`timescale 1ns / 1ps

module lane_partition_tb;

  import pingo_dil_model_pkg::*;

  localparam int  OFFSETS = 8;
  localparam int  GROUPS = (32 + OFFSETS - 1) / OFFSETS;
  localparam real CORE_PERIOD_NS = 1.0;
  localparam real LANE_PERIOD_NS = 1.2045;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam real WATCHDOG_NS = 20000.0;
  localparam int  FRAMES_CHECKED = 3;

  // The lane domain hunts a few lane cycles after sts_enabled rises, once
  // the enable has crossed its synchronizer and the settings are captured.
  localparam real HUNT_MARGIN_NS = 12.0;

  // From the last marker word at the pins to sts_locked
  localparam real LOCK_LATENCY_NS = 30.0;

  // CLOCKS, RESETS AND PORTS
  logic         core_clk;
  logic         scan_clk;
  logic         core_rst_n;
  logic         lane_rst_n;
  wire          lane_clk;
  wire          lane_valid;
  wire  [127:0] lane_data;
  wire          word_valid;
  wire          word_sof;
  wire  [127:0] word_data;
  logic         cfg_valid;
  logic [3:0]   cfg_addr;
  logic [31:0]  cfg_data;
  wire          sts_locked;
  wire  [4:0]   sts_offset;
  wire          sts_clock_present;
  wire          sts_enabled;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  initial begin
    core_clk = 1'b0;
    scan_clk = 1'b0;
    core_rst_n = 1'b0;
    lane_rst_n = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  // DESIGN
  lane_partition #(
    .OFFSETS_PER_CYCLE (OFFSETS)
  ) dut (
    .lane_clk          (lane_clk),
    .lane_rst_n        (lane_rst_n),
    .lane_valid        (lane_valid),
    .lane_data         (lane_data),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .word_valid        (word_valid),
    .word_sof          (word_sof),
    .word_data         (word_data),
    .cfg_valid         (cfg_valid),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .sts_locked        (sts_locked),
    .sts_offset        (sts_offset),
    .sts_clock_present (sts_clock_present),
    .sts_enabled       (sts_enabled),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  lane_source u_source (
    .lane       (0),
    .lane_clk   (lane_clk),
    .lane_valid (lane_valid),
    .lane_data  (lane_data)
  );

  // SETTINGS
  int           offset;
  int           frame_len;
  int           frame_words;
  int           gap_period;
  int           marker_error_count;
  int           threshold;
  int           seed;
  int           preamble;
  logic [127:0] marker;
  bit           lane_enable;

  function automatic longint marker_start(int frame);
    return longint'(preamble) + longint'(frame) * 32 * longint'(frame_words + 2);
  endfunction

  // LANE STREAM
  // Every valid word at the lane pins, so that expected words are cut from
  // the symbol stream itself and not from the source's framing.
  logic [127:0] stream [$];
  real          stream_time [$];

  always @(posedge lane_clk) begin
    if (lane_valid === 1'b1) begin
      stream.push_back(lane_data);
      stream_time.push_back($realtime);
    end
  end

  function automatic bit symbols_sent(longint position, int count);
    return position + longint'(count) <= 32 * longint'(stream.size());
  endfunction

  function automatic logic [127:0] stream_word(longint position);
    logic [127:0] word;
    logic [127:0] source;
    longint       symbol;
    int           index;
    int           place;
    for (int s = 0; s < 32; s++) begin
      symbol = position + longint'(s);
      index = int'(symbol / 32);
      place = int'(symbol % 32);
      source = stream[index];
      word[4*s +: 4] = source[4*place +: 4];
    end
    return word;
  endfunction

  function automatic real symbol_time(longint position);
    int index;
    index = int'(position / 32);
    return stream_time[index];
  endfunction

  function automatic logic [127:0] expected_word(int frame, int index);
    return stream_word(marker_start(frame) + 64 + 32 * longint'(index));
  endfunction

  // The source must have put exactly the chosen number of errors into the
  // marker at its planned position.
  function automatic void check_marker_in_stream(int frame);
    logic [63:0] hard [2];
    int          mismatches;
    hard[0] = hard_bits(stream_word(marker_start(frame)));
    hard[1] = hard_bits(stream_word(marker_start(frame) + 32));
    mismatches = $countones({hard[1], hard[0]} ^ marker);
    if (mismatches != marker_error_count) begin
      fail($sformatf("source: marker of frame %0d at symbol %0d has %0d hard-bit errors, planned %0d", frame,
                     marker_start(frame), mismatches, marker_error_count));
    end
  endfunction

  // CONFIGURATION SWEEP
  // Addresses 0 to 7 in order, one word a core cycle, as the top sends them.
  logic [2:0] sweep_address;

  function automatic logic [31:0] sweep_data(logic [2:0] address);
    case (address)
      3'd0, 3'd1, 3'd2, 3'd3: return marker[32*address +: 32];
      3'd4: return 32'(threshold);
      3'd5: return 32'(frame_len);
      3'd6: return {31'd0, lane_enable};
      default: return $urandom();
    endcase
  endfunction

  initial begin
    cfg_valid = 1'b0;
    cfg_addr = '0;
    cfg_data = '0;
    sweep_address = '0;
  end

  always @(negedge core_clk) begin
    if (core_rst_n !== 1'b1) sweep_address = '0;
    cfg_valid = 1'b1;
    cfg_addr = {1'b0, sweep_address};
    cfg_data = sweep_data(sweep_address);
    sweep_address = sweep_address + 3'd1;
  end

  // OUTPUT CHECKS
  bit  checking;
  real enabled_time;
  real locked_time;
  bit  started;
  int  lock_frame;
  int  word_frame;
  int  word_index;
  int  frames_done;
  int  words_seen;

  initial begin
    checking = 1'b0;
    enabled_time = -1.0;
    locked_time = -1.0;
    started = 1'b0;
    lock_frame = -1;
    word_frame = 0;
    word_index = 0;
    frames_done = 0;
    words_seen = 0;
  end

  // Searches the frames sent so far for the one whose word 0 came out first
  function automatic int find_frame(logic [127:0] data);
    for (int frame = 0; symbols_sent(marker_start(frame) + 64, 32); frame++) begin
      if (expected_word(frame, 0) === data) return frame;
    end
    return -1;
  endfunction

  function automatic void check_word();
    logic [127:0] expected;
    if (started && lock_frame < 0) return;
    if (!started) begin
      if (word_sof !== 1'b1) begin
        fail($sformatf("first aligned word came without sof (0x%032h)", word_data));
        return;
      end
      started = 1'b1;
      lock_frame = find_frame(word_data);
      if (lock_frame < 0) begin
        fail($sformatf("first aligned word 0x%032h is word 0 of no frame sent, later words are not checked", word_data));
        return;
      end
      word_frame = lock_frame;
      word_index = 0;
      $display("first aligned word is word 0 of frame %0d at %0.3f ns", lock_frame, $realtime);
    end
    if (!symbols_sent(marker_start(word_frame) + 64 + 32 * longint'(word_index), 32)) begin
      fail($sformatf("word %0d of frame %0d came out before its symbols were sent", word_index, word_frame));
      return;
    end
    expected = expected_word(word_frame, word_index);
    if (word_data !== expected) begin
      fail($sformatf("frame %0d word %0d is 0x%032h, expected 0x%032h", word_frame, word_index, word_data, expected));
    end
    if (word_sof !== (word_index == 0)) begin
      fail($sformatf("frame %0d word %0d has sof %b", word_frame, word_index, word_sof));
    end
    words_seen++;
    word_index++;
    if (word_index == frame_words) begin
      word_index = 0;
      word_frame++;
      frames_done++;
    end
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown({word_valid, sts_locked, sts_offset, sts_clock_present, sts_enabled})) begin
        fail($sformatf("unknown output: word_valid %b sts_locked %b sts_offset %b sts_clock_present %b sts_enabled %b",
                       word_valid, sts_locked, sts_offset, sts_clock_present, sts_enabled));
      end
      if (scan_out !== '0) fail($sformatf("scan_out is 0x%04h", scan_out));

      if (sts_enabled === 1'b1 && enabled_time < 0.0) enabled_time = $realtime;
      if (enabled_time >= 0.0 && sts_enabled !== 1'b1) fail("sts_enabled fell with the sweep unchanged");
      if (enabled_time >= 0.0 && sts_clock_present !== 1'b1) fail("sts_clock_present is low with the lane clock running");

      if (sts_locked === 1'b1 && locked_time < 0.0) begin
        locked_time = $realtime;
        $display("sts_locked rose at %0.3f ns with sts_offset %0d", locked_time, sts_offset);
      end
      if (locked_time >= 0.0 && sts_locked !== 1'b1) fail("lock lost on a clean stream");
      if (sts_locked === 1'b1 && sts_offset !== 5'(offset)) begin
        fail($sformatf("sts_offset %0d while locked, marker at offset %0d", sts_offset, offset));
      end
      if (sts_locked === 1'b0 && sts_offset !== 5'd0) fail($sformatf("sts_offset %0d while not locked", sts_offset));

      if (word_valid === 1'b1) check_word();
    end
  end

  // LOCK TIME
  // Markers that start once the lane hunts fall one to each offset group in
  // turn, so the marker at the offset must lock within GROUPS of them.
  function automatic void check_lock();
    int  first_frame;
    real lock_marker_end;
    if (enabled_time < 0.0 || locked_time < 0.0 || lock_frame < 0) begin
      fail($sformatf("no lock: sts_enabled at %0.3f ns, sts_locked at %0.3f ns, first frame %0d", enabled_time,
                     locked_time, lock_frame));
      return;
    end
    first_frame = 0;
    while (symbol_time(marker_start(first_frame)) < enabled_time + HUNT_MARGIN_NS) first_frame++;
    lock_marker_end = symbol_time(marker_start(lock_frame) + 63);
    $display("sts_enabled at %0.3f ns, first marker after it is frame %0d, locked on frame %0d, marker %0d of at most %0d",
             enabled_time, first_frame, lock_frame, lock_frame - first_frame + 1, GROUPS);
    if (symbol_time(marker_start(lock_frame)) < enabled_time) begin
      fail($sformatf("locked on the marker of frame %0d, sent before sts_enabled rose", lock_frame));
    end
    if (lock_frame > first_frame + GROUPS - 1) begin
      fail($sformatf("lock took %0d marker periods, at most %0d allowed", lock_frame - first_frame + 1, GROUPS));
    end
    if (locked_time < lock_marker_end || locked_time > lock_marker_end + LOCK_LATENCY_NS) begin
      fail($sformatf("sts_locked rose at %0.3f ns, marker of frame %0d ended at %0.3f ns", locked_time, lock_frame,
                     lock_marker_end));
    end
    for (int frame = lock_frame; frame < word_frame; frame++) check_marker_in_stream(frame);
  endfunction

  // RUN
  initial begin
    offset = 27;
    frame_len = 0;
    gap_period = 0;
    marker_error_count = 0;
    threshold = 8;
    seed = 1;
    void'($value$plusargs("offset=%d", offset));
    void'($value$plusargs("frame_len=%d", frame_len));
    void'($value$plusargs("gap=%d", gap_period));
    void'($value$plusargs("marker_errors=%d", marker_error_count));
    void'($value$plusargs("threshold=%d", threshold));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    frame_words = (frame_len + 1) * 128;
    marker = {$urandom(), $urandom(), $urandom(), $urandom()};
    stream_key = {$urandom(), $urandom()};

    // The first marker lands at a random point of the hunt.
    preamble = 32 * (40 + $urandom_range(frame_words + 1, 0)) + offset;
    $display("offset %0d, %0d words a frame, gap period %0d, %0d marker errors, threshold %0d, seed %0d", offset,
             frame_words, gap_period, marker_error_count, threshold, seed);

    clear_records();
    set_frames(0, frame_words, marker);
    for (int frame = 0; frame < MAX_FRAMES; frame++) set_marker_errors(0, frame, marker_error_count);
    lane_period[0] = LANE_PERIOD_NS;
    lane_phase[0] = LANE_PERIOD_NS * real'($urandom_range(1000, 0)) / 1000.0;
    lane_preamble[0] = preamble;
    lane_stop[0] = 1'b0;
    lane_keep_time[0] = 1'b0;
    lane_insert[0] = 0;
    lane_drop[0] = 0;
    lane_pause[0] = 0;
    lane_gap_period[0] = gap_period;
    prefix_length[0] = 0;
    prefix_symbol[0] = 4'h0;
    lane_enable = 1'b1;
    clocks_go = 1'b1;

    // RESETS
    #(30.0);
    lane_rst_n = 1'b1;
    #(0.001 * $urandom_range(3000, 0));
    core_rst_n = 1'b1;
    #(10.0);
    checking = 1'b1;

    while (frames_done < FRAMES_CHECKED) @(negedge core_clk);
    check_lock();
    $display("%0d aligned words checked, %0d whole frames", words_seen, frames_done);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL after %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: %0d whole frames after %0.0f ns, sts_enabled at %0.3f ns, sts_locked at %0.3f ns",
                   frames_done, WATCHDOG_NS, enabled_time, locked_time));
    $display("BENCH FAIL after %0d errors", errors);
    $finish;
  end

endmodule
