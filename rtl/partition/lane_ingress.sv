// Lane input register at the south edge.
module lane_ingress (
  input  logic         clk,
  input  logic         run,
  input  logic         lane_valid,
  input  logic [127:0] lane_data,
  output logic         word_valid,
  output logic [127:0] word_data
);

  always_ff @(posedge clk) begin
    word_valid <= lane_valid & run;
    word_data <= lane_data;
  end

endmodule
