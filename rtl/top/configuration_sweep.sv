// Continuous sweep of the fabric configuration into every lane partition.
module configuration_sweep (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       lane_enable,
  input  logic [7:0]       threshold,
  input  logic [12:0]      frame_length,
  input  logic [3:0][31:0] marker,
  output logic [1:0]       cfg_valid,       // one bus for each half of the die
  output logic [1:0][2:0]  cfg_address,     // address bit 3 is always 0
  output logic [1:0][31:1] cfg_data_shared,
  output logic [7:0]       cfg_data_lane    // bit 0 of each partition's word
);

  localparam logic [2:0] ENABLE_ADDRESS = 3'd6;
  localparam int HALVES = 2;
  localparam int LANES = 8;

  logic [2:0]  sweep_address;
  logic [31:0] sweep_word;
  logic        bus_valid;
  logic [2:0]  bus_address;
  logic [31:1] bus_data_shared;
  logic [7:0]  bus_data_lane;

  // ADDRESS COUNTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_address <= '0;
    end
    else begin
      sweep_address <= sweep_address + 3'd1;
    end
  end

  // WORD SELECT
  // Fabric registers are sampled directly, on a 2:1 synchronous path.
  always_comb begin
    case (sweep_address)
      3'd0: sweep_word = marker[0];
      3'd1: sweep_word = marker[1];
      3'd2: sweep_word = marker[2];
      3'd3: sweep_word = marker[3];
      3'd4: sweep_word = {24'd0, threshold};
      3'd5: sweep_word = {19'd0, frame_length};
      default: sweep_word = '0;
    endcase
  end

  // BUS REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end
    else begin
      bus_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    bus_address <= sweep_address;
    bus_data_shared <= sweep_word[31:1];
    for (int lane = 0; lane < LANES; lane++) begin
      bus_data_lane[lane] <= (sweep_address == ENABLE_ADDRESS) ? lane_enable[lane] : sweep_word[0];
    end
  end

  // HALF STAGES
  // The bus registers sit beside the fabric registers at the west end, too
  // far from the east partitions for one cycle. Each half of the die gets a
  // copy of the bus one cycle later, which delays every word alike and
  // keeps the sweep's order.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
    end
    else begin
      cfg_valid <= {HALVES{bus_valid}};
    end
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < HALVES; half++) begin
      cfg_address[half] <= bus_address;
      cfg_data_shared[half] <= bus_data_shared;
    end
    cfg_data_lane <= bus_data_lane;
  end

endmodule
