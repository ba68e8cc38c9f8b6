// Order selector comparing each order's projection energy with RATIO times the ensemble energy.
module wf_order_sel
  import wf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [1:0] max_order,
  input  logic [15:0] ratio,
  input  logic [31:0] amp_threshold,

  input  logic gate_start,
  input  logic energy_valid,
  input  logic [ENERGY_W-1:0] energy,

  // squares of the rounded projections
  input  logic square_valid,
  input  logic [1:0] square_order,
  input  logic [ENERGY_W-1:0] square_i,
  input  logic [ENERGY_W-1:0] square_q,

  output logic [2:0] order_count,
  output logic [2:0] orders_decided,
  output logic amp_low
);

  localparam int SCALED_W = ENERGY_W + 16;
  localparam int TRIPLE_W = ENERGY_W + 2;

  // RATIO TIMES ENERGY
  // Four radix-16 steps, most significant digit first. Each digit adds two multiples taken from
  // 0, E, 2E and 3E, so a step is one carry-propagate add.
  logic [TRIPLE_W-1:0] energy_triple;
  logic [SCALED_W-1:0] scaled;
  logic scaled_valid;
  logic [2:0] step;
  logic [3:0] digit;

  function automatic logic [TRIPLE_W-1:0] multiple(
    input logic [1:0] factor,
    input logic [ENERGY_W-1:0] single,
    input logic [TRIPLE_W-1:0] triple
  );
    case (factor)
      2'd0: return '0;
      2'd1: return TRIPLE_W'(single);
      2'd2: return {1'b0, single, 1'b0};
      default: return triple;
    endcase
  endfunction

  always_comb begin
    case (step)
      3'd2: digit = ratio[15:12];
      3'd3: digit = ratio[11:8];
      3'd4: digit = ratio[7:4];
      default: digit = ratio[3:0];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      scaled_valid <= 1'b0;
      amp_low <= 1'b0;
    end else begin
      if (energy_valid) begin
        step <= 3'd2;
        amp_low <= energy[ENERGY_W-1:4] < amp_threshold;
      end else if (step == 3'd5) begin
        step <= '0;
      end else if (step != 3'd0) begin
        step <= step + 3'd1;
      end

      if (gate_start || energy_valid) begin
        scaled_valid <= 1'b0;
      end else if (step == 3'd5) begin
        scaled_valid <= 1'b1;
      end
    end
  end

  // The energy register of the projection engine holds E until the next gate starts its own sum.
  always_ff @(posedge clk) begin
    if (energy_valid) begin
      energy_triple <= TRIPLE_W'(energy) + {1'b0, energy, 1'b0};
      scaled <= '0;
    end else if (step != 3'd0) begin
      scaled <= {scaled[SCALED_W-5:0], 4'b0000}
        + SCALED_W'({multiple(digit[3:2], energy, energy_triple), 2'b00})
        + SCALED_W'(multiple(digit[1:0], energy, energy_triple));
    end
  end

  // ORDER ENERGIES
  logic [3:0][ENERGY_W-1:0] order_energy;
  logic [3:0] order_present;
  logic [3:0] order_clk;

  for (genvar order = 0; order < 4; order++) begin : g_order_energy
    logic [ENERGY_W-1:0] value;

    wf_clk_gate u_gate (
      .clk(clk),
      .enable(square_valid && square_order == 2'(order)),
      .test_enable(scan_en),
      .gated_clk(order_clk[order])
    );

    always_ff @(posedge order_clk[order]) begin
      value <= square_i + square_q;
    end

    assign order_energy[order] = value;
  end

  // DECISIONS
  // Orders are decided in sequence. m counts kept orders from 0 upward and stops at the first
  // order that fails or at MAX_ORDER + 1.
  logic [1:0] next_order;
  logic decide;
  logic keep;
  logic [2:0] count_base;

  assign decide = scaled_valid && !orders_decided[2] && order_present[next_order];
  assign keep = {order_energy[next_order], 16'h0000} >= scaled;
  assign next_order = orders_decided[1:0];
  assign count_base = (next_order == 2'd0) ? 3'd0 : order_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      orders_decided <= '0;
      order_count <= '0;
      order_present <= '0;
    end else begin
      if (gate_start) begin
        orders_decided <= '0;
      end else if (decide) begin
        orders_decided <= orders_decided + 3'd1;
        if (keep && count_base == {1'b0, next_order} && next_order <= max_order) begin
          order_count <= {1'b0, next_order} + 3'd1;
        end else begin
          order_count <= count_base;
        end
      end

      for (int order = 0; order < 4; order++) begin
        if (square_valid && square_order == 2'(order)) begin
          order_present[order] <= 1'b1;
        end else if (gate_start) begin
          order_present[order] <= 1'b0;
        end
      end
    end
  end

endmodule
