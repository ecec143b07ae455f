// Common frame start of the eight lanes, bank write addresses and deskew check.
module frame_start_control (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      word_valid,
  input  logic [7:0]      word_sof,
  input  logic [7:0]      lane_up,        // enabled and clock present
  input  logic [7:0]      lock_fall,
  input  logic            issue,
  output logic            running,
  output logic [7:0]      lane_ready,
  output logic [7:0]      write_enable,
  output logic [7:0][6:0] write_address,
  output logic [7:0]      deskew_error
);

  localparam int LANES = 8;
  localparam int SPACING = 8;             // deinterleave step J in words
  localparam logic [6:0] START_WINDOW = 7'd48;
  localparam logic [7:0] LEAD_LIMIT = 8'd120;

  logic [7:0]      started;
  logic [7:0][6:0] next_address;
  logic [7:0][7:0] lead;                  // signed, words written at or beyond row R + 8i
  logic [7:0][7:0] lead_plus;
  logic [7:0][7:0] lead_minus;
  logic [7:0][7:0] lead_without_issue;
  logic [7:0][7:0] lead_with_issue;
  logic [7:0]      ready_without_issue;
  logic [7:0]      ready_with_issue;
  logic [7:0]      start;
  logic [7:0]      drop;
  logic            all_started;
  logic            restart;

  // START, DROP AND WRITE
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      start[lane] = word_valid[lane] & word_sof[lane] & ~started[lane];
      write_enable[lane] = word_valid[lane] & (started[lane] | word_sof[lane]);
      write_address[lane] = started[lane] ? next_address[lane] : 7'd0;
      deskew_error[lane] = running & write_enable[lane] & ($signed(lead[lane]) >= $signed(LEAD_LIMIT));
    end

    all_started = &(started | start);

    // A lane that reaches word 48 before all eight have started gives up its
    // start. If the last lane starts in that same cycle, the start stands.
    for (int lane = 0; lane < LANES; lane++) begin
      drop[lane] = ~running & started[lane] & word_valid[lane] & (next_address[lane] == START_WINDOW) & ~all_started;
    end

    restart = (|lock_fall) | ~(&lane_up) | (|deskew_error);
  end

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      started <= '0;
    end
    else if (restart) begin
      running <= 1'b0;
      started <= '0;
    end
    else begin
      running <= running | all_started;
      started <= (started | start) & ~drop;
    end
  end

  // WRITE ADDRESS
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (write_enable[lane]) begin
        next_address[lane] <= write_address[lane] + 7'd1;
      end
    end
  end

  // LEAD AND READINESS
  // Both outcomes of a row issue are prepared from registers, and the late
  // issue only selects between them, so the issue loop stays short.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lead_plus[lane] = lead[lane] + 8'd1;
      lead_minus[lane] = lead[lane] - 8'd1;
      if (start[lane]) begin
        lead_without_issue[lane] = 8'(1 - SPACING * lane);
        ready_without_issue[lane] = (lane == 0);
      end
      else if (write_enable[lane]) begin
        lead_without_issue[lane] = lead_plus[lane];
        ready_without_issue[lane] = ~lead[lane][7];
      end
      else begin
        lead_without_issue[lane] = lead[lane];
        ready_without_issue[lane] = lane_ready[lane];
      end
      lead_with_issue[lane] = write_enable[lane] ? lead[lane] : lead_minus[lane];
      ready_with_issue[lane] = write_enable[lane] ? lane_ready[lane] : ~lead[lane][7] & (|lead[lane][6:1]);
    end
  end

  always_ff @(posedge clk) begin
    lead <= issue ? lead_with_issue : lead_without_issue;
    lane_ready <= issue ? ready_with_issue : ready_without_issue;
  end

endmodule
