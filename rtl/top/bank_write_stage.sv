// One lane's word register, frame start, write address and unread count, beside its column.
module bank_write_stage #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // PARTITION
  input  logic         word_valid,
  input  logic         word_sof,
  input  logic [127:0] word_data,
  input  logic         sts_locked,
  input  logic         sts_enabled,
  input  logic         sts_clock_present,
  // COMMON FRAME START
  input  logic         running,
  input  logic         restart,
  input  logic         issue_next,
  input  logic         issue,
  output logic         start_held,        // started or starting, window not run out
  output logic         lane_fault,        // lane down or its lock fell
  output logic         over_limit,        // a write beyond the unread limit
  output logic         lane_ready,
  output logic         deskew_error,
  // BANK WRITE
  output logic         write_enable,
  output logic [6:0]   write_address,
  output logic [127:0] write_data
);

  localparam logic [6:0] START_WINDOW = 7'd48;
  localparam logic [7:0] LEAD_LIMIT = 8'd120;
  localparam logic [7:0] LEAD_AT_START = 8'(1 - 8 * LANE);   // deinterleave step J = 8

  logic         stage_valid;
  logic         stage_sof;
  logic [127:0] stage_data;
  logic         data_clock;

  logic         locked;
  logic         locked_previous;
  logic         enabled;
  logic         clock_present;

  logic         started;
  logic [1:0]   window_wait;
  logic         start;
  logic         window_end;
  logic         drop;
  logic [6:0]   next_address;

  logic [7:0]   lead;                     // signed, words written at or beyond row R + 8i
  logic [7:0]   lead_plus;
  logic [7:0]   lead_minus;
  logic [7:0]   lead_without_issue;
  logic [7:0]   lead_with_issue;
  logic         ready_without_issue;
  logic         ready_with_issue;
  logic         lead_positive;
  logic         lead_above_1;
  logic         lead_above_2;

  // WORD REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end
    else begin
      stage_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_sof <= word_sof;
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    stage_data <= word_data;
  end

  assign write_data = stage_data;

  // LANE STATUS
  // The partition's status is registered here and only the fault crosses
  // the band, so a status change acts two cycles later than at the pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      locked_previous <= 1'b0;
      enabled <= 1'b0;
      clock_present <= 1'b0;
    end
    else begin
      locked <= sts_locked;
      locked_previous <= locked;
      enabled <= sts_enabled;
      clock_present <= sts_clock_present;
    end
  end

  assign lane_fault = (locked_previous & ~locked) | ~(enabled & clock_present);

  // START, DROP AND WRITE
  assign start = stage_valid & stage_sof & ~started;
  assign write_enable = stage_valid & (started | stage_sof);
  assign write_address = started ? next_address : 7'd0;
  assign window_end = ~running & started & stage_valid & (next_address == START_WINDOW);

  // A lane whose word 48 arrives while not all eight have started gives up
  // its start. Whether all had started in that cycle shows in running two
  // cycles later, so the lane writes on until then. Those words are written
  // again after its next start, before any row reads them.
  assign drop = window_wait[1] & ~running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      window_wait <= '0;
      start_held <= 1'b0;
    end
    else if (restart) begin
      started <= 1'b0;
      window_wait <= '0;
      start_held <= 1'b0;
    end
    else begin
      started <= (started | start) & ~drop;
      window_wait <= {window_wait[0], window_end};
      start_held <= (started & ~(|window_wait)) | start;
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      next_address <= write_address + 7'd1;
    end
  end

  // UNREAD COUNT AND READINESS
  // The issue comes from a register at the band's centre and only selects
  // between two prepared outcomes. The flag is prepared for the issue that
  // follows, which the centre sends as the AND of all eight flags, so a lane
  // whose flag stood alone keeps its word for the next row.
  assign lead_plus = lead + 8'd1;
  assign lead_minus = lead - 8'd1;
  assign lead_positive = ~lead[7] & (|lead[6:0]);
  assign lead_above_1 = ~lead[7] & (|lead[6:1]);
  assign lead_above_2 = ~lead[7] & ((|lead[6:2]) | (&lead[1:0]));

  always_comb begin
    if (start) begin
      lead_without_issue = LEAD_AT_START;
      lead_with_issue = LEAD_AT_START;
      ready_without_issue = (LANE == 0);
      ready_with_issue = (LANE == 0);
    end
    else if (write_enable) begin
      lead_without_issue = lead_plus;
      lead_with_issue = lead;
      ready_without_issue = issue_next ? lead_positive : ~lead[7];
      ready_with_issue = issue_next ? lead_above_1 : lead_positive;
    end
    else begin
      lead_without_issue = lead;
      lead_with_issue = lead_minus;
      ready_without_issue = issue_next ? lead_above_1 : lead_positive;
      ready_with_issue = issue_next ? lead_above_2 : lead_above_1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead <= '0;
      lane_ready <= 1'b0;
    end
    else begin
      lead <= issue ? lead_with_issue : lead_without_issue;
      lane_ready <= issue ? ready_with_issue : ready_without_issue;
    end
  end

  // DESKEW ERROR
  assign over_limit = write_enable & ($signed(lead) >= $signed(LEAD_LIMIT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deskew_error <= 1'b0;
    end
    else begin
      deskew_error <= running & ~restart & over_limit;
    end
  end

endmodule
