// Four-state check that no control output of the top is unknown in and after reset.
`timescale 1ns / 1ps

module rize_wf_reset_tb;

  localparam real CORE_PERIOD_NS = 8.333;
  localparam real FABRIC_PERIOD_NS = 20.0;
  localparam int RESET_CYCLES = 8;                // fabric cycles with both resets low
  localparam int CHECK_FROM = 4;                  // fabric cycles into the reset
  localparam int RUN_CYCLES = 1500;               // fabric cycles after release, past the reload
  localparam logic [11:0] ADDR_STATUS = 12'h004;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic checking = 1'b0;

  always #(CORE_PERIOD_NS / 2) clk_core = !clk_core;
  always #(FABRIC_PERIOD_NS / 2) clk_fabric = !clk_fabric;

  logic bf_ready;
  logic res_valid;
  logic res_last;
  logic res_first;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  int unknown_core = 0;
  int unknown_fabric = 0;

  // Inputs rest at zero and the result sink is always ready
  rize_wf dut (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n),
    .rst_fabric_n(rst_fabric_n),
    .bf_valid(1'b0),
    .bf_ready(bf_ready),
    .bf_data(32'd0),
    .bf_beam(2'd0),
    .bf_first_gate(1'b0),
    .bf_first_pulse(1'b0),
    .res_valid(res_valid),
    .res_ready(1'b1),
    .res_data(),
    .res_last(res_last),
    .res_first(res_first),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(5'd0),
    .scan_out()
  );

  // CONTROL OUTPUTS
  always @(negedge clk_core) begin
    if (checking && $isunknown({bf_ready, res_valid, res_last, res_first})) begin
      if (unknown_core == 0) begin
        $error("reset check: core outputs unknown at %0t: bf_ready %b res_valid %b res_last %b res_first %b",
               $time, bf_ready, res_valid, res_last, res_first);
      end
      unknown_core++;
    end
  end

  always @(negedge clk_fabric) begin
    if (checking && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      if (unknown_fabric == 0) begin
        $error("reset check: fabric outputs unknown at %0t: ahb_hreadyout %b ahb_hresp %b",
               $time, ahb_hreadyout, ahb_hresp);
      end
      unknown_fabric++;
    end
  end

  // RESET AND ONE READ
  // The fabric reset is released just after a fabric edge, as the system does,
  // and the core reset away from any core edge.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    repeat (CHECK_FROM) @(posedge clk_fabric);
    checking = 1'b1;
    repeat (RESET_CYCLES - CHECK_FROM) @(posedge clk_fabric);
    #1 rst_fabric_n = 1'b1;
    #2.2 rst_core_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk_fabric);

    #1;
    ahb_hsel = 1'b1;
    ahb_haddr = ADDR_STATUS;
    ahb_htrans = 2'b10;
    @(posedge clk_fabric);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    do begin
      @(posedge clk_fabric);
    end while (ahb_hreadyout !== 1'b1);
    $display("reset check: STATUS reads %h", ahb_hrdata);
    repeat (20) @(posedge clk_fabric);

    if (unknown_core + unknown_fabric > 0) begin
      $fatal(1, "RESET CHECK FAIL: %0d core and %0d fabric samples unknown", unknown_core, unknown_fabric);
    end
    $display("RESET CHECK PASS: control outputs known from %0d fabric cycles into the reset to %0d after it",
             CHECK_FROM, RUN_CYCLES + 20);
    $finish;
  end

endmodule
