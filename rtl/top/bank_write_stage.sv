// Register of one lane's output word at the partition's north edge.
module bank_write_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         word_valid,
  input  logic         word_sof,
  input  logic [127:0] word_data,
  output logic         stage_valid,
  output logic         stage_sof,
  output logic [127:0] stage_data
);

  logic data_clock;

  // FLAGS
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

  // DATA
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    stage_data <= word_data;
  end

endmodule
