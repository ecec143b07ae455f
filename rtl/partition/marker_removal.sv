// Frame position of each aligned word: drops the marker and tags the first data word.
module marker_removal (
  input  logic        clk,
  input  logic        locked,
  input  logic [13:0] frame_blocks,
  input  logic        arrival_valid,
  output logic        keep,
  output logic        sof
);

  logic [20:0] position;

  // Positions 0 and 1 are the marker. The first word after a lock is data word 0.
  frame_counter #(
    .START (21'd2)
  ) u_position (
    .clk          (clk),
    .restart      (!locked),
    .step         (arrival_valid),
    .frame_blocks (frame_blocks),
    .count        (position),
    .last         ()
  );

  assign keep = locked & arrival_valid & (position[20:1] != '0);
  assign sof = (position == 21'd2);

endmodule
