// Marker correlator that counts hard-bit mismatches for one group of offsets.
module marker_correlator #(
  parameter  int OFFSETS    = 32,
  localparam int GROUPS     = (32 + OFFSETS - 1) / OFFSETS,
  localparam int GROUP_BITS = (GROUPS > 1) ? $clog2(GROUPS) : 1
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  run,
  input  logic                  active,
  input  logic                  word_valid,
  input  logic [63:0]           word_hard,
  input  logic [127:0]          marker,
  input  logic [7:0]            threshold,
  input  logic [GROUP_BITS-1:0] group,
  output logic                  window_valid,
  output logic                  match_valid,
  output logic [OFFSETS-1:0]    match,
  output logic [GROUP_BITS-1:0] match_group
);

  localparam int REACH = (2 ** GROUP_BITS) * OFFSETS + 63;   // padded window, symbols
  localparam int SLICE = OFFSETS + 63;                          // symbols of one group

  logic [63:0]           newest_hard;
  logic                  window_clk;
  logic [63:0]           older_hard;
  logic [63:0]           oldest_hard;
  logic [1:0]            fill;
  logic [191:0]          window;
  logic [2*SLICE-1:0]    slice;
  logic                  partial_valid;
  logic [GROUP_BITS-1:0] partial_group;

  function automatic logic [5:0] ones_count(input logic [31:0] bits);
    ones_count = '0;
    for (int index = 0; index < 32; index++) begin
      ones_count = ones_count + 6'(bits[index]);
    end
  endfunction

  function automatic logic offset_exists(input logic [GROUP_BITS-1:0] group_index, input int unit);
    return (int'(group_index) * OFFSETS + unit) < 32;
  endfunction

  // WINDOW OF THREE VALID WORDS
  // While the correlator is stopped the newest word reads as zeros, so the adder trees stay still.
  assign newest_hard = word_hard & {64{active}};

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (active & word_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    older_hard <= newest_hard;
    oldest_hard <= older_hard;
  end

  always_ff @(posedge clk) begin
    if (!run) begin
      fill <= 2'd0;
    end else if (word_valid && fill != 2'd2) begin
      fill <= fill + 2'd1;
    end
  end

  assign window_valid = word_valid & (fill == 2'd2);
  assign window = {newest_hard, older_hard, oldest_hard};

  // GROUP SELECT
  // The window is padded with zeros up to every group code, so no select reads past it.
  // Offsets of 32 and up are masked at the threshold.
  if (GROUPS > 1) begin : g_select
    logic [2*REACH-1:0] reach;

    assign reach = (2 * REACH)'(window);
    assign slice = reach[2 * OFFSETS * int'(group) +: 2 * SLICE];
  end else begin : g_whole
    assign slice = window[2 * SLICE - 1:0];
  end

  // COUNTS OF EACH OFFSET
  // Partial counts of 16 symbols, then their sum against the threshold, on one gated clock.
  // The counts are declared inside each offset, because an array across the gated clocks reads as a memory.
  for (genvar unit = 0; unit < OFFSETS; unit++) begin : g_offset
    logic            unit_clk;
    logic [127:0]    mismatch;
    logic [3:0][5:0] partial_count;
    logic [7:0]      total;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (active),
      .test_enable (scan_en),
      .gated_clk   (unit_clk)
    );

    assign mismatch = slice[2 * unit +: 128] ^ marker;

    for (genvar part = 0; part < 4; part++) begin : g_part
      always_ff @(posedge unit_clk) begin
        partial_count[part] <= ones_count(mismatch[32 * part +: 32]);
      end
    end

    assign total = 8'(partial_count[0]) + 8'(partial_count[1])
                 + 8'(partial_count[2]) + 8'(partial_count[3]);

    always_ff @(posedge unit_clk) begin
      match[unit] <= (total <= threshold) && offset_exists(partial_group, unit);
    end
  end

  always_ff @(posedge clk) begin
    partial_valid <= run & window_valid;
    match_valid <= run & partial_valid;
  end

  // GROUP OF EACH STAGE
  if (GROUPS > 1) begin : g_groups
    always_ff @(posedge clk) begin
      partial_group <= group;
      match_group <= partial_group;
    end
  end else begin : g_single
    assign partial_group = '0;
    assign match_group = '0;
  end

endmodule
