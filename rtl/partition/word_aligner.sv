// Word aligner that rotates each pair of valid words to the locked offset.
module word_aligner (
  input  logic         clk,
  input  logic         word_valid,
  input  logic [127:0] word_data,
  input  logic [4:0]   offset,
  input  logic         keep,
  input  logic         sof,
  output logic         arrival_valid,
  output logic         aligned_valid,
  output logic         aligned_sof,
  output logic [127:0] aligned_data
);

  logic [1:0]   delay_valid;
  logic [127:0] delay_data [2];
  logic [127:0] previous_data;
  logic [255:0] pair;
  logic [139:0] coarse_data;

  // DELAY TO THE LOCK DECISION
  // A window's lock decision comes two cycles after its last word, so the next word meets it here.
  always_ff @(posedge clk) begin
    delay_valid <= {delay_valid[0], word_valid};
    delay_data[0] <= word_data;
    delay_data[1] <= delay_data[0];
  end

  assign arrival_valid = delay_valid[1];

  // PREVIOUS VALID WORD
  always_ff @(posedge clk) begin
    if (arrival_valid) begin
      previous_data <= delay_data[1];
    end
  end

  // COARSE ROTATION IN STEPS OF FOUR SYMBOLS
  assign pair = {delay_data[1], previous_data};

  always_ff @(posedge clk) begin
    aligned_valid <= keep;
    aligned_sof <= sof;
    coarse_data <= pair[16 * offset[4:2] +: 140];
  end

  // FINE ROTATION, REGISTERED IN THE FIFO
  assign aligned_data = coarse_data[4 * offset[1:0] +: 128];

endmodule
