// Status collection whose row counter has lost its reset, a bad input for the four-state check.
module status_collection (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      sts_locked,
  input  logic [7:0][4:0] sts_offset,
  input  logic [7:0]      sts_clock_present,
  input  logic [7:0]      sts_enabled,
  input  logic [7:0]      deskew_error,
  input  logic            row_delivered,
  output logic [7:0]      lane_locked,
  output logic [7:0][4:0] lane_offset,
  output logic [7:0]      lane_clock_present,
  output logic [7:0]      lane_enabled,
  output logic [7:0]      lock_loss_flag,
  output logic [7:0]      deskew_error_flag,
  output logic [31:0]     row_count
);

  logic [7:0] lock_fall;
  logic [7:0] lock_fall_previous;
  logic [7:0] deskew_error_previous;

  // LANE STATUS
  // The partitions' status crosses the band in a core cycle of its own,
  // ahead of the 2:1 path into the fabric clock, so a status read is one
  // core cycle older.
  always_ff @(posedge clk) begin
    lane_locked <= sts_locked;
    lane_offset <= sts_offset;
    lane_clock_present <= sts_clock_present;
    lane_enabled <= sts_enabled;
  end

  assign lock_fall = lane_locked & ~sts_locked;

  // EVENT FLAGS
  // Each flag stays high for exactly two core cycles, so the fabric clock,
  // at half the rate and edge aligned, samples every event exactly once.
  // Two events of one lane are at least two cycles apart.
  // The lock flags have no core reset, because the fall of sts_locked that a
  // core reset causes must be counted as well.
  always_ff @(posedge clk) begin
    lock_fall_previous <= lock_fall;
    lock_loss_flag <= lock_fall | lock_fall_previous;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deskew_error_previous <= '0;
      deskew_error_flag <= '0;
    end
    else begin
      deskew_error_previous <= deskew_error;
      deskew_error_flag <= deskew_error | deskew_error_previous;
    end
  end

  // ROW COUNT
  always_ff @(posedge clk) begin
    if (row_delivered) begin
      row_count <= row_count + 32'd1;
    end
  end

endmodule
