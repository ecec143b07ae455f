// Common frame start of the eight lanes: RUNNING and its restart.
module frame_start_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] start_held,
  input  logic [7:0] lane_fault,
  input  logic [7:0] over_limit,
  output logic       running,
  output logic       restart
);

  // STATE
  // The lanes' flags come from registers in their columns, or short cones of
  // them, and both outputs are registers, so that every path crosses the
  // band once. RUNNING follows the eighth start, and ALIGNING a deskew error,
  // by two edges rather than one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      restart <= 1'b0;
    end
    else begin
      running <= (running | (&start_held)) & ~restart;
      restart <= (|lane_fault) | (running & ~restart & (|over_limit));
    end
  end

endmodule
