// Registers of one decoder port.
module decoder_port (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              read_valid,
  input  logic [1:0][127:0] half_word,
  output logic              port_valid,
  output logic [255:0]      port_data
);

  logic [1:0]   half_clock;
  logic [127:0] low_data;
  logic [127:0] high_data;

  // VALID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end
    else begin
      port_valid <= read_valid;
    end
  end

  // DATA
  // One gate for each half, since each half sits over its own column.
  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (half_clock[0])
  );

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (half_clock[1])
  );

  always_ff @(posedge half_clock[0]) begin
    low_data <= half_word[0];
  end

  always_ff @(posedge half_clock[1]) begin
    high_data <= half_word[1];
  end

  assign port_data = {high_data, low_data};

endmodule
