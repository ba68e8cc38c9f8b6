// Residual register file and the reconstruction passes that subtract the kept orders.
module wf_recon
  import wf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // residual load from the sample file
  input  logic [MAX_ENS-1:0][31:0] samples,
  input  logic residual_load,

  // reconstruction products
  input  logic [NUM_MACS-1:0] recon_valid,
  input  logic [NUM_MACS-1:0][1:0] recon_pass,
  input  logic [NUM_MACS-1:0][3:0] recon_index,
  input  logic [NUM_MACS-1:0] recon_first_gate,
  input  logic [NUM_MACS-1:0][33:0] recon_product_i,
  input  logic [NUM_MACS-1:0][33:0] recon_product_q,

  // order decision
  input  logic [2:0] order_count,
  input  logic [2:0] orders_decided,

  // autocorrelation read port and start
  input  logic [3:0] read_index,
  output logic [2*RESID_W-1:0] read_value,
  output logic autocorr_start,
  output logic autocorr_first_gate
);

  localparam int TERM_W = 19;

  // RESIDUAL FILE
  logic [MAX_ENS-1:0][RESID_W-1:0] residual_i;
  logic [MAX_ENS-1:0][RESID_W-1:0] residual_q;

  // LANE PIPELINES
  logic [NUM_MACS-1:0] lane_write;
  logic [NUM_MACS-1:0][3:0] lane_write_index;
  logic [NUM_MACS-1:0][RESID_W-1:0] lane_new_i;
  logic [NUM_MACS-1:0][RESID_W-1:0] lane_new_q;
  logic [NUM_MACS-1:0] lane_start;
  logic [NUM_MACS-1:0] lane_start_first_gate;

  for (genvar lane = 0; lane < NUM_MACS; lane++) begin : g_lane
    logic term_valid;
    logic [1:0] term_pass;
    logic [3:0] term_index;
    logic term_first_gate;
    logic signed [TERM_W-1:0] term_i;
    logic signed [TERM_W-1:0] term_q;
    logic [RESID_W-1:0] old_i;
    logic [RESID_W-1:0] old_q;

    // ROUND TERM AND READ RESIDUAL
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        term_valid <= 1'b0;
        term_pass <= '0;
        term_index <= '0;
        term_first_gate <= 1'b0;
      end else begin
        term_valid <= recon_valid[lane];
        term_pass <= recon_pass[lane];
        term_index <= recon_index[lane];
        term_first_gate <= recon_first_gate[lane];
      end
    end

    always_ff @(posedge clk) begin
      if (recon_valid[lane]) begin
        term_i <= signed'(recon_product_i[lane][33:15]) + TERM_W'(recon_product_i[lane][14]);
        term_q <= signed'(recon_product_q[lane][33:15]) + TERM_W'(recon_product_q[lane][14]);
        old_i <= residual_i[recon_index[lane]];
        old_q <= residual_q[recon_index[lane]];
      end
    end

    // SUBTRACT
    // All four passes run, and a pass writes back only when its order is kept.
    assign lane_write[lane] = term_valid && {1'b0, term_pass} < order_count;
    assign lane_write_index[lane] = term_index;
    assign lane_new_i[lane] = old_i - RESID_W'(term_i);
    assign lane_new_q[lane] = old_q - RESID_W'(term_q);
    assign lane_start[lane] = term_valid && term_pass == 2'd3 && term_index == 4'd0;
    assign lane_start_first_gate[lane] = term_first_gate;

    assert property (@(posedge clk) disable iff (!rst_n)
      !(term_valid && term_index == 4'd0 && orders_decided <= {1'b0, term_pass}))
      else $error("decision for order %0d not ready at its first residual write", $sampled(term_pass));
  end

  // FILE WRITE
  for (genvar entry = 0; entry < MAX_ENS; entry++) begin : g_entry
    logic entry_clk;
    logic entry_write;
    logic [RESID_W-1:0] entry_i;
    logic [RESID_W-1:0] entry_q;

    always_comb begin
      entry_write = 1'b0;
      entry_i = RESID_W'(signed'(samples[entry][31:16]));
      entry_q = RESID_W'(signed'(samples[entry][15:0]));
      for (int lane = 0; lane < NUM_MACS; lane++) begin
        if (lane_write[lane] && lane_write_index[lane] == 4'(entry)) begin
          entry_write = 1'b1;
          if (!residual_load) begin
            entry_i = lane_new_i[lane];
            entry_q = lane_new_q[lane];
          end
        end
      end
    end

    wf_clk_gate u_gate (
      .clk(clk),
      .enable(residual_load || entry_write),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [RESID_W-1:0] value_i;
    logic [RESID_W-1:0] value_q;

    always_ff @(posedge entry_clk) begin
      value_i <= entry_i;
      value_q <= entry_q;
    end

    assign residual_i[entry] = value_i;
    assign residual_q[entry] = value_q;
  end

  // AUTOCORRELATION PORT
  always_comb begin
    autocorr_start = 1'b0;
    autocorr_first_gate = 1'b0;
    for (int lane = 0; lane < NUM_MACS; lane++) begin
      if (lane_start[lane]) begin
        autocorr_start = 1'b1;
        autocorr_first_gate = lane_start_first_gate[lane];
      end
    end
  end

  assign read_value = {residual_i[read_index], residual_q[read_index]};

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(residual_load && |lane_write))
    else $error("residual load collided with a reconstruction write");

endmodule
