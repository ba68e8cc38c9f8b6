// Top check of the error masks in OUT_SHIFT bits 9:8.
`timescale 1ns / 1ps

module rize_wf_trial_tb;

  localparam real CORE_PERIOD_NS = 8.333;
  localparam real FABRIC_PERIOD_NS = 20.0;
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_ERROR = 12'h008;
  localparam logic [11:0] ADDR_OUT_SHIFT = 12'h024;
  localparam logic [31:0] STATUS_PENDING = 32'h1;
  localparam logic [31:0] STATUS_IDLE = 32'h2;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h4;
  localparam logic [31:0] STATUS_RUN = 32'h8;
  localparam logic [31:0] ERROR_MARKER = 32'h1;
  localparam logic [31:0] ERROR_BEAM_ORDER = 32'h2;
  localparam int POLL_LIMIT = 2000;
  localparam int ERROR_WAIT_CYCLES = 60;          // core cycles from a bad sample to its ERROR bit
  localparam int WATCHDOG_CYCLES = 400000;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  always #(FABRIC_PERIOD_NS / 2.0) clk_fabric = ~clk_fabric;

  // DESIGN
  logic bf_valid = 1'b0;
  logic bf_ready;
  logic [31:0] bf_data = '0;
  logic [1:0] bf_beam = '0;
  logic bf_first_gate = 1'b0;
  logic bf_first_pulse = 1'b0;
  logic res_valid;
  logic [31:0] res_data;
  logic res_last;
  logic res_first;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [4:0] scan_out;

  rize_wf dut (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n),
    .rst_fabric_n(rst_fabric_n),
    .bf_valid(bf_valid),
    .bf_ready(bf_ready),
    .bf_data(bf_data),
    .bf_beam(bf_beam),
    .bf_first_gate(bf_first_gate),
    .bf_first_pulse(bf_first_pulse),
    .res_valid(res_valid),
    .res_ready(1'b1),
    .res_data(res_data),
    .res_last(res_last),
    .res_first(res_first),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(5'd0),
    .scan_out(scan_out)
  );

  // FAILURE AND WATCHDOG
  string step = "reset";
  int cycle = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL %s (%s, %.3f ns)", message, step, $realtime);
    $error("%s", message);
    $finish;
  endtask

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog");
    end
  end

  always @(negedge clk_core) begin
    if (rst_core_n && res_valid === 1'b1) begin
      fail("result from a line that never ended");
    end
  end

  // AHB MASTER
  // One transfer at a time. Inputs change just after a rising edge, and HREADYOUT is sampled at
  // the falling edge before the rising edge that ends a phase.
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error);
    @(posedge clk_fabric);
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(negedge clk_fabric);
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge clk_fabric);
    end
    @(posedge clk_fabric);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? write_data : '0;
    @(negedge clk_fabric);
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge clk_fabric);
    end
    read_data = ahb_hrdata;
    error = ahb_hresp;
    @(posedge clk_fabric);
    #1;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    ahb_transfer(1'b1, address, data, unused, error);
    if (error !== 1'b0) begin
      fail($sformatf("write of %08x to %03x answered ERROR", data, address));
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    ahb_transfer(1'b0, address, '0, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("read of %03x answered ERROR", address));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected) begin
      fail($sformatf("register %03x reads %08x, expected %08x", address, data, expected));
    end
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    ahb_read(ADDR_STATUS, status);
    while ((status & mask) !== value) begin
      polls = polls + 1;
      if (polls > POLL_LIMIT) begin
        fail($sformatf("STATUS %08x never reached %s", status, what));
      end
      ahb_read(ADDR_STATUS, status);
    end
  endtask

  // CONFIGURATION
  // OUT_SHIFT is written while stopped, and the run starts again once nothing is pending.
  task automatic set_masks(input logic [1:0] masks);
    ahb_write(ADDR_CTRL, 32'h0);
    wait_status(STATUS_RUN | STATUS_IDLE | STATUS_CORE_RESET, STATUS_IDLE, "idle and stopped");
    ahb_write(ADDR_OUT_SHIFT, {22'd0, masks, 8'd0});
    expect_register(ADDR_OUT_SHIFT, 32'h0);
    wait_status(STATUS_PENDING, 32'h0, "no pending register");
    ahb_write(ADDR_CTRL, 32'h1);
    wait_status(STATUS_RUN, STATUS_RUN, "run");
  endtask

  // SAMPLE SOURCE
  task automatic send(input logic [1:0] beam, input logic first_gate, input logic first_pulse);
    @(negedge clk_core);
    bf_valid = 1'b1;
    bf_beam = beam;
    bf_first_gate = first_gate;
    bf_first_pulse = first_pulse;
    bf_data = 32'h0100_0100;
    while (bf_ready !== 1'b1) begin
      @(negedge clk_core);
    end
    @(negedge clk_core);
    bf_valid = 1'b0;
  endtask

  // A line start, then a sample that breaks the line: beam 1 without the gate marker raises the
  // marker error alone, and beam 2 with the gate marker the beam-order error alone.
  task automatic bad_line(input logic [31:0] error_kind);
    send(2'd0, 1'b1, 1'b1);
    if (error_kind == ERROR_MARKER) begin
      send(2'd1, 1'b0, 1'b1);
    end else begin
      send(2'd2, 1'b1, 1'b1);
    end
    repeat (ERROR_WAIT_CYCLES) @(posedge clk_core);
  endtask

  task automatic check_errors(input string name, input logic [31:0] expected);
    step = name;
    expect_register(ADDR_ERROR, expected);
    ahb_write(ADDR_ERROR, 32'h3);
    expect_register(ADDR_ERROR, 32'h0);
    $display("%s: ERROR %08x", name, expected);
  endtask

  // SEQUENCE
  initial begin
    repeat (4) @(posedge clk_fabric);
    #1;
    rst_fabric_n = 1'b1;
    repeat (20) @(posedge clk_core);
    #0.7;
    rst_core_n = 1'b1;
    wait_status(STATUS_PENDING | STATUS_IDLE | STATUS_CORE_RESET | STATUS_RUN, STATUS_IDLE, "idle after reset");
    expect_register(ADDR_ERROR, 32'h0);
    ahb_write(ADDR_CTRL, 32'h1);
    wait_status(STATUS_RUN, STATUS_RUN, "run");

    // masks clear from reset
    bad_line(ERROR_MARKER);
    check_errors("marker error, no mask", ERROR_MARKER);
    bad_line(ERROR_BEAM_ORDER);
    check_errors("beam-order error, no mask", ERROR_BEAM_ORDER);

    set_masks(2'b01);
    bad_line(ERROR_MARKER);
    check_errors("marker error, marker masked", 32'h0);
    bad_line(ERROR_BEAM_ORDER);
    check_errors("beam-order error, marker masked", ERROR_BEAM_ORDER);

    set_masks(2'b10);
    bad_line(ERROR_MARKER);
    check_errors("marker error, beam order masked", ERROR_MARKER);
    bad_line(ERROR_BEAM_ORDER);
    check_errors("beam-order error, beam order masked", 32'h0);

    set_masks(2'b00);
    bad_line(ERROR_BEAM_ORDER);
    check_errors("beam-order error, masks cleared", ERROR_BEAM_ORDER);

    $display("BENCH PASS");
    $finish;
  end

endmodule
