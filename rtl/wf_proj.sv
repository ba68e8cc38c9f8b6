// Projection engine with the sample file, the MAC lanes and the ensemble energy.
module wf_proj
  import wf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [4:0] ens_len,
  input  logic [BASIS_ENTRIES-1:0][COEF_W-1:0] basis,

  // words from the buffer
  input  logic word_valid,
  input  logic [2:0] word_index,
  input  logic [63:0] word_data,

  // issue lanes
  input  logic [NUM_MACS-1:0] lane_valid,
  input  logic [NUM_MACS-1:0][2:0] lane_order,
  input  logic [NUM_MACS-1:0][3:0] lane_index,
  input  logic [NUM_MACS-1:0] lane_first_gate,

  // sample file for the residual load
  output logic [MAX_ENS-1:0][31:0] samples,
  output logic residual_load,

  // ensemble energy
  output logic energy_valid,
  output logic [ENERGY_W-1:0] energy,

  // rounded projections
  output logic proj_valid,
  output logic [1:0] proj_order,
  output logic signed [PROJ_W-1:0] proj_i,
  output logic signed [PROJ_W-1:0] proj_q,

  // reconstruction products
  output logic [NUM_MACS-1:0] recon_valid,
  output logic [NUM_MACS-1:0][1:0] recon_pass,
  output logic [NUM_MACS-1:0][3:0] recon_index,
  output logic [NUM_MACS-1:0] recon_first_gate,
  output logic [NUM_MACS-1:0][33:0] recon_product_i,
  output logic [NUM_MACS-1:0][33:0] recon_product_q
);

  localparam int PRODUCT_W = PROJ_W + COEF_W;

  // SAMPLE FILE
  for (genvar pair = 0; pair < MAX_ENS / 2; pair++) begin : g_sample_pair
    logic pair_clk;
    logic [63:0] pair_value;

    wf_clk_gate u_gate (
      .clk(clk),
      .enable(word_valid && word_index == 3'(pair)),
      .test_enable(scan_en),
      .gated_clk(pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      pair_value <= word_data;
    end

    assign samples[2 * pair] = pair_value[31:0];
    assign samples[2 * pair + 1] = pair_value[63:32];
  end

  // PROJECTION REGISTERS
  logic [3:0][PROJ_W-1:0] proj_table_i;
  logic [3:0][PROJ_W-1:0] proj_table_q;

  // MAC LANES
  logic [NUM_MACS-1:0] lane_residual_load;
  logic [NUM_MACS-1:0] lane_order_done;
  logic [NUM_MACS-1:0][1:0] lane_done_order;
  logic [NUM_MACS-1:0][ACC_W-1:0] partial_i;
  logic [NUM_MACS-1:0][ACC_W-1:0] partial_q;

  for (genvar lane = 0; lane < NUM_MACS; lane++) begin : g_lane
    logic [4:0] index_ahead;

    logic operand_valid;
    logic operand_recon;
    logic operand_first;
    logic operand_last;
    logic operand_end;
    logic operand_first_gate;
    logic [1:0] operand_order;
    logic [3:0] operand_index;
    logic signed [PROJ_W-1:0] operand_i;
    logic signed [PROJ_W-1:0] operand_q;
    logic signed [COEF_W-1:0] operand_coef;

    logic product_valid;
    logic product_recon;
    logic product_first;
    logic product_last;
    logic product_end;
    logic product_first_gate;
    logic [1:0] product_order;
    logic [3:0] product_index;
    logic signed [PRODUCT_W-1:0] product_i;
    logic signed [PRODUCT_W-1:0] product_q;

    logic signed [ACC_W-1:0] accumulator_i;
    logic signed [ACC_W-1:0] accumulator_q;
    logic signed [ACC_W-1:0] sum_i;
    logic signed [ACC_W-1:0] sum_q;
    logic accumulate;
    logic accumulated_end;
    logic [1:0] accumulated_order;

    assign index_ahead = {1'b0, lane_index[lane]} + 5'(NUM_MACS);

    // OPERANDS
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        operand_valid <= 1'b0;
        operand_recon <= 1'b0;
        operand_first <= 1'b0;
        operand_last <= 1'b0;
        operand_end <= 1'b0;
        operand_first_gate <= 1'b0;
        operand_order <= '0;
        operand_index <= '0;
      end else begin
        operand_valid <= lane_valid[lane];
        operand_recon <= lane_order[lane][2];
        operand_first <= lane_index[lane] < 4'(NUM_MACS);
        operand_last <= index_ahead >= ens_len;
        operand_end <= {1'b0, lane_index[lane]} == ens_len - 5'd1;
        operand_first_gate <= lane_first_gate[lane];
        operand_order <= lane_order[lane][1:0];
        operand_index <= lane_index[lane];
      end
    end

    // The coefficient select is registered ahead of the multiplier to keep the 64 to 1 mux out of it.
    always_ff @(posedge clk) begin
      if (lane_valid[lane]) begin
        operand_coef <= basis[{lane_order[lane][1:0], lane_index[lane]}];
        if (lane_order[lane][2]) begin
          operand_i <= proj_table_i[lane_order[lane][1:0]];
          operand_q <= proj_table_q[lane_order[lane][1:0]];
        end else begin
          operand_i <= PROJ_W'(signed'(samples[lane_index[lane]][31:16]));
          operand_q <= PROJ_W'(signed'(samples[lane_index[lane]][15:0]));
        end
      end
    end

    assign lane_residual_load[lane] = operand_valid && operand_recon && operand_order == 2'd0
      && operand_index == 4'd0;

    // MULTIPLY
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product_valid <= 1'b0;
        product_recon <= 1'b0;
        product_first <= 1'b0;
        product_last <= 1'b0;
        product_end <= 1'b0;
        product_first_gate <= 1'b0;
        product_order <= '0;
        product_index <= '0;
      end else begin
        product_valid <= operand_valid;
        product_recon <= operand_recon;
        product_first <= operand_first;
        product_last <= operand_last;
        product_end <= operand_end;
        product_first_gate <= operand_first_gate;
        product_order <= operand_order;
        product_index <= operand_index;
      end
    end

    always_ff @(posedge clk) begin
      if (operand_valid) begin
        product_i <= operand_i * operand_coef;
        product_q <= operand_q * operand_coef;
      end
    end

    assign recon_valid[lane] = product_valid && product_recon;
    assign recon_pass[lane] = product_order;
    assign recon_index[lane] = product_index;
    assign recon_first_gate[lane] = product_first_gate;
    assign recon_product_i[lane] = product_i;
    assign recon_product_q[lane] = product_q;

    // ACCUMULATE
    assign accumulate = product_valid && !product_recon;
    assign sum_i = (product_first ? ACC_W'(0) : accumulator_i) + ACC_W'(product_i);
    assign sum_q = (product_first ? ACC_W'(0) : accumulator_q) + ACC_W'(product_q);

    always_ff @(posedge clk) begin
      if (accumulate) begin
        accumulator_i <= sum_i;
        accumulator_q <= sum_q;
      end
      if (accumulate && product_last) begin
        partial_i[lane] <= sum_i;
        partial_q[lane] <= sum_q;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        accumulated_end <= 1'b0;
        accumulated_order <= '0;
      end else begin
        accumulated_end <= accumulate && product_end;
        accumulated_order <= product_order;
      end
    end

    assign lane_order_done[lane] = accumulated_end;
    assign lane_done_order[lane] = accumulated_order;
  end

  assign residual_load = |lane_residual_load;

  // COMBINE LANES
  // Lanes finish an order up to a cycle apart, so their partial sums are added one cycle after the
  // lane holding the last sample of the order has accumulated it.
  logic combine_valid;
  logic [1:0] combine_order;
  logic signed [ACC_W-1:0] combine_i;
  logic signed [ACC_W-1:0] combine_q;
  logic signed [ACC_W-1:0] lane_sum_i;
  logic signed [ACC_W-1:0] lane_sum_q;
  logic [1:0] done_order;

  always_comb begin
    lane_sum_i = '0;
    lane_sum_q = '0;
    done_order = '0;
    for (int lane = 0; lane < NUM_MACS; lane++) begin
      lane_sum_i = lane_sum_i + partial_i[lane];
      lane_sum_q = lane_sum_q + partial_q[lane];
      if (lane_order_done[lane]) begin
        done_order = lane_done_order[lane];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      combine_valid <= 1'b0;
      combine_order <= '0;
    end else begin
      combine_valid <= |lane_order_done;
      combine_order <= done_order;
    end
  end

  always_ff @(posedge clk) begin
    if (|lane_order_done) begin
      combine_i <= lane_sum_i;
      combine_q <= lane_sum_q;
    end
  end

  // ROUND AND SATURATE
  logic [3:0] proj_clk;
  logic signed [PROJ_W-1:0] rounded_i;
  logic signed [PROJ_W-1:0] rounded_q;

  function automatic logic signed [PROJ_W-1:0] round_projection(input logic signed [ACC_W-1:0] value);
    logic signed [ACC_W-16:0] shifted;
    shifted = (ACC_W-15)'((value + ACC_W'(16384)) >>> 15);
    if (shifted > (ACC_W-15)'(131071)) begin
      return PROJ_W'(131071);
    end else if (shifted < -(ACC_W-15)'(131072)) begin
      return PROJ_W'(-131072);
    end else begin
      return shifted[PROJ_W-1:0];
    end
  endfunction

  assign rounded_i = round_projection(combine_i);
  assign rounded_q = round_projection(combine_q);

  for (genvar order = 0; order < 4; order++) begin : g_proj_table
    logic signed [PROJ_W-1:0] value_i;
    logic signed [PROJ_W-1:0] value_q;

    wf_clk_gate u_gate (
      .clk(clk),
      .enable(combine_valid && combine_order == 2'(order)),
      .test_enable(scan_en),
      .gated_clk(proj_clk[order])
    );

    always_ff @(posedge proj_clk[order]) begin
      value_i <= rounded_i;
      value_q <= rounded_q;
    end

    assign proj_table_i[order] = value_i;
    assign proj_table_q[order] = value_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proj_valid <= 1'b0;
      proj_order <= '0;
    end else begin
      proj_valid <= combine_valid;
      proj_order <= combine_order;
    end
  end

  assign proj_i = proj_table_i[proj_order];
  assign proj_q = proj_table_q[proj_order];

  // ENSEMBLE ENERGY
  // The squarers read the sample file one sample a cycle, starting as soon as word 0 is written.
  logic energy_run;
  logic [3:0] energy_index;
  logic energy_operand_valid;
  logic energy_operand_first;
  logic energy_operand_last;
  logic signed [SAMPLE_W-1:0] energy_operand_i;
  logic signed [SAMPLE_W-1:0] energy_operand_q;
  logic energy_square_valid;
  logic energy_square_first;
  logic energy_square_last;
  logic signed [2*SAMPLE_W-1:0] energy_square_i;
  logic signed [2*SAMPLE_W-1:0] energy_square_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_run <= 1'b0;
      energy_index <= '0;
      energy_operand_valid <= 1'b0;
      energy_operand_first <= 1'b0;
      energy_operand_last <= 1'b0;
      energy_square_valid <= 1'b0;
      energy_square_first <= 1'b0;
      energy_square_last <= 1'b0;
      energy_valid <= 1'b0;
    end else begin
      if (word_valid && word_index == 3'd0) begin
        energy_run <= 1'b1;
        energy_index <= '0;
      end else if (energy_run) begin
        energy_index <= energy_index + 4'd1;
        if ({1'b0, energy_index} == ens_len - 5'd1) begin
          energy_run <= 1'b0;
        end
      end
      energy_operand_valid <= energy_run;
      energy_operand_first <= energy_index == 4'd0;
      energy_operand_last <= {1'b0, energy_index} == ens_len - 5'd1;
      energy_square_valid <= energy_operand_valid;
      energy_square_first <= energy_operand_first;
      energy_square_last <= energy_operand_last;
      energy_valid <= energy_square_valid && energy_square_last;
    end
  end

  always_ff @(posedge clk) begin
    if (energy_run) begin
      energy_operand_i <= samples[energy_index][31:16];
      energy_operand_q <= samples[energy_index][15:0];
    end
    if (energy_operand_valid) begin
      energy_square_i <= energy_operand_i * energy_operand_i;
      energy_square_q <= energy_operand_q * energy_operand_q;
    end
    if (energy_square_valid) begin
      energy <= (energy_square_first ? ENERGY_W'(0) : energy)
        + ENERGY_W'($unsigned(energy_square_i)) + ENERGY_W'($unsigned(energy_square_q));
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(word_valid && word_index == 3'd0 && energy_run))
    else $error("energy of a gate still running when the next gate arrived");

endmodule
