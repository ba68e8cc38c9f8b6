// Top level of the wall filter with its four beam partitions.
module rize_wf
  import wf_pkg::*;
(
  input  logic clk_core,
  input  logic clk_fabric,
  input  logic rst_core_n,
  input  logic rst_fabric_n,

  input  logic bf_valid,
  output logic bf_ready,
  input  logic [31:0] bf_data,
  input  logic [1:0] bf_beam,
  input  logic bf_first_gate,
  input  logic bf_first_pulse,

  output logic res_valid,
  input  logic res_ready,
  output logic [31:0] res_data,
  output logic res_last,
  output logic res_first,

  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic scan_mode,
  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [4:0] scan_in,                     // chains are stitched by the flow
  // verilator lint_on UNUSEDSIGNAL
  output logic [4:0] scan_out
);

  // REGISTER BLOCK
  logic status_pending;
  logic status_idle;
  logic status_core_reset;
  logic status_run;
  logic marker_event;
  logic beam_order_event;
  logic enable_next;
  logic cfg_write;
  logic [CFG_ADDR_W-1:0] cfg_write_index;
  logic [CFG_ADDR_W-1:0] transfer_index;
  logic [31:0] transfer_data;

  wf_ahb_regs u_ahb_regs (
    .clk(clk_fabric),
    .rst_n(rst_fabric_n),
    .scan_en(scan_en),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .status_pending(status_pending),
    .status_idle(status_idle),
    .status_core_reset(status_core_reset),
    .status_run(status_run),
    .marker_event(marker_event),
    .beam_order_event(beam_order_event),
    .enable_next(enable_next),
    .cfg_write(cfg_write),
    .cfg_write_index(cfg_write_index),
    .transfer_index(transfer_index),
    .transfer_data(transfer_data)
  );

  // CONFIGURATION TRANSFER
  logic marker_toggle;
  logic beam_order_toggle;
  logic [BEAMS-1:0] sts_idle;
  logic dist_idle;
  logic merge_idle;
  logic run;
  logic [BEAMS-1:0] cfg_valid;
  logic [BEAMS-1:0][CFG_ADDR_W-1:0] cfg_addr;
  logic [BEAMS-1:0][31:0] cfg_data;

  wf_cfg_xfer u_cfg_xfer (
    .clk_fabric(clk_fabric),
    .rst_fabric_n(rst_fabric_n),
    .enable_next(enable_next),
    .cfg_write(cfg_write),
    .cfg_write_index(cfg_write_index),
    .transfer_index(transfer_index),
    .transfer_data(transfer_data),
    .status_pending(status_pending),
    .status_idle(status_idle),
    .status_core_reset(status_core_reset),
    .status_run(status_run),
    .marker_event(marker_event),
    .beam_order_event(beam_order_event),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_mode(scan_mode),
    .marker_toggle(marker_toggle),
    .beam_order_toggle(beam_order_toggle),
    .sts_idle(sts_idle),
    .dist_idle(dist_idle),
    .merge_idle(merge_idle),
    .run(run),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data)
  );

  // DISTRIBUTION
  logic [BEAMS-1:0] in_valid;
  logic [BEAMS-1:0] in_ready;
  logic [BEAMS-1:0][31:0] in_data;
  logic [BEAMS-1:0] in_first_gate;
  logic [BEAMS-1:0] in_first_pulse;
  logic [BEAMS-1:0] in_commit;

  wf_dist u_dist (
    .clk(clk_core),
    .rst_core_n(rst_core_n),
    .scan_mode(scan_mode),
    .run(run),
    .cfg_valid(cfg_valid[1]),
    .cfg_addr(cfg_addr[1]),
    .cfg_data(cfg_data[1][4:0]),
    .bf_valid(bf_valid),
    .bf_ready(bf_ready),
    .bf_data(bf_data),
    .bf_beam(bf_beam),
    .bf_first_gate(bf_first_gate),
    .bf_first_pulse(bf_first_pulse),
    .beam_valid(in_valid),
    .beam_ready(in_ready),
    .beam_data(in_data),
    .beam_first_gate(in_first_gate),
    .beam_first_pulse(in_first_pulse),
    .beam_commit(in_commit),
    .marker_toggle(marker_toggle),
    .beam_order_toggle(beam_order_toggle),
    .idle(dist_idle)
  );

  // PARTITIONS
  logic [BEAMS-1:0] out_valid;
  logic [BEAMS-1:0] out_ready;
  logic [BEAMS-1:0][31:0] out_data;
  logic [BEAMS-1:0] out_last;
  logic [BEAMS-1:0] out_first;

  // The core chains enter P0 and pass through the partitions in order. The flow joins the top's
  // own flops after P3, and stitches the fabric chain.
  logic [3:0] beam0_scan_out;
  logic [3:0] beam1_scan_out;
  logic [3:0] beam2_scan_out;

  wf_beam u_beam0 (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .in_valid(in_valid[0]),
    .in_ready(in_ready[0]),
    .in_data(in_data[0]),
    .in_first_gate(in_first_gate[0]),
    .in_first_pulse(in_first_pulse[0]),
    .in_commit(in_commit[0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_addr(cfg_addr[0]),
    .cfg_data(cfg_data[0]),
    .sts_idle(sts_idle[0]),
    .out_valid(out_valid[0]),
    .out_ready(out_ready[0]),
    .out_data(out_data[0]),
    .out_last(out_last[0]),
    .out_first(out_first[0]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(beam0_scan_out)
  );

  wf_beam u_beam1 (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .in_valid(in_valid[1]),
    .in_ready(in_ready[1]),
    .in_data(in_data[1]),
    .in_first_gate(in_first_gate[1]),
    .in_first_pulse(in_first_pulse[1]),
    .in_commit(in_commit[1]),
    .cfg_valid(cfg_valid[1]),
    .cfg_addr(cfg_addr[1]),
    .cfg_data(cfg_data[1]),
    .sts_idle(sts_idle[1]),
    .out_valid(out_valid[1]),
    .out_ready(out_ready[1]),
    .out_data(out_data[1]),
    .out_last(out_last[1]),
    .out_first(out_first[1]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(beam0_scan_out),
    .scan_out(beam1_scan_out)
  );

  wf_beam u_beam2 (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .in_valid(in_valid[2]),
    .in_ready(in_ready[2]),
    .in_data(in_data[2]),
    .in_first_gate(in_first_gate[2]),
    .in_first_pulse(in_first_pulse[2]),
    .in_commit(in_commit[2]),
    .cfg_valid(cfg_valid[2]),
    .cfg_addr(cfg_addr[2]),
    .cfg_data(cfg_data[2]),
    .sts_idle(sts_idle[2]),
    .out_valid(out_valid[2]),
    .out_ready(out_ready[2]),
    .out_data(out_data[2]),
    .out_last(out_last[2]),
    .out_first(out_first[2]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(beam1_scan_out),
    .scan_out(beam2_scan_out)
  );

  wf_beam u_beam3 (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .in_valid(in_valid[3]),
    .in_ready(in_ready[3]),
    .in_data(in_data[3]),
    .in_first_gate(in_first_gate[3]),
    .in_first_pulse(in_first_pulse[3]),
    .in_commit(in_commit[3]),
    .cfg_valid(cfg_valid[3]),
    .cfg_addr(cfg_addr[3]),
    .cfg_data(cfg_data[3]),
    .sts_idle(sts_idle[3]),
    .out_valid(out_valid[3]),
    .out_ready(out_ready[3]),
    .out_data(out_data[3]),
    .out_last(out_last[3]),
    .out_first(out_first[3]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(beam2_scan_out),
    // verilator lint_off PINCONNECTEMPTY
    .scan_out()
    // verilator lint_on PINCONNECTEMPTY
  );

  // MERGE
  wf_merge u_merge (
    .clk(clk_core),
    .rst_core_n(rst_core_n),
    .scan_mode(scan_mode),
    .beam_valid(out_valid),
    .beam_ready(out_ready),
    .beam_data(out_data),
    .beam_last(out_last),
    .beam_first(out_first),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_last(res_last),
    .res_first(res_first),
    .idle(merge_idle)
  );

  // SCAN
  assign scan_out = '0;

endmodule
