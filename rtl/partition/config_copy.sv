// Configuration shadow in the core clock and its capture in the lane clock.
module config_copy (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         cfg_valid,
  input  logic [3:0]   cfg_addr,
  input  logic [31:0]  cfg_data,
  input  logic         lane_clk,
  input  logic         lane_reset_n,
  input  logic         scan_en,
  output logic         enabled,
  output logic         lane_run,
  output logic [127:0] marker,
  output logic [7:0]   threshold,
  output logic [13:0]  frame_blocks
);

  logic         request_valid;
  logic [3:0]   request_address;
  logic [31:0]  request_data;
  logic [127:0] marker_shadow;
  logic [7:0]   threshold_shadow;
  logic [13:0]  frame_blocks_request;
  logic [13:0]  frame_blocks_shadow;   // FRAME_LEN + 1
  logic         enable_shadow;
  logic [31:0]  stored_word;
  logic [31:0]  request_field;
  logic         changed;
  logic         sweep_word;
  logic [2:0]   next_address;
  logic         sweep_clean;
  logic         sweep_done;
  logic         stable;
  logic         lane_enable;
  logic         running;
  logic         capture;
  logic         capture_clk;
  logic         threshold_clk;
  logic         frame_len_clk;

  // BUS REGISTER
  always_ff @(posedge core_clk) begin
    request_valid <= cfg_valid & core_reset_n;
    request_address <= cfg_addr;
    request_data <= cfg_data;
  end

  // SHADOW
  // The registers' reset values. Each gate also opens in reset, so that
  // a core reset reaches every stored value.
  localparam logic [7:0]  THRESHOLD_AT_RESET = 8'd8;
  localparam logic [13:0] FRAME_BLOCKS_AT_RESET = 14'd128;   // FRAME_LEN 127

  for (genvar word = 0; word < 4; word++) begin : g_marker
    logic        word_clk;
    logic [31:0] stored;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (!core_reset_n || (request_valid && request_address == 4'(word))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!core_reset_n) begin
        stored <= '0;
      end else begin
        stored <= request_data;
      end
    end

    assign marker_shadow[32 * word +: 32] = stored;
  end

  clock_gate u_threshold_gate (
    .clk         (core_clk),
    .enable      (!core_reset_n || (request_valid && request_address == 4'd4)),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (!core_reset_n) begin
      threshold_shadow <= THRESHOLD_AT_RESET;
    end else begin
      threshold_shadow <= request_data[7:0];
    end
  end

  clock_gate u_frame_len_gate (
    .clk         (core_clk),
    .enable      (!core_reset_n || (request_valid && request_address == 4'd5)),
    .test_enable (scan_en),
    .gated_clk   (frame_len_clk)
  );

  assign frame_blocks_request = 14'(request_data[12:0]) + 14'd1;

  always_ff @(posedge frame_len_clk) begin
    if (!core_reset_n) begin
      frame_blocks_shadow <= FRAME_BLOCKS_AT_RESET;
    end else begin
      frame_blocks_shadow <= frame_blocks_request;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      enable_shadow <= 1'b0;
    end else if (request_valid && request_address == 4'd6) begin
      enable_shadow <= request_data[0];
    end
  end

  // CHANGE OF A STORED VALUE
  always_comb begin
    stored_word = '0;
    request_field = '0;
    case (request_address)
      4'd0, 4'd1, 4'd2, 4'd3: begin
        stored_word = marker_shadow[32 * request_address[1:0] +: 32];
        request_field = request_data;
      end
      4'd4: begin
        stored_word[7:0] = threshold_shadow;
        request_field[7:0] = request_data[7:0];
      end
      4'd5: begin
        stored_word[13:0] = frame_blocks_shadow;
        request_field[13:0] = frame_blocks_request;
      end
      4'd6: begin
        stored_word[0] = enable_shadow;
        request_field[0] = request_data[0];
      end
      default: begin
      end
    endcase
  end

  assign changed = request_valid & (request_field != stored_word);

  // STABLE SWEEP
  assign sweep_word = request_valid & !request_address[3];
  assign sweep_done = sweep_word & sweep_clean & (request_address[2:0] == 3'd7)
                    & (next_address == 3'd7);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      sweep_clean <= 1'b0;
    end else if (sweep_word) begin
      if (request_address[2:0] == 3'd0) begin
        sweep_clean <= !changed;
      end else if (request_address[2:0] != next_address) begin
        sweep_clean <= 1'b0;
      end else begin
        sweep_clean <= sweep_clean & !changed;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (sweep_word) begin
      next_address <= request_address[2:0] + 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      stable <= 1'b0;
    end else if (changed) begin
      stable <= 1'b0;
    end else if (sweep_done) begin
      stable <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    enabled <= core_reset_n & enable_shadow & stable;
  end

  // LANE CAPTURE
  // The enable synchronizer has no reset, so a lane leaving reset accepts its first word.
  sync_bit u_enable_sync (
    .clk   (lane_clk),
    .rst_n (1'b1),
    .d     (enabled),
    .q     (lane_enable)
  );

  assign lane_run = lane_reset_n & lane_enable;
  assign capture = lane_enable & !running;

  always_ff @(posedge lane_clk) begin
    running <= lane_run;
  end

  clock_gate u_capture_gate (
    .clk         (lane_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    marker <= marker_shadow;
    threshold <= threshold_shadow;
    frame_blocks <= frame_blocks_shadow;
  end

endmodule
