// Lock status of the lane in the core clock.
module lane_status (
  input  logic       core_clk,
  input  logic       core_reset_n,
  input  logic       lane_up,
  input  logic       lane_locked,
  input  logic [4:0] lane_offset,
  output logic       sts_locked,
  output logic [4:0] sts_offset
);

  logic locked_seen;
  logic lock_armed;
  logic locked_now;

  sync_bit u_locked_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (lane_locked),
    .q     (locked_seen)
  );

  // A lane clock that stops leaves the lock register and its synchronizer
  // set until the returning clock resets the lane. The lock only counts once
  // it has been seen low since the lane came up, so no stale lock is reported.
  always_ff @(posedge core_clk) begin
    if (!lane_up) begin
      lock_armed <= 1'b0;
    end else if (!locked_seen) begin
      lock_armed <= 1'b1;
    end
  end

  // The offset is steady while the lane is locked, so the synchronized lock qualifies it.
  assign locked_now = lane_up & lock_armed & locked_seen;

  always_ff @(posedge core_clk) begin
    sts_locked <= locked_now;
    sts_offset <= locked_now ? lane_offset : 5'd0;
  end

endmodule
