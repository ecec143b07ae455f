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
  // With +ignored=1 every sweep also carries a word at one of the ignored
  // addresses 9 to 15 between two of its own words, with low bits that
  // never continue the sweep's order. Taken as a sweep word it would break
  // that order, so no sweep would be stable.
  logic [2:0] sweep_address;
  int         ignored_words = 0;
  int         ignored_after = 0;
  int         ignored_low = 0;
  bit         ignored_next = 1'b0;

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
    if (ignored_next) begin
      do ignored_low = $urandom_range(7, 1); while (ignored_low == ignored_after + 1);
      cfg_addr = 4'(8 + ignored_low);
      cfg_data = $urandom();
      ignored_next = 1'b0;
    end else begin
      if (sweep_address == 3'd0) ignored_after = $urandom_range(6, 0);
      cfg_addr = {1'b0, sweep_address};
      cfg_data = sweep_data(sweep_address);
      ignored_next = (ignored_words != 0) && (sweep_address == 3'(ignored_after));
      sweep_address = sweep_address + 3'd1;
    end
  end

  // LANE CLOCK STOPS
  // With +clock_stops=1 the lane clock is held low once the lane has locked,
  // for lengths that sweep the range in which the clock monitor finds it
  // absent for one core cycle or not at all. Each stop starts at a lane edge
  // of a chosen phase against the core clock. Two long stops follow.
  localparam real STOP_SHORTEST_NS = 15.8;
  localparam real STOP_LONGEST_NS = 17.0;
  localparam int  STOP_LENGTHS = 25;
  localparam int  STOP_PHASES = 4;
  localparam real PHASE_TOLERANCE_NS = 0.05;
  localparam int  STOP_WORDS = 64;          // words checked after each stop
  localparam real STOP_WATCHDOG_NS = 120000.0;

  // The monitor counts 16 quiet core cycles behind a two-stage synchronizer,
  // so sts_clock_present falls no sooner than 18 core cycles after the last
  // lane edge, and only after a gap of at least 16. The edge register, the
  // flag register and a late capture make it fall within 21 cycles, and the
  // first edge back raises it within five.
  localparam real MONITOR_NS = 16.0 * CORE_PERIOD_NS;
  localparam real QUIET_LOW_NS = 18.0 * CORE_PERIOD_NS;
  localparam real QUIET_HIGH_NS = 21.0 * CORE_PERIOD_NS;
  localparam real RETURN_NS = 5.0 * CORE_PERIOD_NS;

  // From the first lane edge after an absence until the lane hunts
  localparam real RESTART_MARGIN_NS = 30.0;

  int  clock_stops = 0;
  int  stop_number = 0;
  int  absences = 0;
  int  single_cycle_absences = 0;
  real return_time = -1.0;
  bit  stop_absent = 1'b0;
  int  absent_samples = 0;
  real absent_time = -1.0;
  bit  lock_dropped = 1'b0;
  bit  restart_pending = 1'b0;
  int  restart_frame = -1;
  real lane_rises [$];

  always @(posedge lane_clk) begin
    lane_rises.push_back($realtime);
    if (lane_rises.size() > 40) void'(lane_rises.pop_front());
  end

  // The source runs one long period while the clock is held, so that the
  // low time is exact to the picosecond and not a whole number of lane
  // periods.
  task automatic hold_lane_clock(real length, real phase, output real low, output real since_core);
    real rise;
    real fall;
    do begin
      @(posedge lane_clk);
      rise = $realtime - 0.5 * CORE_PERIOD_NS;
      since_core = rise - CORE_PERIOD_NS * $floor(rise / CORE_PERIOD_NS);
    end while (since_core < phase - PHASE_TOLERANCE_NS || since_core > phase + PHASE_TOLERANCE_NS);
    @(negedge lane_clk);
    fall = $realtime;
    #(0.25 * LANE_PERIOD_NS);
    lane_period[0] = length - 0.5 * LANE_PERIOD_NS;
    lane_stop[0] = 1'b1;
    #(length - 0.5 * LANE_PERIOD_NS);
    lane_stop[0] = 1'b0;
    lane_period[0] = LANE_PERIOD_NS;
    @(posedge lane_clk);
    return_time = $realtime;
    low = return_time - fall;
  endtask

  // Bounds on sts_clock_present from the lane edges alone, and the forced
  // fall of sts_locked once the absence is seen
  function automatic void check_clock_monitor();
    real quiet;
    real earlier_edge;
    real later_edge;
    bit  may_be_low;
    if (lane_rises.size() == 0) return;
    quiet = $realtime - lane_rises[$];
    earlier_edge = -1.0;
    later_edge = -1.0;
    for (int k = lane_rises.size() - 1; k >= 0; k--) begin
      if (lane_rises[k] <= $realtime - QUIET_LOW_NS) begin
        earlier_edge = lane_rises[k];
        if (k + 1 < lane_rises.size()) later_edge = lane_rises[k+1];
        break;
      end
    end
    may_be_low = earlier_edge >= 0.0
                 && (later_edge < 0.0 || (later_edge - earlier_edge >= MONITOR_NS && $realtime - later_edge < RETURN_NS));
    if (sts_clock_present === 1'b0) begin
      if (!may_be_low) begin
        fail($sformatf("sts_clock_present low, but lane edges came at %0.3f and %0.3f ns", earlier_edge, later_edge));
      end
      if (!stop_absent) begin
        stop_absent = 1'b1;
        absent_time = $realtime;
        restart_pending = 1'b1;
      end
      absent_samples++;
    end else if (quiet >= QUIET_HIGH_NS) begin
      fail($sformatf("sts_clock_present high %0.3f ns after the last lane edge", quiet));
    end
    if (stop_absent && sts_locked === 1'b0) lock_dropped = 1'b1;
    if (stop_absent && !lock_dropped && $realtime > absent_time + 1.5 * CORE_PERIOD_NS) begin
      fail("sts_locked still high a core cycle after sts_clock_present fell");
      lock_dropped = 1'b1;
    end
  endfunction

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
    if (restart_pending) begin
      restart_pending = 1'b0;
      if (!restart_word_good()) begin
        lock_frame = -1;
        return;
      end
    end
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
      if (enabled_time >= 0.0 && clock_stops == 0 && sts_clock_present !== 1'b1) begin
        fail("sts_clock_present is low with the lane clock running");
      end
      if (enabled_time >= 0.0 && clock_stops != 0) check_clock_monitor();

      if (sts_locked === 1'b1 && locked_time < 0.0) begin
        locked_time = $realtime;
        $display("sts_locked rose at %0.3f ns with sts_offset %0d", locked_time, sts_offset);
      end
      if (locked_time >= 0.0 && sts_locked !== 1'b1 && !stop_absent) fail("lock lost on a clean stream");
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

  // CORE RESET IN TRAFFIC
  // After a core reset the top's sweep is silent until its address-0 word
  // reaches the partition at the seventh core edge after the release, so
  // the bench holds cfg_valid low until then. The copy is then back at the
  // registers' reset values and the first sweep changes it.
  localparam real CORE_RESET_NS = 12.0;
  localparam int  SWEEP_START_EDGE = 7;
  localparam int  SECOND_SWEEP_END_EDGE = SWEEP_START_EDGE + 15;
  localparam int  THIRD_SWEEP_END_EDGE = SWEEP_START_EDGE + 23;
  localparam int  ENABLE_STAGES = 2;   // stable flag, then sts_enabled

  bit core_reset_case = 1'b0;
  bit sweep_silent = 1'b0;

  // Runs after the sweep's own process at the same edge
  always @(negedge core_clk) begin
    if (sweep_silent) begin
      #(0.1);
      cfg_valid = 1'b0;
    end
  end

  task automatic core_reset_in_traffic();
    int enabled_edge;
    checking = 1'b0;
    #(0.001 * $urandom_range(100000, 20000));
    @(posedge core_clk);
    #(0.001 * $urandom_range(800, 200));
    core_rst_n = 1'b0;
    sweep_silent = 1'b1;
    #(CORE_RESET_NS);
    core_rst_n = 1'b1;
    $display("core reset released at %0.3f ns", $realtime);
    if (sts_enabled !== 1'b0) fail($sformatf("sts_enabled %b at the end of a core reset", sts_enabled));

    enabled_edge = -1;
    for (int edge_number = 1; edge_number <= THIRD_SWEEP_END_EDGE + ENABLE_STAGES && enabled_edge < 0; edge_number++) begin
      @(posedge core_clk);
      if (edge_number == SWEEP_START_EDGE - 1) begin
        sweep_address = '0;
        sweep_silent = 1'b0;
      end
      @(negedge core_clk);
      if (sts_enabled === 1'b1) enabled_edge = edge_number;
      else if (sts_enabled !== 1'b0) fail($sformatf("sts_enabled %b after core edge %0d from the release", sts_enabled, edge_number));
    end

    if (enabled_edge < 0) begin
      fail($sformatf("core reset: sts_enabled still low after core edge %0d from the release", THIRD_SWEEP_END_EDGE + ENABLE_STAGES));
      return;
    end
    $display("core reset: sts_enabled high after core edge %0d from the release", enabled_edge);
    if (enabled_edge < SECOND_SWEEP_END_EDGE) begin
      fail($sformatf("core reset: sts_enabled high after core edge %0d, before the second sweep ends at edge %0d", enabled_edge,
                     SECOND_SWEEP_END_EDGE));
    end

    // The lane hunts again, and the checks start over from this rise
    enabled_time = $realtime;
    locked_time = -1.0;
    started = 1'b0;
    lock_frame = -1;
    word_frame = 0;
    word_index = 0;
    frames_done = 0;
    checking = 1'b1;
  endtask

  // CLOCK STOP CHECKS
  // The first frame whose marker starts at or after the time. A frame not
  // yet begun counts as starting later.
  function automatic int first_marker_from(real time_ns);
    int frame;
    frame = 0;
    while (symbols_sent(marker_start(frame), 1) && symbol_time(marker_start(frame)) < time_ns) frame++;
    return frame;
  endfunction

  // The first word after a restart must be word 0 of a frame whose marker
  // came after the clock returned, within the lock time of the new hunt.
  function automatic bit restart_word_good();
    int frame;
    int earliest;
    int latest;
    if (word_sof !== 1'b1) begin
      fail($sformatf("stop %0d: first word after the restart came without sof (0x%032h)", stop_number, word_data));
      return 1'b0;
    end
    frame = find_frame(word_data);
    if (frame < 0) begin
      fail($sformatf("stop %0d: first word after the restart, 0x%032h, is word 0 of no frame sent", stop_number,
                     word_data));
      return 1'b0;
    end
    earliest = first_marker_from(return_time);
    latest = first_marker_from(return_time + RESTART_MARGIN_NS) + GROUPS - 1;
    if (frame < earliest || frame > latest) begin
      fail($sformatf("stop %0d: words restart at frame %0d, expected frame %0d to %0d", stop_number, frame, earliest,
                     latest));
    end
    restart_frame = frame;
    word_frame = frame;
    word_index = 0;
    return 1'b1;
  endfunction

  // After each stop the lane must be locked and STOP_WORDS words must have
  // left in order, either going on from before the stop or, after an
  // absence, from a new frame.
  task automatic clock_stop(real length, real phase);
    real low;
    real since_core;
    int  words_before;
    real bound;
    real deadline;
    stop_number++;
    stop_absent = 1'b0;
    absent_samples = 0;
    lock_dropped = 1'b0;
    restart_frame = -1;
    hold_lane_clock(length, phase, low, since_core);
    words_before = words_seen;
    if (low < length - 0.002 || low > length + 0.002) begin
      fail($sformatf("stop %0d: lane clock low %0.3f ns, planned %0.3f ns", stop_number, low, length));
    end
    #(RETURN_NS);
    if (stop_absent) begin
      bound = RESTART_MARGIN_NS + real'((GROUPS + 1) * (frame_words + 2) + STOP_WORDS) * LANE_PERIOD_NS;
    end else begin
      bound = real'(STOP_WORDS + 16) * LANE_PERIOD_NS;
    end
    deadline = return_time + bound;
    while ($realtime < deadline && (words_seen < words_before + STOP_WORDS || sts_locked !== 1'b1)) @(negedge core_clk);
    if (words_seen < words_before + STOP_WORDS || sts_locked !== 1'b1) begin
      fail($sformatf("stop %0d, lane clock low %0.3f ns: %0d of %0d words within %0.0f ns of its return, %s %b, %s %b",
                     stop_number, low, words_seen - words_before, STOP_WORDS, bound, "sts_locked", sts_locked,
                     "sts_clock_present", sts_clock_present));
    end
    if (!stop_absent) begin
      $display("stop %0d: lane clock low %0.3f ns from %0.3f ns after a core edge, present throughout", stop_number, low,
               since_core);
    end else begin
      absences++;
      if (absent_samples == 1) single_cycle_absences++;
      $display("stop %0d: lane clock low %0.3f ns from %0.3f ns after a core edge, absent for %0d core cycles, %s",
               stop_number, low, since_core, absent_samples,
               (restart_frame < 0) ? "no restart" : $sformatf("words restart at frame %0d", restart_frame));
    end
  endtask

  task automatic run_clock_stops();
    real length;
    for (int p = 0; p < STOP_PHASES; p++) begin
      for (int k = 0; k < STOP_LENGTHS; k++) begin
        length = STOP_SHORTEST_NS + (STOP_LONGEST_NS - STOP_SHORTEST_NS) * real'(k) / real'(STOP_LENGTHS - 1);
        clock_stop(length, (real'(p) + 0.5) * CORE_PERIOD_NS / real'(STOP_PHASES));
      end
    end
    if (single_cycle_absences == 0 || absences == stop_number) begin
      fail($sformatf("the sweep gave %0d absences, %0d of one core cycle, in %0d stops", absences, single_cycle_absences,
                     stop_number));
    end
    clock_stop(30.0, 0.5 * CORE_PERIOD_NS);
    clock_stop(100.0, 0.5 * CORE_PERIOD_NS);
    $display("%0d lane clock stops, %0d found absent, %0d of them for one core cycle", stop_number, absences,
             single_cycle_absences);
  endtask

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
    void'($value$plusargs("ignored=%d", ignored_words));
    void'($value$plusargs("core_reset=%d", core_reset_case));
    void'($value$plusargs("clock_stops=%d", clock_stops));
    void'($urandom(seed));
    frame_words = (frame_len + 1) * 128;
    marker = {$urandom(), $urandom(), $urandom(), $urandom()};
    stream_key = {$urandom(), $urandom()};

    // The first marker lands at a random point of the hunt.
    preamble = 32 * (40 + $urandom_range(frame_words + 1, 0)) + offset;
    $display("offset %0d, %0d words a frame, gap period %0d, %0d marker errors, threshold %0d, seed %0d%s", offset,
             frame_words, gap_period, marker_error_count, threshold, seed,
             (ignored_words != 0) ? ", a word at an ignored address in every sweep" : "");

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
    if (core_reset_case) begin
      core_reset_in_traffic();
      while (frames_done < FRAMES_CHECKED) @(negedge core_clk);
      check_lock();
    end
    if (clock_stops != 0) run_clock_stops();
    $display("%0d aligned words checked, %0d whole frames", words_seen, frames_done);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL after %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    int  stops;
    real limit;
    stops = 0;
    void'($value$plusargs("clock_stops=%d", stops));
    limit = WATCHDOG_NS + ((stops != 0) ? STOP_WATCHDOG_NS : 0.0);
    #(limit);
    fail($sformatf("watchdog: %0d whole frames after %0.0f ns, sts_enabled at %0.3f ns, sts_locked at %0.3f ns",
                   frames_done, limit, enabled_time, locked_time));
    $display("BENCH FAIL after %0d errors", errors);
    $finish;
  end

endmodule
