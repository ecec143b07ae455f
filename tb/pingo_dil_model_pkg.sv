`timescale 1ns / 1ps

package pingo_dil_model_pkg;

  // SIZES
  localparam int LANES = 8;
  localparam int PORTS = 4;
  localparam int INTERLEAVE = 8;
  localparam int MAX_FRAMES = 1024;
  localparam int START_WINDOW = 48;
  localparam int MAX_ERRORS = 30;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_LANE_ENABLE = 12'h004;
  localparam logic [11:0] REG_THRESHOLD = 12'h008;
  localparam logic [11:0] REG_FRAME_LEN = 12'h00C;
  localparam logic [11:0] REG_MARKER0 = 12'h010;
  localparam logic [11:0] REG_LOCK_STATUS = 12'h020;
  localparam logic [11:0] REG_CLOCK_STATUS = 12'h024;
  localparam logic [11:0] REG_DESKEW_ERROR = 12'h028;
  localparam logic [11:0] REG_ALIGN_STATUS = 12'h02C;
  localparam logic [11:0] REG_LANE_STATUS0 = 12'h040;
  localparam logic [11:0] REG_ROW_COUNT = 12'h060;
  localparam logic [31:0] ID_VALUE = 32'h5044_4C01;

  // ERROR COUNT
  int errors;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  // STREAM CONTENT
  // Data words carry their lane, global word number and frame in the
  // reliability bits, and a hash of them in the hard bits, so that any
  // word seen at a decoder port can be traced and checked on its own.
  logic [63:0] stream_key;

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic logic [127:0] pack_symbols(logic [63:0] hard, logic [63:0] reliability);
    logic [127:0] word;
    for (int s = 0; s < 32; s++) begin
      word[4*s +: 2] = hard[2*s +: 2];
      word[4*s+2 +: 2] = reliability[2*s +: 2];
    end
    return word;
  endfunction

  function automatic logic [63:0] hard_bits(logic [127:0] word);
    logic [63:0] hard;
    for (int s = 0; s < 32; s++) hard[2*s +: 2] = word[4*s +: 2];
    return hard;
  endfunction

  function automatic logic [63:0] reliability_bits(logic [127:0] word);
    logic [63:0] reliability;
    for (int s = 0; s < 32; s++) reliability[2*s +: 2] = word[4*s+2 +: 2];
    return reliability;
  endfunction

  function automatic logic [127:0] data_word(int lane, longint number, int frame);
    logic [63:0] hard;
    logic [63:0] extra;
    logic [63:0] reliability;
    logic [7:0]  lane_byte;
    logic [55:0] number_bits;
    logic [11:0] frame_bits;
    lane_byte = 8'(lane);
    number_bits = 56'(number);
    frame_bits = 12'(frame);
    hard = mix64(stream_key ^ {lane_byte, number_bits});
    extra = mix64(hard ^ 64'h0000_0000_5BD1_E995);
    reliability = {extra[23:0], frame_bits, lane_byte[3:0], number_bits[23:0]};
    return pack_symbols(hard, reliability);
  endfunction

  function automatic bit decode_word(logic [127:0] word, output int lane, output longint number,
                                     output int frame);
    logic [63:0] reliability;
    reliability = reliability_bits(word);
    lane = int'(reliability[27:24]);
    number = longint'(reliability[23:0]);
    frame = int'(reliability[39:28]);
    return lane < LANES && word == data_word(lane, number, frame);
  endfunction

  function automatic logic [127:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic logic [127:0] marker_word(logic [127:0] marker, int half, logic [127:0] flips);
    logic [63:0] hard;
    logic [63:0] reliability;
    hard = marker[64*half +: 64] ^ flips[64*half +: 64];
    reliability = {$urandom(), $urandom()};
    return pack_symbols(hard, reliability);
  endfunction

  // Placement -1 spreads the errors over the marker, 0 to 3 puts them in
  // one quarter (32 hard bits, one partial count), 4 to 7 on the lowest
  // bits of quarter placement - 4, and 8 and up on consecutive bits from
  // bit placement - 8.
  function automatic logic [127:0] error_mask(int count, int placement = -1);
    logic [127:0] mask;
    int bit_index;
    int quarter;
    mask = '0;
    quarter = placement % 4;
    if (placement >= 8) begin
      for (int n = 0; n < count && n < 128; n++) mask[(placement - 8 + n) % 128] = 1'b1;
    end else if (placement >= 4) begin
      for (int n = 0; n < count && n < 32; n++) mask[32*quarter + n] = 1'b1;
    end else if (placement >= 0) begin
      for (int n = 0; n < count && n < 32; n++) begin
        do bit_index = 32 * quarter + $urandom_range(31, 0); while (mask[bit_index]);
        mask[bit_index] = 1'b1;
      end
    end else begin
      for (int n = 0; n < count; n++) begin
        do bit_index = $urandom_range(127, 0); while (mask[bit_index]);
        mask[bit_index] = 1'b1;
      end
    end
    return mask;
  endfunction

  // TRANSMITTER SCHEDULE
  // Every lane carries the same frames; a change takes effect at a frame
  // that no source has begun yet.
  int           frame_words [MAX_FRAMES];
  longint       frame_first [MAX_FRAMES];
  logic [127:0] frame_marker [MAX_FRAMES];

  function automatic void number_frames();
    frame_first[0] = 0;
    for (int f = 1; f < MAX_FRAMES; f++) frame_first[f] = frame_first[f-1] + longint'(frame_words[f-1]);
  endfunction

  function automatic void set_frames(int from, int words, logic [127:0] marker);
    for (int f = from; f < MAX_FRAMES; f++) begin
      frame_words[f] = words;
      frame_marker[f] = marker;
    end
    number_frames();
  endfunction

  function automatic int frame_of(longint number);
    int low;
    int high;
    int middle;
    low = 0;
    high = MAX_FRAMES - 1;
    while (low < high) begin
      middle = (low + high + 1) / 2;
      if (frame_first[middle] <= number) low = middle;
      else high = middle - 1;
    end
    return low;
  endfunction

  // LANE CONTROL
  bit         clocks_go;
  real        lane_period [LANES];
  real        lane_phase [LANES];
  bit         lane_stop [LANES];
  bit         lane_keep_time [LANES];
  int         lane_insert [LANES];
  int         lane_drop [LANES];
  int         lane_pause [LANES];
  int         lane_gap_period [LANES];
  int         lane_preamble [LANES];
  int         prefix_length [LANES];
  logic [3:0] prefix_symbol [LANES];
  int         marker_errors [int];
  int         marker_placement [int];
  int         frame_shift [int];
  int         source_frame [LANES] = '{default: 0};
  int         source_unit [LANES] = '{default: 0};

  function automatic void set_marker_errors(int lane, int frame, int count, int placement = -1);
    marker_errors[lane * MAX_FRAMES + frame] = count;
    marker_placement[lane * MAX_FRAMES + frame] = placement;
  endfunction

  // Random symbols that every lane sends after the frame's last data word,
  // which moves the later markers to another offset
  function automatic void set_frame_shift(int frame, int symbols);
    frame_shift[frame] = symbols;
  endfunction

  // The first frame that no source has begun to build
  function automatic int next_unbegun_frame();
    int latest;
    latest = 0;
    for (int i = 0; i < LANES; i++) begin
      if (source_unit[i] == 0 && source_frame[i] > latest) latest = source_frame[i];
      if (source_unit[i] > 0 && source_frame[i] + 1 > latest) latest = source_frame[i] + 1;
    end
    return latest;
  endfunction

  // Ends the frame that the sources are building at least the given number
  // of words after the furthest of them, on every lane at the same word, so
  // that the lanes keep their skew. Words already built keep their numbers,
  // and the data words stay a multiple of the interleave step, as the row
  // check needs.
  function automatic void cut_frame(int more_words);
    int frame;
    int words;
    frame = next_unbegun_frame() - 1;
    if (frame < 0) return;
    words = 0;
    for (int i = 0; i < LANES; i++) if (source_frame[i] == frame && source_unit[i] > words) words = source_unit[i];
    words = words + more_words - 2;
    words = INTERLEAVE * ((words + INTERLEAVE - 1) / INTERLEAVE);
    if (words < frame_words[frame]) begin
      frame_words[frame] = words;
      number_frames();
    end
  endfunction

  // LANE RECORDS
  // Times are those at which a source drives the word holding the symbol;
  // -1 means not yet sent, -2 dropped before sending.
  real marker_time [LANES][MAX_FRAMES];
  real marker_end_time [LANES][MAX_FRAMES];
  int  marker_offset [LANES][MAX_FRAMES];
  real sof_time [LANES][MAX_FRAMES];
  int  last_marker_frame [LANES];
  int  next_marker_pops [LANES];
  int  next_marker_frame [LANES];

  function automatic void clear_records();
    for (int i = 0; i < LANES; i++) begin
      for (int f = 0; f < MAX_FRAMES; f++) begin
        marker_time[i][f] = -1.0;
        marker_end_time[i][f] = -1.0;
        marker_offset[i][f] = -1;
        sof_time[i][f] = -1.0;
      end
      last_marker_frame[i] = -1;
      next_marker_pops[i] = 0;
      next_marker_frame[i] = -1;
    end
  endfunction

  function automatic int first_marker_after(int lane, real time_ns);
    for (int f = 0; f < MAX_FRAMES; f++) begin
      if (marker_time[lane][f] >= time_ns) return f;
    end
    return MAX_FRAMES;
  endfunction

  function automatic int first_sof_after(int lane, real time_ns);
    for (int f = 0; f < MAX_FRAMES; f++) begin
      if (sof_time[lane][f] >= time_ns) return f;
    end
    return MAX_FRAMES;
  endfunction

  // CHECKER STATE
  bit     check_rows;
  int     restart_allowed;
  bit     steady;
  int     max_row_gap;
  bit     have_row;
  longint last_row;
  longint rows_total;
  longint rows_since_core_reset;
  int     starts;
  int     start_frame;
  real    start_time;
  real    last_row_time;
  real    frame_row_time [MAX_FRAMES];
  longint frame_row_count [MAX_FRAMES];

  function automatic void clear_checker();
    check_rows = 1'b0;
    restart_allowed = 0;
    steady = 1'b0;
    max_row_gap = 12;
    have_row = 1'b0;
    last_row = -1;
    rows_total = 0;
    rows_since_core_reset = 0;
    starts = 0;
    start_frame = -1;
    start_time = -1.0;
    last_row_time = -1.0;
    for (int f = 0; f < MAX_FRAMES; f++) begin
      frame_row_time[f] = -1.0;
      frame_row_count[f] = -1;
    end
  endfunction

endpackage
