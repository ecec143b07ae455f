// Crossbar from the eight SRAM read registers to the eight decoder half ports.
module crossbar (
  input  logic            clk,
  input  logic [2:0]      macro_row,      // low bits of the row read from the macros
  input  logic [7:0][127:0] bank_word,
  output logic [7:0][127:0] half_word     // half port 2p + h
);

  localparam int HALVES = 8;
  localparam int BANKS = 8;

  logic [7:0][2:0] select;
  logic [7:0][7:0] select_onehot;

  // SELECT REGISTERS
  // Loaded with the read registers, so half port k takes bank (k + row) mod 8.
  always_ff @(posedge clk) begin
    for (int half = 0; half < HALVES; half++) begin
      select[half] <= macro_row + 3'(half);
    end
  end

  // ONE-HOT AND-OR
  always_comb begin
    for (int half = 0; half < HALVES; half++) begin
      for (int source = 0; source < BANKS; source++) begin
        select_onehot[half][source] = (select[half] == 3'(source));
      end
    end

    for (int half = 0; half < HALVES; half++) begin
      half_word[half] = '0;
      for (int source = 0; source < BANKS; source++) begin
        half_word[half] = half_word[half] | ({128{select_onehot[half][source]}} & bank_word[source]);
      end
    end
  end

endmodule
