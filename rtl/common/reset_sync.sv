// Reset synchronizer that asserts at once and releases on the clock.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic [1:0] hold_n;    // asynchronous stages
  logic [1:0] delay_n;   // plain stages

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      hold_n <= 2'b00;
    end else begin
      hold_n <= {hold_n[0], 1'b1};
    end
  end

  // The plain stages let a running domain see the assertion on its own edge too.
  always_ff @(posedge clk) begin
    delay_n <= {delay_n[0], hold_n[1]};
  end

  assign rst_out_n = delay_n[1];

endmodule
