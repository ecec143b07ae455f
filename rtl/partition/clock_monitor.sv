// Lane clock monitor: a lane toggle watched from the core clock.
module clock_monitor (
  input  logic lane_clk,
  input  logic lane_pin_reset_n,
  input  logic core_clk,
  input  logic core_reset_n,
  input  logic pause,
  output logic present
);

  logic       toggle;
  logic       toggle_seen;
  logic       toggle_last;
  logic       changed;
  logic [3:0] quiet_count;

  // LANE TOGGLE
  // Only the lane pin resets it, so a lane held in reset by this monitor keeps toggling.
  always_ff @(posedge lane_clk) begin
    if (!lane_pin_reset_n) begin
      toggle <= 1'b0;
    end else begin
      toggle <= !toggle;
    end
  end

  // CORE WATCH
  sync_bit u_toggle_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (toggle),
    .q     (toggle_seen)
  );

  always_ff @(posedge core_clk) begin
    toggle_last <= toggle_seen;
  end

  assign changed = toggle_seen ^ toggle_last;

  // Absent after 16 core cycles without a change. A lane reset stops the toggle too,
  // so the count pauses while the core sees that reset.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      quiet_count <= '0;
      present <= 1'b1;
    end else if (changed) begin
      quiet_count <= '0;
      present <= 1'b1;
    end else if (!pause && quiet_count == 4'd15) begin
      present <= 1'b0;
    end else if (!pause) begin
      quiet_count <= quiet_count + 4'd1;
    end
  end

endmodule
