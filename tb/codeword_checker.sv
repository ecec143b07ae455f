`timescale 1ns / 1ps

module codeword_checker (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic [3:0]    dec_valid,
  input  logic [1023:0] dec_data
);

  import pingo_dil_model_pkg::*;

  real    core_period;
  int     reset_cycles;
  bit     resync;
  longint rows_checked;   // over the whole run

  initial begin
    core_period = 1.0;
    reset_cycles = 0;
    resync = 1'b0;
    rows_checked = 0;
  end

  // ROW CHECK
  // Row R reads lane i's frame word R + 8i, so every word of a row gives
  // the same codeword time T = number - 8 x lane, and half h of port p
  // must hold lane (2p + h + T) mod 8.
  function automatic void check_row(logic [1023:0] data);
    int     lane_seen [2*PORTS];
    longint time_seen [2*PORTS];
    int     frame_seen;
    longint number;
    longint row;
    int     row_frame;
    longint row_word;
    bit     good;
    good = 1'b1;
    for (int half = 0; half < 2 * PORTS; half++) begin
      if (!decode_word(data[128*half +: 128], lane_seen[half], number, frame_seen)) begin
        fail($sformatf("port %0d half %0d carries a word that is no lane data word (0x%032h)", half / 2, half % 2,
                       data[128*half +: 128]));
        good = 1'b0;
      end else begin
        time_seen[half] = number - longint'(INTERLEAVE * lane_seen[half]);
        if (frame_of(number) != frame_seen) begin
          fail($sformatf("port %0d half %0d: lane %0d word %0d claims frame %0d", half / 2, half % 2, lane_seen[half],
                         number, frame_seen));
          good = 1'b0;
        end
      end
    end
    if (!good) begin
      resync = 1'b1;
      return;
    end
    row = time_seen[0];
    for (int half = 1; half < 2 * PORTS; half++) begin
      if (time_seen[half] != row) begin
        fail($sformatf("row mixes codeword times: port 0 half 0 lane %0d time %0d, port %0d half %0d lane %0d time %0d",
                       lane_seen[0], row, half / 2, half % 2, lane_seen[half], time_seen[half]));
        resync = 1'b1;
        return;
      end
    end
    for (int half = 0; half < 2 * PORTS; half++) begin
      if (lane_seen[half] != int'((longint'(half) + row) % LANES)) begin
        fail($sformatf("crossbar: port %0d half %0d holds lane %0d at codeword time %0d, expected lane %0d", half / 2,
                       half % 2, lane_seen[half], row, (longint'(half) + row) % LANES));
        resync = 1'b1;
        return;
      end
    end
    row_frame = frame_of(row);
    row_word = row - frame_first[row_frame];

    // ROW ORDER
    if (have_row && !resync && row == last_row + 1) begin
      // next row of the same period
    end else if (resync && row > last_row) begin
      resync = 1'b0;
    end else begin
      if (row_word != 0) begin
        fail($sformatf("row at codeword time %0d (frame %0d word %0d) follows %0d: gap or repeat", row, row_frame,
                       row_word, last_row));
      end else if (have_row && row <= last_row) begin
        fail($sformatf("frame %0d restarts at codeword time %0d after time %0d was delivered: stale or repeated rows",
                       row_frame, row, last_row));
      end else if (restart_allowed == 0) begin
        fail($sformatf("unexpected new alignment at frame %0d after codeword time %0d", row_frame, last_row));
      end else begin
        restart_allowed--;
        starts++;
        start_frame = row_frame;
        start_time = $realtime;
        $display("NOTE %0.3f ns: decoder rows start at frame %0d (codeword time %0d)", $realtime, row_frame, row);
      end
    end
    have_row = 1'b1;
    last_row = row;
    last_row_time = $realtime;
    rows_total++;
    rows_since_core_reset++;
    if (row_word == 0 && row_frame < MAX_FRAMES) begin
      frame_row_time[row_frame] = $realtime;
      frame_row_count[row_frame] = rows_total;
    end
  endfunction

  // PORT SAMPLING
  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      reset_cycles = 0;
    end else begin
      reset_cycles++;
      rows_since_core_reset = 0;
    end
    if (check_rows) begin
      if (reset_cycles > 3 && dec_valid !== 4'b0000) begin
        fail($sformatf("decoder valid %b while the core reset is asserted", dec_valid));
      end else if (dec_valid !== 4'b0000 && dec_valid !== 4'b1111) begin
        fail($sformatf("decoder ports disagree on valid: %b", dec_valid));
      end else if (dec_valid === 4'b1111) begin
        rows_checked++;
        check_row(dec_data);
      end
      if (steady && have_row && restart_allowed == 0 && $realtime - last_row_time > max_row_gap * core_period) begin
        fail($sformatf("no row for %0.1f ns in steady traffic", $realtime - last_row_time));
        last_row_time = $realtime;
      end
    end
  end

endmodule
