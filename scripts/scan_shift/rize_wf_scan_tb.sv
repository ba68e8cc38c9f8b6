// Scan shift through the top netlist and its four partition netlists.
`timescale 1ns / 1ps

module rize_wf_scan_tb;

  localparam real SHIFT_PERIOD_NS = 40.0;

  // Both clocks shift in phase, since no chain crosses between them
  logic clk = 1'b0;
  logic [4:0] scan_in;
  logic [4:0] scan_out;

  always #(SHIFT_PERIOD_NS / 2) clk = !clk;

  rize_wf dut (
    .clk_core(clk),
    .clk_fabric(clk),
    .rst_core_n(1'b1),
    .rst_fabric_n(1'b1),
    .bf_valid(1'b0),
    .bf_ready(),
    .bf_data(32'd0),
    .bf_beam(2'd0),
    .bf_first_gate(1'b0),
    .bf_first_pulse(1'b0),
    .res_valid(),
    .res_ready(1'b0),
    .res_data(),
    .res_last(),
    .res_first(),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(),
    .ahb_hresp(),
    .ahb_hrdata(),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shift_check #(.CHAINS(5)) u_check (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
