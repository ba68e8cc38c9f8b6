// AHB-Lite slave and fabric copy of the register file.
module wf_ahb_regs
  import wf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0] ahb_htrans,                  // SEQ and NONSEQ are served alike
  // verilator lint_on UNUSEDSIGNAL
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic status_pending,
  input  logic status_idle,
  input  logic status_core_reset,
  input  logic status_run,
  input  logic marker_event,
  input  logic beam_order_event,

  output logic enable_next,                       // CTRL.ENABLE after this cycle
  output logic cfg_write,
  output logic [CFG_ADDR_W-1:0] cfg_write_index,
  input  logic [CFG_ADDR_W-1:0] transfer_index,
  output logic [31:0] transfer_data
);

  typedef enum logic [2:0] {
    PHASE_NONE,
    PHASE_WRITE,
    PHASE_WRITE_END,
    PHASE_READ_WAIT,
    PHASE_READ_END,
    PHASE_LENGTH_WAIT,
    PHASE_ERROR_WAIT,
    PHASE_ERROR_END
  } phase_t;

  // Word indexes are haddr[8:2], since bits 11:9 of every mapped address are zero
  localparam logic [6:0] WORD_CTRL = 7'd0;
  localparam logic [6:0] WORD_STATUS = 7'd1;
  localparam logic [6:0] WORD_ERROR = 7'd2;
  localparam logic [6:0] WORD_ENS_LEN = 7'd4;
  localparam logic [6:0] WORD_MAX_ORDER = 7'd5;
  localparam logic [6:0] WORD_RATIO = 7'd6;
  localparam logic [6:0] WORD_AMP_THRESHOLD = 7'd7;
  localparam logic [6:0] WORD_POWER_THRESHOLD = 7'd8;
  localparam logic [6:0] WORD_OUT_SHIFT = 7'd9;

  phase_t phase;
  phase_t phase_next;
  logic [6:0] phase_word;
  logic ready_next;
  logic resp_next;

  logic ctrl_enable;
  logic [1:0] error_bits;
  logic [4:0] ens_len;
  logic [1:0] max_order;
  logic [15:0] ratio;
  logic [31:0] amp_threshold;
  logic [31:0] power_threshold;
  logic [3:0] out_shift;
  logic [BASIS_ENTRIES-1:0][15:0] basis;

  // ADDRESS PHASE DECODE
  logic selected;
  logic [6:0] address_word;
  logic size_legal;
  logic is_basis;
  logic is_config;
  logic is_mapped;
  logic config_locked;

  assign selected = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign address_word = ahb_haddr[8:2];
  assign size_legal = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'b00);
  assign is_basis = (ahb_haddr[11:8] == 4'h1);
  assign is_config = (ahb_haddr[11:6] == 6'd0) && (address_word >= WORD_ENS_LEN) && (address_word <= WORD_OUT_SHIFT);
  assign is_mapped = is_basis || is_config || ((ahb_haddr[11:4] == 8'd0) && (address_word <= WORD_ERROR));

  // A CTRL write still in its data phase decides ENABLE for the transfer behind it.
  assign config_locked = enable_next || !status_idle || status_core_reset;

  always_comb begin
    phase_next = PHASE_NONE;
    if (selected) begin
      if (!size_legal || !is_mapped) begin
        phase_next = PHASE_ERROR_WAIT;
      end else if (!ahb_hwrite) begin
        phase_next = PHASE_READ_WAIT;
      end else if (address_word == WORD_STATUS) begin
        phase_next = PHASE_ERROR_WAIT;
      end else if ((is_config || is_basis) && config_locked) begin
        phase_next = PHASE_ERROR_WAIT;
      end else if (is_config && address_word == WORD_ENS_LEN) begin
        phase_next = PHASE_LENGTH_WAIT;
      end else begin
        phase_next = PHASE_WRITE;
      end
    end
  end

  // DATA PHASE
  logic length_legal;
  phase_t phase_after;

  // ENS_LEN takes one wait state because its range check needs the write data.
  assign length_legal = (ahb_hwdata[4:0] >= 5'(MIN_ENS)) && (ahb_hwdata[4:0] <= 5'(MAX_ENS));

  always_comb begin
    case (phase)
      PHASE_READ_WAIT: phase_after = PHASE_READ_END;
      PHASE_LENGTH_WAIT: phase_after = length_legal ? PHASE_WRITE_END : PHASE_ERROR_WAIT;
      PHASE_ERROR_WAIT: phase_after = PHASE_ERROR_END;
      default: phase_after = phase_next;
    endcase
  end

  assign ready_next = !(phase_after == PHASE_READ_WAIT || phase_after == PHASE_LENGTH_WAIT || phase_after == PHASE_ERROR_WAIT);
  assign resp_next = (phase_after == PHASE_ERROR_WAIT || phase_after == PHASE_ERROR_END);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_NONE;
      phase_word <= '0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      phase <= phase_after;
      ahb_hreadyout <= ready_next;
      ahb_hresp <= resp_next;
      if (selected && ahb_hreadyout) begin
        phase_word <= address_word;
      end
    end
  end

  // WRITE STROBES
  logic write_word;
  logic write_length;

  assign write_word = (phase == PHASE_WRITE);
  assign write_length = (phase == PHASE_LENGTH_WAIT) && length_legal;

  assign cfg_write = write_length || (write_word && (phase_word >= WORD_ENS_LEN));
  assign cfg_write_index = phase_word[6] ? phase_word : phase_word - WORD_ENS_LEN;

  // CONTROL AND ERROR
  assign enable_next = (write_word && phase_word == WORD_CTRL) ? ahb_hwdata[0] : ctrl_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      error_bits <= '0;
    end else begin
      ctrl_enable <= enable_next;
      // An error event in the same cycle as a clearing write stays set.
      if (write_word && phase_word == WORD_ERROR) begin
        error_bits <= (error_bits & ~ahb_hwdata[1:0]) | {beam_order_event, marker_event};
      end else begin
        error_bits <= error_bits | {beam_order_event, marker_event};
      end
    end
  end

  // NARROW CONFIGURATION REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ens_len <= ENS_LEN_RESET;
      max_order <= MAX_ORDER_RESET;
      out_shift <= '0;
    end else begin
      if (write_length) begin
        ens_len <= ahb_hwdata[4:0];
      end
      if (write_word && phase_word == WORD_MAX_ORDER) begin
        max_order <= ahb_hwdata[1:0];
      end
      if (write_word && phase_word == WORD_OUT_SHIFT) begin
        out_shift <= ahb_hwdata[3:0];
      end
    end
  end

  // WIDE CONFIGURATION REGISTERS
  logic ratio_clk;
  logic amp_clk;
  logic power_clk;
  logic ratio_write;
  logic amp_write;
  logic power_write;

  assign ratio_write = write_word && phase_word == WORD_RATIO;
  assign amp_write = write_word && phase_word == WORD_AMP_THRESHOLD;
  assign power_write = write_word && phase_word == WORD_POWER_THRESHOLD;

  wf_clk_gate u_ratio_gate (.clk(clk), .enable(ratio_write), .test_enable(scan_en), .gated_clk(ratio_clk));
  wf_clk_gate u_amp_gate (.clk(clk), .enable(amp_write), .test_enable(scan_en), .gated_clk(amp_clk));
  wf_clk_gate u_power_gate (.clk(clk), .enable(power_write), .test_enable(scan_en), .gated_clk(power_clk));

  always_ff @(posedge ratio_clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio <= '0;
    end else begin
      ratio <= ahb_hwdata[15:0];
    end
  end

  always_ff @(posedge amp_clk or negedge rst_n) begin
    if (!rst_n) begin
      amp_threshold <= '0;
    end else begin
      amp_threshold <= ahb_hwdata;
    end
  end

  always_ff @(posedge power_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_threshold <= '0;
    end else begin
      power_threshold <= ahb_hwdata;
    end
  end

  // BASIS TABLE
  for (genvar entry = 0; entry < BASIS_ENTRIES; entry++) begin : gen_basis
    logic entry_clk;
    logic entry_write;
    logic [15:0] value;

    assign entry_write = write_word && phase_word == 7'(CFG_BASIS_BASE + entry);

    wf_clk_gate u_gate (.clk(clk), .enable(entry_write), .test_enable(scan_en), .gated_clk(entry_clk));

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= ahb_hwdata[15:0];
      end
    end

    assign basis[entry] = value;
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (phase_word[6]) begin
      read_value[15:0] = basis[phase_word[5:0]];
    end else begin
      case (phase_word)
        WORD_CTRL: read_value[0] = ctrl_enable;
        WORD_STATUS: read_value[3:0] = {status_run, status_core_reset, status_idle, status_pending};
        WORD_ERROR: read_value[1:0] = error_bits;
        WORD_ENS_LEN: read_value[4:0] = ens_len;
        WORD_MAX_ORDER: read_value[1:0] = max_order;
        WORD_RATIO: read_value[15:0] = ratio;
        WORD_AMP_THRESHOLD: read_value = amp_threshold;
        WORD_POWER_THRESHOLD: read_value = power_threshold;
        WORD_OUT_SHIFT: read_value[3:0] = out_shift;
        default: read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end else if (phase == PHASE_READ_WAIT) begin
      ahb_hrdata <= read_value;
    end
  end

  // TRANSFER SOURCE
  always_comb begin
    transfer_data = '0;
    if (transfer_index[6]) begin
      transfer_data[15:0] = basis[transfer_index[5:0]];
    end else begin
      case (transfer_index)
        CFG_ENS_LEN: transfer_data[4:0] = ens_len;
        CFG_MAX_ORDER: transfer_data[1:0] = max_order;
        CFG_RATIO: transfer_data[15:0] = ratio;
        CFG_AMP_THRESHOLD: transfer_data = amp_threshold;
        CFG_POWER_THRESHOLD: transfer_data = power_threshold;
        CFG_OUT_SHIFT: transfer_data[3:0] = out_shift;
        default: transfer_data = '0;
      endcase
    end
  end

endmodule
