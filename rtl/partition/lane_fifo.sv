// Asynchronous FIFO of aligned words from the lane clock to the core clock.
module lane_fifo (
  input  logic         write_clk,
  input  logic         write_reset_n,
  input  logic         write_valid,
  input  logic         write_sof,
  input  logic [127:0] write_data,
  input  logic         read_clk,
  input  logic         read_reset_n,
  input  logic         scan_en,
  output logic         word_valid,
  output logic         word_sof,
  output logic [127:0] word_data
);

  localparam int DEPTH = 8;

  logic [128:0] entry [DEPTH];
  logic [3:0]   write_gray;
  logic [3:0]   write_binary;
  logic         write_ready;
  logic         write_open;
  logic         write;
  logic         read_ready_seen;
  logic         read_low_seen;
  logic [3:0]   read_binary;
  logic [3:0]   write_gray_seen;
  logic         read_ready;
  logic         read_open;
  logic         pop;
  logic         write_ready_seen;
  logic         write_low_seen;
  logic [128:0] head;
  logic         output_clk;

  function automatic logic [3:0] gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [3:0] binary_of(input logic [3:0] code);
    logic [3:0] binary;
    binary[3] = code[3];
    for (int index = 2; index >= 0; index--) begin
      binary[index] = binary[index + 1] ^ code[index];
    end
    return binary;
  endfunction

  // WRITE SIDE
  // A side opens only after it saw the other side's ready flag low since its own reset
  // began, so transfers restart with both pointers at zero. Its own flag stays low after
  // its reset until it has seen that low, so a reset shorter than the other side's clock
  // period still reaches the other side.
  assign write_open = write_reset_n & read_ready_seen & read_low_seen;
  assign write = write_valid & write_open;
  assign write_binary = binary_of(write_gray);

  // The pointer is kept in Gray code alone, since the core clock samples it.
  always_ff @(posedge write_clk) begin
    if (!write_reset_n) begin
      write_gray <= '0;
    end else if (write) begin
      write_gray <= gray(write_binary + 4'd1);
    end
  end

  always_ff @(posedge write_clk) begin
    write_ready <= write_reset_n & read_low_seen;
  end

  // The ready synchronizers have no reset, so a low seen during this side's reset still counts.
  sync_bit u_read_ready_sync (
    .clk   (write_clk),
    .rst_n (1'b1),
    .d     (read_ready),
    .q     (read_ready_seen)
  );

  always_ff @(posedge write_clk) begin
    if (!read_ready_seen) begin
      read_low_seen <= 1'b1;
    end else if (!write_reset_n && write_ready) begin
      read_low_seen <= 1'b0;
    end
  end

  // ENTRIES
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic         entry_clk;
    logic [128:0] stored;

    clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write && write_binary[2:0] == 3'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {write_sof, write_data};
    end

    assign entry[index] = stored;
  end

  // READ SIDE
  for (genvar index = 0; index < 4; index++) begin : g_pointer_sync
    sync_bit u_sync (
      .clk   (read_clk),
      .rst_n (read_reset_n),
      .d     (write_gray[index]),
      .q     (write_gray_seen[index])
    );
  end

  sync_bit u_write_ready_sync (
    .clk   (read_clk),
    .rst_n (1'b1),
    .d     (write_ready),
    .q     (write_ready_seen)
  );

  always_ff @(posedge read_clk) begin
    read_ready <= read_reset_n & write_low_seen;
  end

  always_ff @(posedge read_clk) begin
    if (!write_ready_seen) begin
      write_low_seen <= 1'b1;
    end else if (!read_reset_n && read_ready) begin
      write_low_seen <= 1'b0;
    end
  end

  assign read_open = read_reset_n & write_ready_seen & write_low_seen;
  assign pop = read_open & (gray(read_binary) != write_gray_seen);

  always_ff @(posedge read_clk) begin
    if (!read_reset_n) begin
      read_binary <= '0;
    end else if (pop) begin
      read_binary <= read_binary + 4'd1;
    end
  end

  // OUTPUT REGISTER
  assign head = entry[read_binary[2:0]];

  always_ff @(posedge read_clk) begin
    word_valid <= pop;
    word_sof <= pop & head[128];
  end

  clock_gate u_output_gate (
    .clk         (read_clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    word_data <= head[127:0];
  end

endmodule
