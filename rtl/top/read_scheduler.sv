// Row issue in order and the valid pipeline of the bank reads.
module read_scheduler (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       running,
  input  logic       restart,
  input  logic [7:0] lane_ready,
  output logic       issue_next,          // row issued next cycle
  output logic       issue,               // row issued this cycle
  output logic [6:0] row,                 // next row to issue
  output logic       macro_valid,         // a row is being read from the macros
  output logic [2:0] macro_row,
  output logic       read_valid           // a row is in the SRAM read registers
);

  logic       address_valid;
  logic [2:0] address_row;

  // ROW ISSUE
  // A register, one trip across the band from the flags and the banks. The
  // AND goes back to the write stages too, a second trip in the same cycle.
  assign issue_next = running & ~restart & (&lane_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue <= 1'b0;
    end
    else begin
      issue <= issue_next;
    end
  end

  // ROW COUNTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row <= '0;
    end
    else if (!running) begin
      row <= '0;
    end
    else if (issue) begin
      row <= row + 7'd1;
    end
  end

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      macro_valid <= 1'b0;
      read_valid <= 1'b0;
    end
    else begin
      address_valid <= issue;
      macro_valid <= address_valid;
      read_valid <= macro_valid;
    end
  end

  // ROW PIPELINE
  always_ff @(posedge clk) begin
    address_row <= row[2:0];
    macro_row <= address_row;
  end

endmodule
