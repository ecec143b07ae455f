// One lane's bank of two register files with its read address and read registers.
module bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  input  logic         capture_enable,
  output logic [127:0] read_word
);

  logic         macro_read_enable;
  logic [6:0]   macro_read_address;
  logic [127:0] macro_data;
  logic         capture_clock;

  // BANK ADDRESS REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_read_enable <= 1'b0;
    end
    else begin
      macro_read_enable <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    macro_read_address <= read_address;
  end

  // MACROS
  sram_128x64 u_low (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[63:0]),
    .read_enable   (macro_read_enable),
    .read_address  (macro_read_address),
    .read_data     (macro_data[63:0])
  );

  sram_128x64 u_high (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[127:64]),
    .read_enable   (macro_read_enable),
    .read_address  (macro_read_address),
    .read_data     (macro_data[127:64])
  );

  // SRAM READ REGISTER
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    read_word <= macro_data;
  end

endmodule
