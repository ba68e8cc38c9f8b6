// Wall filter partition for one beam.
module wf_beam
  import wf_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,

  input  logic in_valid,
  output logic in_ready,
  input  logic [31:0] in_data,
  input  logic in_first_gate,
  input  logic in_first_pulse,
  input  logic in_commit,

  input  logic cfg_valid,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [31:0] cfg_data,

  output logic sts_idle,

  output logic out_valid,
  input  logic out_ready,
  output logic [31:0] out_data,
  output logic out_last,
  output logic out_first,

  input  logic scan_mode,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  logic clk;
  logic rst_n;

  assign clk = clk_core;

  // RESET
  wf_rst_sync u_rst_sync (
    .clk(clk),
    .rst_n_in(rst_core_n),
    .scan_mode(scan_mode),
    .rst_n_out(rst_n)
  );

  // Chains are stitched by the flow.
  assign scan_out = '0;

  // INPUT PORT REGISTERS
  logic in_valid_q;
  logic in_taken_q;
  logic in_commit_q;
  logic in_first_gate_q;
  logic in_first_pulse_q;
  logic [31:0] in_data_q;
  logic beat_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_taken_q <= 1'b0;
      in_commit_q <= 1'b0;
      in_first_gate_q <= 1'b0;
      in_first_pulse_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      in_taken_q <= in_ready;
      in_commit_q <= in_commit;
      in_first_gate_q <= in_first_gate;
      in_first_pulse_q <= in_first_pulse;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= in_data;
  end

  assign beat_valid = in_valid_q && in_taken_q;

  // CONFIGURATION PORT REGISTERS
  logic cfg_valid_q;
  logic [CFG_ADDR_W-1:0] cfg_addr_q;
  logic [31:0] cfg_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid_q <= 1'b0;
      cfg_addr_q <= '0;
      cfg_data_q <= '0;
    end else begin
      cfg_valid_q <= cfg_valid;
      cfg_addr_q <= cfg_addr;
      cfg_data_q <= cfg_data;
    end
  end

  // CONFIGURATION
  logic [4:0] ens_len;
  logic [1:0] max_order;
  logic [15:0] ratio;
  logic [31:0] amp_threshold;
  logic [31:0] power_threshold;
  logic [3:0] out_shift;
  logic [BASIS_ENTRIES-1:0][COEF_W-1:0] basis;

  wf_cfg_regs u_cfg_regs (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_valid(cfg_valid_q),
    .write_addr(cfg_addr_q),
    .write_data(cfg_data_q),
    .ens_len(ens_len),
    .max_order(max_order),
    .ratio(ratio),
    .amp_threshold(amp_threshold),
    .power_threshold(power_threshold),
    .out_shift(out_shift),
    .basis(basis)
  );

  // ENSEMBLE BUFFER
  logic line_start;
  logic line_read_done;
  logic read_valid;
  logic [6:0] read_gate;
  logic [2:0] read_word;
  logic word_valid;
  logic [2:0] word_index;
  logic [63:0] word_data;
  logic buffer_idle;

  wf_ens_buf u_ens_buf (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_commit(in_commit_q),
    .beat_line_start(in_first_gate_q && in_first_pulse_q),
    .beat_data(in_data_q),
    .in_ready(in_ready),
    .line_start(line_start),
    .line_read_done(line_read_done),
    .read_valid(read_valid),
    .read_gate(read_gate),
    .read_word(read_word),
    .word_valid(word_valid),
    .word_index(word_index),
    .word_data(word_data),
    .idle(buffer_idle)
  );

  // SLOT SEQUENCER
  logic result_release;
  logic gate_start;
  logic [NUM_MACS-1:0] lane_valid;
  logic [NUM_MACS-1:0][2:0] lane_order;
  logic [NUM_MACS-1:0][3:0] lane_index;
  logic [NUM_MACS-1:0] lane_first_gate;
  logic sequencer_idle;

  wf_gate_seq u_gate_seq (
    .clk(clk),
    .rst_n(rst_n),
    .ens_len(ens_len),
    .line_start(line_start),
    .line_read_done(line_read_done),
    .result_release(result_release),
    .read_valid(read_valid),
    .read_gate(read_gate),
    .read_word(read_word),
    .gate_start(gate_start),
    .lane_valid(lane_valid),
    .lane_order(lane_order),
    .lane_index(lane_index),
    .lane_first_gate(lane_first_gate),
    .idle(sequencer_idle)
  );

  // PROJECTION
  logic [MAX_ENS-1:0][31:0] samples;
  logic residual_load;
  logic energy_valid;
  logic [ENERGY_W-1:0] energy;
  logic proj_valid;
  logic [1:0] proj_order;
  logic signed [PROJ_W-1:0] proj_i;
  logic signed [PROJ_W-1:0] proj_q;
  logic [NUM_MACS-1:0] recon_valid;
  logic [NUM_MACS-1:0][1:0] recon_pass;
  logic [NUM_MACS-1:0][3:0] recon_index;
  logic [NUM_MACS-1:0] recon_first_gate;
  logic [NUM_MACS-1:0][33:0] recon_product_i;
  logic [NUM_MACS-1:0][33:0] recon_product_q;

  wf_proj u_proj (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ens_len(ens_len),
    .basis(basis),
    .word_valid(word_valid),
    .word_index(word_index),
    .word_data(word_data),
    .lane_valid(lane_valid),
    .lane_order(lane_order),
    .lane_index(lane_index),
    .lane_first_gate(lane_first_gate),
    .samples(samples),
    .residual_load(residual_load),
    .energy_valid(energy_valid),
    .energy(energy),
    .proj_valid(proj_valid),
    .proj_order(proj_order),
    .proj_i(proj_i),
    .proj_q(proj_q),
    .recon_valid(recon_valid),
    .recon_pass(recon_pass),
    .recon_index(recon_index),
    .recon_first_gate(recon_first_gate),
    .recon_product_i(recon_product_i),
    .recon_product_q(recon_product_q)
  );

  // ORDER SELECTION
  logic square_valid;
  logic [1:0] square_order;
  logic [ENERGY_W-1:0] square_i;
  logic [ENERGY_W-1:0] square_q;
  logic [2:0] order_count;
  logic [2:0] orders_decided;
  logic amp_low;

  wf_order_sel u_order_sel (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .max_order(max_order),
    .ratio(ratio),
    .amp_threshold(amp_threshold),
    .gate_start(gate_start),
    .energy_valid(energy_valid),
    .energy(energy),
    .square_valid(square_valid),
    .square_order(square_order),
    .square_i(square_i),
    .square_q(square_q),
    .order_count(order_count),
    .orders_decided(orders_decided),
    .amp_low(amp_low)
  );

  // RECONSTRUCTION
  logic [3:0] autocorr_index;
  logic [2*RESID_W-1:0] autocorr_value;
  logic autocorr_start;
  logic autocorr_first_gate;

  wf_recon u_recon (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .samples(samples),
    .residual_load(residual_load),
    .recon_valid(recon_valid),
    .recon_pass(recon_pass),
    .recon_index(recon_index),
    .recon_first_gate(recon_first_gate),
    .recon_product_i(recon_product_i),
    .recon_product_q(recon_product_q),
    .order_count(order_count),
    .orders_decided(orders_decided),
    .read_index(autocorr_index),
    .read_value(autocorr_value),
    .autocorr_start(autocorr_start),
    .autocorr_first_gate(autocorr_first_gate)
  );

  // AUTOCORRELATION
  logic result_valid;
  logic result_first;
  logic [95:0] result;
  logic result_load;
  logic result_waiting;
  logic autocorr_idle;

  wf_autocorr u_autocorr (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ens_len(ens_len),
    .out_shift(out_shift),
    .power_threshold(power_threshold),
    .start(autocorr_start),
    .start_first_gate(autocorr_first_gate),
    .order_count(order_count),
    .amp_low(amp_low),
    .read_index(autocorr_index),
    .read_value(autocorr_value),
    .proj_valid(proj_valid),
    .proj_order(proj_order),
    .proj_i(proj_i),
    .proj_q(proj_q),
    .square_valid(square_valid),
    .square_order(square_order),
    .square_i(square_i),
    .square_q(square_q),
    .result_valid(result_valid),
    .result_first(result_first),
    .result(result),
    .result_load(result_load),
    .result_waiting(result_waiting),
    .result_release(result_release),
    .idle(autocorr_idle)
  );

  // OUTPUT BEATS
  logic [1:0] beat_index;
  logic [31:0] beat_data;
  logic beat_take;
  logic out_stage_ready;

  always_comb begin
    case (beat_index)
      2'd0: beat_data = result[31:0];
      2'd1: beat_data = result[63:32];
      default: beat_data = result[95:64];
    endcase
  end

  assign beat_take = result_valid && out_stage_ready;
  assign result_release = beat_take && beat_index == 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_index <= '0;
    end else if (result_release) begin
      beat_index <= '0;
    end else if (beat_take) begin
      beat_index <= beat_index + 2'd1;
    end
  end

  // OUTPUT PORT REGISTER
  wf_pipe_reg #(
    .WIDTH(34)
  ) u_out_reg (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(result_valid),
    .in_ready(out_stage_ready),
    .in_data({result_first && beat_index == 2'd0, beat_index == 2'd2, beat_data}),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data({out_first, out_last, out_data})
  );

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_idle <= 1'b0;
    end else begin
      sts_idle <= buffer_idle && sequencer_idle && autocorr_idle && !out_valid;
    end
  end

  // LATENCY CHECK
  // Cycles from a gate's first buffer read to its result register, at N = 16, MAX_ORDER = 3 and
  // two MACs, for gates whose result did not wait for the output. These registers feed only the
  // assertion.
  logic [7:0] check_cycle;
  logic [3:0][7:0] check_stamp;
  logic [3:0] check_waited;
  logic [1:0] check_read_slot;
  logic [1:0] check_result_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_cycle <= '0;
      check_stamp <= '0;
      check_waited <= '0;
      check_read_slot <= '0;
      check_result_slot <= '0;
    end else begin
      check_cycle <= check_cycle + 8'd1;
      if (read_valid && read_word == 3'd0) begin
        check_stamp[check_read_slot] <= check_cycle;
        check_waited[check_read_slot] <= 1'b0;
        check_read_slot <= check_read_slot + 2'd1;
      end
      if (result_waiting) begin
        check_waited[check_result_slot] <= 1'b1;
      end
      if (result_load) begin
        check_result_slot <= check_result_slot + 2'd1;
      end
    end
  end

  logic [7:0] check_latency;
  logic check_measured;

  assign check_latency = check_cycle - check_stamp[check_result_slot];
  assign check_measured = result_load && !check_waited[check_result_slot]
    && NUM_MACS == 2 && ens_len == 5'd16 && max_order == 2'd3;

  assert property (@(posedge clk) disable iff (!rst_n) check_measured |-> check_latency <= 8'd90)
    else $error("gate latency of %0d cycles exceeds 90", $sampled(check_latency));

endmodule
