// AHB-Lite slave with the configuration and status registers.
module ahb_register_file (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            ahb_hsel,
  input  logic [11:2]     ahb_haddr,
  input  logic            ahb_transfer_active,   // HTRANS[1], NONSEQ or SEQ
  input  logic            ahb_hwrite,
  input  logic [31:0]     ahb_hwdata,
  input  logic            ahb_hready,
  output logic [31:0]     ahb_hrdata,
  input  logic [7:0]      lane_locked,
  input  logic [7:0]      lane_clock_present,
  input  logic [7:0]      lane_enabled,
  input  logic [7:0][4:0] lane_offset,
  input  logic [7:0]      lock_loss_flag,
  input  logic [7:0]      deskew_error_flag,
  input  logic            running,
  input  logic [31:0]     row_count,
  output logic [7:0]      lane_enable,
  output logic [7:0]      threshold,
  output logic [12:0]     frame_length,
  output logic [3:0][31:0] marker
);

  localparam logic [31:0] IDENTIFIER = 32'h5044_4C01;

  // WORD ADDRESSES
  localparam logic [9:0] ID_ADDRESS = 10'h000;
  localparam logic [9:0] LANE_ENABLE_ADDRESS = 10'h001;
  localparam logic [9:0] THRESHOLD_ADDRESS = 10'h002;
  localparam logic [9:0] FRAME_LEN_ADDRESS = 10'h003;
  localparam logic [9:0] MARKER_ADDRESS = 10'h004;
  localparam logic [9:0] LOCK_STATUS_ADDRESS = 10'h008;
  localparam logic [9:0] CLOCK_STATUS_ADDRESS = 10'h009;
  localparam logic [9:0] DESKEW_ERROR_ADDRESS = 10'h00A;
  localparam logic [9:0] ALIGN_STATUS_ADDRESS = 10'h00B;
  localparam logic [9:0] LANE_STATUS_ADDRESS = 10'h010;
  localparam logic [9:0] ROW_COUNT_ADDRESS = 10'h018;

  logic       transfer;
  logic       write_lane_enable;
  logic       write_threshold;
  logic       write_frame_length;
  logic [3:0] write_marker;
  logic       write_deskew_error;

  logic [7:0]       lane_enable_next;
  logic [7:0]       threshold_next;
  logic [12:0]      frame_length_next;
  logic [3:0][31:0] marker_next;
  logic [7:0]       deskew_error;
  logic [7:0]       deskew_error_next;
  logic [7:0][7:0]  lock_loss_count;
  logic [31:0]      read_word;

  // ADDRESS PHASE
  assign transfer = ahb_hsel & ahb_transfer_active & ahb_hready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_lane_enable <= 1'b0;
      write_threshold <= 1'b0;
      write_frame_length <= 1'b0;
      write_marker <= '0;
      write_deskew_error <= 1'b0;
    end
    else begin
      write_lane_enable <= transfer & ahb_hwrite & (ahb_haddr == LANE_ENABLE_ADDRESS);
      write_threshold <= transfer & ahb_hwrite & (ahb_haddr == THRESHOLD_ADDRESS);
      write_frame_length <= transfer & ahb_hwrite & (ahb_haddr == FRAME_LEN_ADDRESS);
      for (int index = 0; index < 4; index++) begin
        write_marker[index] <= transfer & ahb_hwrite & (ahb_haddr == MARKER_ADDRESS + 10'(index));
      end
      write_deskew_error <= transfer & ahb_hwrite & (ahb_haddr == DESKEW_ERROR_ADDRESS);
    end
  end

  // DATA PHASE
  // A read right after a write to the same register must see the new value,
  // so reads take these next values rather than the registers.
  always_comb begin
    lane_enable_next = write_lane_enable ? ahb_hwdata[7:0] : lane_enable;
    threshold_next = write_threshold ? ahb_hwdata[7:0] : threshold;
    frame_length_next = write_frame_length ? ahb_hwdata[12:0] : frame_length;
    for (int index = 0; index < 4; index++) begin
      marker_next[index] = write_marker[index] ? ahb_hwdata : marker[index];
    end
    deskew_error_next = (deskew_error & ~({8{write_deskew_error}} & ahb_hwdata[7:0])) | deskew_error_flag;
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_enable <= 8'd0;
      threshold <= 8'd8;
      frame_length <= 13'd127;
      marker <= '0;
      deskew_error <= '0;
    end
    else begin
      lane_enable <= lane_enable_next;
      threshold <= threshold_next;
      frame_length <= frame_length_next;
      marker <= marker_next;
      deskew_error <= deskew_error_next;
    end
  end

  // LOCK LOSS COUNTERS
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (!rst_n) begin
        lock_loss_count[lane] <= '0;
      end
      else if (lock_loss_flag[lane] & ~(&lock_loss_count[lane])) begin
        lock_loss_count[lane] <= lock_loss_count[lane] + 8'd1;
      end
    end
  end

  // READ DATA
  always_comb begin
    case (ahb_haddr)
      ID_ADDRESS: read_word = IDENTIFIER;
      LANE_ENABLE_ADDRESS: read_word = {24'd0, lane_enable_next};
      THRESHOLD_ADDRESS: read_word = {24'd0, threshold_next};
      FRAME_LEN_ADDRESS: read_word = {19'd0, frame_length_next};
      MARKER_ADDRESS + 10'd0: read_word = marker_next[0];
      MARKER_ADDRESS + 10'd1: read_word = marker_next[1];
      MARKER_ADDRESS + 10'd2: read_word = marker_next[2];
      MARKER_ADDRESS + 10'd3: read_word = marker_next[3];
      LOCK_STATUS_ADDRESS: read_word = {24'd0, lane_locked};
      CLOCK_STATUS_ADDRESS: read_word = {24'd0, lane_clock_present};
      DESKEW_ERROR_ADDRESS: read_word = {24'd0, deskew_error_next};
      ALIGN_STATUS_ADDRESS: read_word = {31'd0, running};
      ROW_COUNT_ADDRESS: read_word = row_count;
      default: read_word = '0;
    endcase

    for (int lane = 0; lane < 8; lane++) begin
      if (ahb_haddr == LANE_STATUS_ADDRESS + 10'(lane)) begin
        read_word = {8'd0, lock_loss_count[lane], 5'd0, lane_enabled[lane], lane_clock_present[lane], lane_locked[lane], 3'd0, lane_offset[lane]};
      end
    end
  end

  // The read data are taken at every edge, and only the data phase of a
  // read looks at them. Qualifying them with the transfer put HSEL, HTRANS
  // and HREADY, which come late, ahead of the whole read select.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end
    else begin
      ahb_hrdata <= read_word;
    end
  end

endmodule
