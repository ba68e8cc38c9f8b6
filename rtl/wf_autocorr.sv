// Lag-zero and lag-one autocorrelation of the residual, blood flag, output scaling and result register.
module wf_autocorr
  import wf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [4:0] ens_len,
  input  logic [3:0] out_shift,
  input  logic [31:0] power_threshold,

  // stream start and gate fields
  input  logic start,
  input  logic start_first_gate,
  input  logic [2:0] order_count,
  input  logic amp_low,

  // residual read port
  output logic [3:0] read_index,
  input  logic [2*RESID_W-1:0] read_value,

  // projection squares on the lag-zero squarers
  input  logic proj_valid,
  input  logic [1:0] proj_order,
  input  logic signed [PROJ_W-1:0] proj_i,
  input  logic signed [PROJ_W-1:0] proj_q,
  output logic square_valid,
  output logic [1:0] square_order,
  output logic [ENERGY_W-1:0] square_i,
  output logic [ENERGY_W-1:0] square_q,

  // result register
  output logic result_valid,
  output logic result_first,
  output logic [95:0] result,
  output logic result_load,
  output logic result_waiting,
  input  logic result_release,

  output logic idle
);

  localparam int CROSS_W = 2 * SAMPLE_W;

  // STREAM COUNTER
  // The stream runs on its own counter, so the last gate of a line needs no following slot. A
  // projection square takes the squarers for one cycle, and the stream waits that cycle.
  logic stream_run;
  logic pause;
  logic gate_first;
  logic [2:0] gate_order_count;
  logic gate_amp_low;

  assign pause = proj_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_run <= 1'b0;
      read_index <= '0;
      gate_first <= 1'b0;
      gate_order_count <= '0;
      gate_amp_low <= 1'b0;
    end else begin
      if (start) begin
        stream_run <= 1'b1;
        read_index <= '0;
        gate_first <= start_first_gate;
        gate_order_count <= order_count;
        gate_amp_low <= amp_low;
      end else if (stream_run && !pause) begin
        read_index <= read_index + 4'd1;
        if ({1'b0, read_index} == ens_len - 5'd1) begin
          stream_run <= 1'b0;
        end
      end
    end
  end

  // READ
  logic sample_valid;
  logic sample_first;
  logic sample_last;
  logic [2*RESID_W-1:0] sample_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_last <= 1'b0;
    end else if (!pause) begin
      sample_valid <= stream_run && !start;
      sample_first <= read_index == 4'd0;
      sample_last <= {1'b0, read_index} == ens_len - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_run && !pause) begin
      sample_value <= read_value;
    end
  end

  // SATURATE AND LOAD OPERANDS
  function automatic logic signed [SAMPLE_W-1:0] saturate16(input logic [RESID_W-1:0] value);
    if (value[RESID_W-1] && !(&value[RESID_W-2:SAMPLE_W-1])) begin
      return SAMPLE_W'(-32768);
    end else if (!value[RESID_W-1] && |value[RESID_W-2:SAMPLE_W-1]) begin
      return SAMPLE_W'(32767);
    end else begin
      return value[SAMPLE_W-1:0];
    end
  endfunction

  logic signed [SAMPLE_W-1:0] next_i;
  logic signed [SAMPLE_W-1:0] next_q;
  logic operand_sample;
  logic operand_square;
  logic operand_first;
  logic operand_last;
  logic [1:0] operand_order;
  logic signed [PROJ_W-1:0] square_operand_i;
  logic signed [PROJ_W-1:0] square_operand_q;
  logic signed [SAMPLE_W-1:0] current_i;
  logic signed [SAMPLE_W-1:0] current_q;
  logic signed [SAMPLE_W-1:0] previous_i;
  logic signed [SAMPLE_W-1:0] previous_q;

  assign next_i = saturate16(sample_value[2*RESID_W-1:RESID_W]);
  assign next_q = saturate16(sample_value[RESID_W-1:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_sample <= 1'b0;
      operand_square <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      operand_order <= '0;
    end else begin
      operand_sample <= sample_valid && !pause;
      operand_square <= pause;
      operand_first <= sample_first;
      operand_last <= sample_last;
      operand_order <= proj_order;
    end
  end

  always_ff @(posedge clk) begin
    if (pause) begin
      square_operand_i <= proj_i;
      square_operand_q <= proj_q;
    end else if (sample_valid) begin
      square_operand_i <= PROJ_W'(next_i);
      square_operand_q <= PROJ_W'(next_q);
      current_i <= next_i;
      current_q <= next_q;
      previous_i <= current_i;
      previous_q <= current_q;
    end
  end

  // MULTIPLY
  logic product_sample;
  logic product_square;
  logic product_first;
  logic product_last;
  logic [1:0] product_order;
  logic signed [2*PROJ_W-1:0] product_square_i;
  logic signed [2*PROJ_W-1:0] product_square_q;
  logic signed [CROSS_W-1:0] product_ii;
  logic signed [CROSS_W-1:0] product_qq;
  logic signed [CROSS_W-1:0] product_qi;
  logic signed [CROSS_W-1:0] product_iq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_sample <= 1'b0;
      product_square <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      product_order <= '0;
    end else begin
      product_sample <= operand_sample;
      product_square <= operand_square;
      product_first <= operand_first;
      product_last <= operand_last;
      product_order <= operand_order;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_sample || operand_square) begin
      product_square_i <= square_operand_i * square_operand_i;
      product_square_q <= square_operand_q * square_operand_q;
    end
    if (operand_sample) begin
      product_ii <= current_i * previous_i;
      product_qq <= current_q * previous_q;
      product_qi <= current_q * previous_i;
      product_iq <= current_i * previous_q;
    end
  end

  assign square_valid = product_square;
  assign square_order = product_order;
  assign square_i = ENERGY_W'($unsigned(product_square_i));
  assign square_q = ENERGY_W'($unsigned(product_square_q));

  // ACCUMULATE
  logic [ENERGY_W-1:0] lag0;
  logic signed [R1_W-1:0] lag1_re;
  logic signed [R1_W-1:0] lag1_im;
  logic accumulated;

  always_ff @(posedge clk) begin
    if (product_sample) begin
      lag0 <= (product_first ? ENERGY_W'(0) : lag0)
        + ENERGY_W'($unsigned(product_square_i)) + ENERGY_W'($unsigned(product_square_q));
      if (product_first) begin
        lag1_re <= '0;
        lag1_im <= '0;
      end else begin
        lag1_re <= lag1_re + R1_W'(product_ii) + R1_W'(product_qq);
        lag1_im <= lag1_im + R1_W'(product_qi) - R1_W'(product_iq);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulated <= 1'b0;
    end else begin
      accumulated <= product_sample && product_last;
    end
  end

  // SCALE AND COMPARE
  // This stage holds a finished gate while the result register is still being sent.
  logic post_clk;
  logic post_valid;
  logic post_blood;
  logic post_first;
  logic [2:0] post_order_count;
  logic [ENERGY_W-1:0] post_lag0;
  logic signed [R1_W-1:0] post_lag1_re;
  logic signed [R1_W-1:0] post_lag1_im;
  logic post_move;

  assign post_move = post_valid && (!result_valid || result_release);

  wf_clk_gate u_post_gate (
    .clk(clk),
    .enable(accumulated),
    .test_enable(scan_en),
    .gated_clk(post_clk)
  );

  always_ff @(posedge post_clk) begin
    post_blood <= gate_amp_low || lag0[ENERGY_W-1:4] < power_threshold;
    post_first <= gate_first;
    post_order_count <= gate_order_count;
    post_lag0 <= lag0 >> out_shift;
    post_lag1_re <= lag1_re >>> out_shift;
    post_lag1_im <= lag1_im >>> out_shift;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_valid <= 1'b0;
    end else if (accumulated) begin
      post_valid <= 1'b1;
    end else if (post_move) begin
      post_valid <= 1'b0;
    end
  end

  // RESULT REGISTER
  function automatic logic [31:0] saturate32(input logic signed [R1_W-1:0] value);
    if (value[R1_W-1] && !(&value[R1_W-2:31])) begin
      return 32'h8000_0000;
    end else if (!value[R1_W-1] && |value[R1_W-2:31]) begin
      return 32'h7fff_ffff;
    end else begin
      return value[31:0];
    end
  endfunction

  logic result_clk;
  logic [27:0] lag0_out;
  logic [31:0] lag1_re_out;
  logic [31:0] lag1_im_out;

  always_comb begin
    lag0_out = (|post_lag0[ENERGY_W-1:28]) ? 28'hfff_ffff : post_lag0[27:0];
    lag1_re_out = saturate32(post_lag1_re);
    lag1_im_out = saturate32(post_lag1_im);
    if (post_blood) begin
      lag0_out = '0;
      lag1_re_out = '0;
      lag1_im_out = '0;
    end
  end

  wf_clk_gate u_result_gate (
    .clk(clk),
    .enable(post_move),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= {lag1_im_out, lag1_re_out, post_blood, post_order_count, lag0_out};
  end

  // The first-gate flag reaches out_first even while out_valid is low, so it is reset.
  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_first <= 1'b0;
    end else begin
      result_first <= post_first;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (post_move) begin
      result_valid <= 1'b1;
    end else if (result_release) begin
      result_valid <= 1'b0;
    end
  end

  assign result_load = post_move;
  assign result_waiting = post_valid && !post_move;

  // STATUS
  assign idle = !stream_run && !sample_valid && !operand_sample && !product_sample && !accumulated
    && !post_valid && !result_valid;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(start && stream_run))
    else $error("autocorrelation started while the previous gate was streaming");

  assert property (@(posedge clk) disable iff (!rst_n) !(accumulated && post_valid && !post_move))
    else $error("finished gate found the hold stage full");

endmodule
