// Core copy of the configuration and the basis table, loaded by the register broadcast.
module wf_cfg_regs
  import wf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic write_valid,
  input  logic [CFG_ADDR_W-1:0] write_addr,
  input  logic [31:0] write_data,
  output logic [4:0] ens_len,
  output logic [1:0] max_order,
  output logic [15:0] ratio,
  output logic [31:0] amp_threshold,
  output logic [31:0] power_threshold,
  output logic [3:0] out_shift,
  output logic [BASIS_ENTRIES-1:0][COEF_W-1:0] basis
);

  // SCALAR REGISTERS
  logic ens_len_clk;
  logic max_order_clk;
  logic ratio_clk;
  logic amp_threshold_clk;
  logic power_threshold_clk;
  logic out_shift_clk;

  wf_clk_gate u_ens_len_gate (
    .clk(clk),
    .enable(write_valid && write_addr == CFG_ENS_LEN),
    .test_enable(scan_en),
    .gated_clk(ens_len_clk)
  );

  wf_clk_gate u_max_order_gate (
    .clk(clk),
    .enable(write_valid && write_addr == CFG_MAX_ORDER),
    .test_enable(scan_en),
    .gated_clk(max_order_clk)
  );

  wf_clk_gate u_ratio_gate (
    .clk(clk),
    .enable(write_valid && write_addr == CFG_RATIO),
    .test_enable(scan_en),
    .gated_clk(ratio_clk)
  );

  wf_clk_gate u_amp_threshold_gate (
    .clk(clk),
    .enable(write_valid && write_addr == CFG_AMP_THRESHOLD),
    .test_enable(scan_en),
    .gated_clk(amp_threshold_clk)
  );

  wf_clk_gate u_power_threshold_gate (
    .clk(clk),
    .enable(write_valid && write_addr == CFG_POWER_THRESHOLD),
    .test_enable(scan_en),
    .gated_clk(power_threshold_clk)
  );

  wf_clk_gate u_out_shift_gate (
    .clk(clk),
    .enable(write_valid && write_addr == CFG_OUT_SHIFT),
    .test_enable(scan_en),
    .gated_clk(out_shift_clk)
  );

  always_ff @(posedge ens_len_clk or negedge rst_n) begin
    if (!rst_n) begin
      ens_len <= ENS_LEN_RESET;
    end else begin
      ens_len <= write_data[4:0];
    end
  end

  always_ff @(posedge max_order_clk or negedge rst_n) begin
    if (!rst_n) begin
      max_order <= MAX_ORDER_RESET;
    end else begin
      max_order <= write_data[1:0];
    end
  end

  always_ff @(posedge ratio_clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio <= '0;
    end else begin
      ratio <= write_data[15:0];
    end
  end

  always_ff @(posedge amp_threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      amp_threshold <= '0;
    end else begin
      amp_threshold <= write_data;
    end
  end

  always_ff @(posedge power_threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_threshold <= '0;
    end else begin
      power_threshold <= write_data;
    end
  end

  always_ff @(posedge out_shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_shift <= '0;
    end else begin
      out_shift <= write_data[3:0];
    end
  end

  // BASIS TABLE
  for (genvar entry = 0; entry < BASIS_ENTRIES; entry++) begin : g_basis
    logic entry_clk;
    logic [COEF_W-1:0] entry_value;

    wf_clk_gate u_gate (
      .clk(clk),
      .enable(write_valid && write_addr == CFG_ADDR_W'(CFG_BASIS_BASE + entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_value <= '0;
      end else begin
        entry_value <= write_data[COEF_W-1:0];
      end
    end

    assign basis[entry] = entry_value;
  end

endmodule
