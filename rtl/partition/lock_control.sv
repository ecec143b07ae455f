// Marker lock: hunt over the offset groups, then follow the expected marker.
module lock_control #(
  parameter  int OFFSETS     = 32,
  localparam int GROUPS      = (32 + OFFSETS - 1) / OFFSETS,
  localparam int GROUP_BITS  = (GROUPS > 1) ? $clog2(GROUPS) : 1,
  localparam int INDEX_BITS  = $clog2(OFFSETS),
  localparam int MATCH_DELAY = 2,                // cycles from a window at the ingress to its match flags
  localparam int WAKE_LEAD   = MATCH_DELAY + 3   // windows from the wrap to the expected window
) (
  input  logic                  clk,
  input  logic                  run,
  input  logic [13:0]           frame_blocks,
  input  logic                  window_valid,
  input  logic                  match_valid,
  input  logic [OFFSETS-1:0]    match,
  input  logic [GROUP_BITS-1:0] match_group,
  output logic [GROUP_BITS-1:0] group,
  output logic                  locked,
  output logic [4:0]            offset,
  output logic                  active
);

  logic [INDEX_BITS-1:0] first_index;
  logic                  found;
  logic [4:0]            found_offset;
  logic [INDEX_BITS-1:0] locked_index;
  logic [20:0]           window_count;
  logic                  wake_due;
  logic                  wake;
  logic                  marker_due;
  logic [1:0]            misses;

  // LOWEST MATCHING OFFSET
  always_comb begin
    first_index = '0;
    for (int unit = OFFSETS - 1; unit >= 0; unit--) begin
      if (match[unit]) begin
        first_index = INDEX_BITS'(unit);
      end
    end
  end

  assign found = |match;
  assign found_offset = 5'(int'(match_group) * OFFSETS + int'(first_index));
  assign locked_index = INDEX_BITS'(int'(offset) - int'(group) * OFFSETS);

  // EXPECTED MARKER WINDOW
  // The count starts at WAKE_LEAD, so it wraps that many windows before the expected one.
  // The lead covers the windows still in the correlator's pipeline, the cycle of the wake
  // register and the two words that the expected window holds before its newest.
  frame_counter #(
    .START (21'(WAKE_LEAD))
  ) u_window_count (
    .clk          (clk),
    .restart      (!locked),
    .step         (match_valid),
    .frame_blocks (frame_blocks),
    .count        (window_count),
    .last         (wake_due)
  );

  assign marker_due = (window_count == 21'(WAKE_LEAD - 1));

  // CORRELATOR ENABLE
  always_ff @(posedge clk) begin
    if (!locked) begin
      wake <= 1'b0;
    end else if (match_valid && marker_due) begin
      wake <= 1'b0;
    end else if (match_valid && wake_due) begin
      wake <= 1'b1;
    end
  end

  assign active = !locked | wake;

  // LOCK STATE
  always_ff @(posedge clk) begin
    if (!run) begin
      locked <= 1'b0;
    end else if (!locked) begin
      if (match_valid && found) begin
        locked <= 1'b1;
        offset <= found_offset;
        misses <= 2'd0;
      end
    end else if (match_valid && marker_due) begin
      if (match[locked_index]) begin
        misses <= 2'd0;
      end else if (misses == 2'd2) begin
        locked <= 1'b0;
      end else begin
        misses <= misses + 2'd1;
      end
    end
  end

  // OFFSET GROUP IN HUNT
  if (GROUPS > 1) begin : g_hunt
    logic hunt_due;

    frame_counter u_hunt_count (
      .clk          (clk),
      .restart      (!run || locked),
      .step         (window_valid),
      .frame_blocks (frame_blocks),
      .count        (),
      .last         (hunt_due)
    );

    // A lock keeps the group its window was tested with.
    always_ff @(posedge clk) begin
      if (!run) begin
        group <= '0;
      end else if (!locked && match_valid && found) begin
        group <= match_group;
      end else if (!locked && window_valid && hunt_due) begin
        group <= (group == GROUP_BITS'(GROUPS - 1)) ? '0 : group + 1'b1;
      end
    end
  end else begin : g_single
    assign group = '0;
  end

endmodule
