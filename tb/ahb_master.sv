`timescale 1ns / 1ps

module ahb_master (
  input  logic        core_clk,
  input  logic        fab_clk,
  input  logic        scan_clk,
  output logic        ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [2:0]  ahb_hburst,
  output logic [3:0]  ahb_hprot,
  output logic [31:0] ahb_hwdata,
  output logic        ahb_hready,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp,
  input  logic [31:0] ahb_hrdata
);

  import pingo_dil_model_pkg::*;

  localparam int MAX_COMMANDS = 256;

  bit          command_write [MAX_COMMANDS];
  logic [11:0] command_address [MAX_COMMANDS];
  logic [31:0] command_data [MAX_COMMANDS];
  bit          command_select [MAX_COMMANDS];
  logic [1:0]  command_trans [MAX_COMMANDS];
  bit          command_ready [MAX_COMMANDS];
  logic [31:0] result [MAX_COMMANDS];
  real         command_end [MAX_COMMANDS];
  int          command_count;
  bit          monitor_on;
  longint      transfers;
  bit          scan_timing;
  real         scan_period;

  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    command_count = 0;
    monitor_on = 1'b0;
    transfers = 0;
    scan_timing = 1'b0;
    scan_period = 10.0;
  end

  // PHASE POINTS
  // Inputs change at the core falling edge after a fabric rising edge and
  // outputs are read at the core falling edge before one, so neither meets
  // an edge of either clock. With scan timing, while scan_mode puts the
  // fabric clock root on scan_clk, both points sit 1 ns from a scan_clk
  // rising edge.
  task automatic drive_point();
    if (scan_timing) begin
      @(posedge scan_clk);
      #(1.0);
    end else begin
      do @(negedge core_clk); while (fab_clk !== 1'b1);
    end
  endtask

  task automatic sample_point();
    if (scan_timing) begin
      @(negedge scan_clk);
      #(scan_period / 2.0 - 1.0);
    end else begin
      do @(negedge core_clk); while (fab_clk !== 1'b0);
    end
  endtask

  // COMMAND LIST
  function automatic void add_raw(bit write, logic [11:0] address, logic [31:0] data, bit select,
                                  logic [1:0] trans, bit ready);
    if (command_count >= MAX_COMMANDS) begin
      fail("AHB command list full");
      return;
    end
    command_write[command_count] = write;
    command_address[command_count] = address;
    command_data[command_count] = data;
    command_select[command_count] = select;
    command_trans[command_count] = trans;
    command_ready[command_count] = ready;
    result[command_count] = 'x;
    command_count++;
  endfunction

  function automatic void add_write(logic [11:0] address, logic [31:0] data);
    add_raw(1'b1, address, data, 1'b1, 2'b10, 1'b1);
  endfunction

  function automatic void add_read(logic [11:0] address);
    add_raw(1'b0, address, 32'h0, 1'b1, 2'b10, 1'b1);
  endfunction

  function automatic void add_idle();
    add_raw(1'b0, 12'h0, 32'h0, 1'b0, 2'b00, 1'b1);
  endfunction

  // Runs the list back to back; the data phase of each transfer overlaps
  // the address phase of the next. With start_now the first address phase
  // is driven at once, which the caller uses after a drive point of its own.
  task automatic run(bit start_now = 1'b0);
    for (int i = 0; i <= command_count; i++) begin
      if (!(start_now && i == 0)) drive_point();
      if (i < command_count) begin
        ahb_hsel = command_select[i];
        ahb_haddr = command_address[i];
        ahb_htrans = command_trans[i];
        ahb_hwrite = command_write[i];
        ahb_hready = command_ready[i];
        ahb_hsize = 3'($urandom_range(7, 0));
        ahb_hburst = 3'($urandom_range(7, 0));
        ahb_hprot = 4'($urandom_range(15, 0));
        if (command_select[i] && command_trans[i][1] && command_ready[i]) transfers++;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hready = 1'b1;
        ahb_haddr = 12'($urandom());
      end
      ahb_hwdata = (i > 0 && command_write[i-1]) ? command_data[i-1] : $urandom();
      sample_point();
      if (i > 0) begin
        if (!command_write[i-1]) result[i-1] = ahb_hrdata;
        command_end[i-1] = $realtime;
      end
    end
  endtask

  task automatic clear();
    command_count = 0;
  endtask

  // SINGLE TRANSFERS
  task automatic write(logic [11:0] address, logic [31:0] data);
    clear();
    add_write(address, data);
    run();
    clear();
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data);
    clear();
    add_read(address);
    run();
    data = result[0];
    clear();
  endtask

  task automatic check_read(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register 0x%03h read 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, data,
                     expected, mask));
    end
  endtask

  // RESPONSE MONITOR
  always @(negedge core_clk) begin
    if (monitor_on && fab_clk === 1'b0) begin
      if (ahb_hreadyout !== 1'b1) fail($sformatf("ahb_hreadyout is %b", ahb_hreadyout));
      if (ahb_hresp !== 1'b0) fail($sformatf("ahb_hresp is %b", ahb_hresp));
    end
  end

endmodule
