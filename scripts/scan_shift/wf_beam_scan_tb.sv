// Scan shift through the partition netlist.
`timescale 1ns / 1ps

module wf_beam_scan_tb;

  localparam real SHIFT_PERIOD_NS = 40.0;

  logic clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  always #(SHIFT_PERIOD_NS / 2) clk = !clk;

  // Functional inputs rest at zero, the reset is released and scan holds the chains
  wf_beam dut (
    .clk_core(clk),
    .rst_core_n(1'b1),
    .in_valid(1'b0),
    .in_ready(),
    .in_data(32'd0),
    .in_first_gate(1'b0),
    .in_first_pulse(1'b0),
    .in_commit(1'b0),
    .cfg_valid(1'b0),
    .cfg_addr('0),
    .cfg_data(32'd0),
    .sts_idle(),
    .out_valid(),
    .out_ready(1'b0),
    .out_data(),
    .out_last(),
    .out_first(),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shift_check #(.CHAINS(4)) u_check (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
