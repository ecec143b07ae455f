`timescale 1ns / 1ps

module lane_source (
  input  int           lane,
  output logic         lane_clk,
  output logic         lane_valid,
  output logic [127:0] lane_data
);

  import pingo_dil_model_pkg::*;

  localparam int FILL_SYMBOLS = 320;

  logic [3:0]   pending [$];
  int           preamble_left;
  longint       sent;
  int           frame;
  int           unit;
  logic [127:0] flips;
  longint       marker_position [$];
  int           marker_frame [$];
  bit           marker_started [$];
  longint       sof_position [$];
  int           sof_frame [$];
  int           missed_words;
  int           cycle_count;
  int           gap_phase;
  realtime      next_edge;

  // SYMBOL BUFFER
  function automatic void append_symbols(logic [127:0] word, int count);
    for (int s = 0; s < count; s++) pending.push_back(word[4*s +: 4]);
  endfunction

  function automatic void shift_positions(longint delta);
    foreach (marker_position[i]) marker_position[i] += delta;
    foreach (sof_position[i]) sof_position[i] += delta;
  endfunction

  function automatic void prepend_random(int count);
    logic [127:0] word;
    word = random_word();
    for (int s = 0; s < count; s++) pending.push_front(word[4*s +: 4]);
    shift_positions(longint'(count));
  endfunction

  function automatic void append_unit();
    logic [127:0] word;
    int errors_here;
    int placement;
    int last;
    if (frame >= MAX_FRAMES) begin
      fail($sformatf("lane %0d ran past %0d frames", lane, MAX_FRAMES));
      frame = 0;
    end
    if (unit == 0) begin
      // Marker-like prefix, guarded by one symbol of inverted hard bits
      last = pending.size() - 1;
      if (prefix_length[lane] > 0 && prefix_length[lane] < pending.size()) begin
        for (int s = 0; s < prefix_length[lane]; s++) pending[last-s] = prefix_symbol[lane];
        pending[last-prefix_length[lane]] = prefix_symbol[lane] ^ 4'b0011;
      end
      errors_here = marker_errors.exists(lane * MAX_FRAMES + frame) ? marker_errors[lane * MAX_FRAMES + frame] : 0;
      placement = marker_placement.exists(lane * MAX_FRAMES + frame) ? marker_placement[lane * MAX_FRAMES + frame] : -1;
      flips = error_mask(errors_here, placement);
      marker_position.push_back(sent + longint'(pending.size()));
      marker_frame.push_back(frame);
      marker_started.push_back(1'b0);
      word = marker_word(frame_marker[frame], 0, flips);
    end else if (unit == 1) begin
      word = marker_word(frame_marker[frame], 1, flips);
    end else begin
      if (unit == 2) begin
        sof_position.push_back(sent + longint'(pending.size()));
        sof_frame.push_back(frame);
      end
      word = data_word(lane, frame_first[frame] + longint'(unit - 2), frame);
    end
    append_symbols(word, 32);
    unit++;
    if (unit == frame_words[frame] + 2) begin
      if (frame_shift.exists(frame)) append_symbols(random_word(), frame_shift[frame]);
      unit = 0;
      frame++;
    end
    source_frame[lane] = frame;
    source_unit[lane] = unit;
  endfunction

  function automatic void fill();
    int count;
    while (pending.size() < FILL_SYMBOLS) begin
      if (preamble_left > 0) begin
        count = (preamble_left < 32) ? preamble_left : 32;
        append_symbols(random_word(), count);
        preamble_left -= count;
      end else begin
        append_unit();
      end
    end
  endfunction

  // RECORDS
  // Positions count symbols sent in valid words, as the receiver counts them.
  function automatic void retire(bit dropped);
    while (marker_position.size() > 0) begin
      if (!marker_started[0] && marker_position[0] < sent) begin
        marker_time[lane][marker_frame[0]] = dropped ? -2.0 : $realtime;
        marker_offset[lane][marker_frame[0]] = int'(marker_position[0] % 32);
        if (!dropped) last_marker_frame[lane] = marker_frame[0];
        marker_started[0] = 1'b1;
      end
      if (marker_position[0] + 63 < sent) begin
        marker_end_time[lane][marker_frame[0]] = dropped ? -2.0 : $realtime;
        void'(marker_position.pop_front());
        void'(marker_frame.pop_front());
        void'(marker_started.pop_front());
      end else begin
        break;
      end
    end
    while (sof_position.size() > 0 && sof_position[0] < sent) begin
      sof_time[lane][sof_frame[0]] = dropped ? -2.0 : $realtime;
      void'(sof_position.pop_front());
      void'(sof_frame.pop_front());
    end
    next_marker_pops[lane] = 0;
    next_marker_frame[lane] = -1;
    foreach (marker_position[i]) begin
      if (!marker_started[i]) begin
        next_marker_pops[lane] = int'((marker_position[i] - sent) / 32) + 1;
        next_marker_frame[lane] = marker_frame[i];
        break;
      end
    end
  endfunction

  function automatic logic [127:0] pop_word();
    logic [127:0] word;
    fill();
    for (int s = 0; s < 32; s++) word[4*s +: 4] = pending.pop_front();
    sent += 32;
    retire(1'b0);
    return word;
  endfunction

  function automatic void drop_symbols(int count);
    while (count > 0) begin
      fill();
      void'(pending.pop_front());
      shift_positions(-1);
      retire(1'b1);
      count--;
    end
  endfunction

  function automatic void insert_symbols(int count);
    int step;
    fill();
    while (count > 0) begin
      step = (count < 32) ? count : 32;
      prepend_random(step);
      count -= step;
    end
    retire(1'b0);
  endfunction

  // WORD STEP
  function automatic void step();
    cycle_count++;
    if (lane_drop[lane] > 0) begin
      drop_symbols(lane_drop[lane]);
      lane_drop[lane] = 0;
    end
    if (lane_insert[lane] > 0) begin
      insert_symbols(lane_insert[lane]);
      lane_insert[lane] = 0;
    end
    if (lane_pause[lane] > 0) begin
      lane_pause[lane]--;
      lane_valid = 1'b0;
      lane_data = random_word();
    end else if (lane_gap_period[lane] > 0 && cycle_count % lane_gap_period[lane] == gap_phase % lane_gap_period[lane]) begin
      lane_valid = 1'b0;
      lane_data = random_word();
    end else begin
      lane_valid = 1'b1;
      lane_data = pop_word();
    end
  endfunction

  // CLOCK AND STREAM
  // Edges are kept on an exact real-time grid, so the +/-100 ppm offsets
  // accumulate correctly although each delay is rounded to the precision.
  initial begin
    lane_clk = 1'b0;
    lane_valid = 1'b0;
    lane_data = '0;
    pending.delete();
    sent = 0;
    frame = 0;
    unit = 0;
    missed_words = 0;
    cycle_count = 0;
    wait (clocks_go);
    preamble_left = lane_preamble[lane];
    gap_phase = $urandom_range(15, 0);
    fill();
    retire(1'b0);
    next_edge = $realtime + lane_phase[lane];
    forever begin
      #(next_edge - $realtime);
      if (lane_stop[lane]) begin
        if (lane_keep_time[lane]) missed_words++;
      end else begin
        if (missed_words > 0) begin
          lane_drop[lane] += 32 * missed_words;
          missed_words = 0;
        end
        lane_clk = 1'b1;
      end
      next_edge = next_edge + lane_period[lane] / 2.0;
      #(next_edge - $realtime);
      if (lane_clk) begin
        lane_clk = 1'b0;
        step();
      end
      next_edge = next_edge + lane_period[lane] / 2.0;
    end
  end

endmodule
