// Valid-word counter over one frame period, in blocks of 128 words.
module frame_counter #(
  parameter logic [20:0] START = '0
) (
  input  logic        clk,
  input  logic        restart,
  input  logic        step,
  input  logic [13:0] frame_blocks,
  output logic [20:0] count,
  output logic        last
);

  logic [13:0] block;
  logic [6:0]  word;

  // The period is frame_blocks x 128 data words plus the two marker words.
  assign count = {block, word};
  assign last = (block == frame_blocks) & (word == 7'd1);

  // Split at the block boundary to keep the carry chain short.
  always_ff @(posedge clk) begin
    if (restart) begin
      block <= START[20:7];
      word <= START[6:0];
    end else if (step && last) begin
      block <= '0;
      word <= '0;
    end else if (step) begin
      word <= word + 7'd1;
      if (word == 7'd127) begin
        block <= block + 14'd1;
      end
    end
  end

endmodule
