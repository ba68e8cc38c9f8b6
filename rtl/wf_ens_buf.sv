// Ping-pong ensemble buffer with the corner-turn write addressing and the read data registers.
module wf_ens_buf
  import wf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // captured input beat
  input  logic beat_valid,
  input  logic beat_commit,
  input  logic beat_line_start,
  input  logic [31:0] beat_data,
  output logic in_ready,

  // processing side
  output logic line_start,
  input  logic line_read_done,
  input  logic read_valid,
  input  logic [6:0] read_gate,
  input  logic [2:0] read_word,
  output logic word_valid,
  output logic [2:0] word_index,
  output logic [63:0] word_data,

  output logic idle
);

  // FILL CONTROL
  logic fill_half;
  logic committed;
  logic process_busy;
  logic swap;

  logic skid_valid;
  logic skid_commit;
  logic skid_line_start;
  logic [31:0] skid_data;

  logic pending_valid;
  logic pending_commit;
  logic pending_line_start;
  logic [31:0] pending_data;
  logic consume;
  logic write_sample;
  logic skid_load;
  logic skid_valid_next;
  logic committed_next;

  logic [3:0] fill_pulse;
  logic [6:0] fill_gate;
  logic [3:0] write_pulse;
  logic [6:0] write_gate;

  assign pending_valid = skid_valid || beat_valid;
  assign pending_commit = skid_valid ? skid_commit : beat_commit;
  assign pending_line_start = skid_valid ? skid_line_start : beat_line_start;
  assign pending_data = skid_valid ? skid_data : beat_data;

  // A committed half takes no samples until the swap, so the beat waits in the skid register.
  assign consume = pending_valid && !committed;
  assign write_sample = consume && !pending_commit;
  assign skid_load = beat_valid && !skid_valid && committed;
  assign swap = committed && !process_busy;

  always_comb begin
    skid_valid_next = skid_valid;
    if (skid_load) begin
      skid_valid_next = 1'b1;
    end else if (consume) begin
      skid_valid_next = 1'b0;
    end
  end

  always_comb begin
    committed_next = committed;
    if (swap) begin
      committed_next = 1'b0;
    end else if (consume && pending_commit) begin
      committed_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_commit <= 1'b0;
      skid_line_start <= 1'b0;
      committed <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      if (skid_load) begin
        skid_commit <= beat_commit;
        skid_line_start <= beat_line_start;
      end
      committed <= committed_next;
      // Ready is registered, so one more beat can arrive after a commit. The skid register takes it.
      in_ready <= !committed_next && !skid_valid_next && !(beat_valid && beat_commit);
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data <= beat_data;
    end
  end

  // FILL POINTER
  assign write_pulse = pending_line_start ? 4'd0 : fill_pulse;
  assign write_gate = pending_line_start ? 7'd0 : fill_gate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_pulse <= '0;
      fill_gate <= '0;
    end else if (write_sample) begin
      fill_gate <= write_gate + 7'd1;
      if (write_gate == 7'(GATES - 1)) begin
        fill_pulse <= write_pulse + 4'd1;
      end else begin
        fill_pulse <= write_pulse;
      end
    end
  end

  // PING-PONG CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_half <= 1'b0;
      process_busy <= 1'b0;
      line_start <= 1'b0;
    end else begin
      line_start <= swap;
      if (swap) begin
        fill_half <= !fill_half;
        process_busy <= 1'b1;
      end else if (line_read_done) begin
        process_busy <= 1'b0;
      end
    end
  end

  // MACRO INPUT REGISTERS
  logic [3:0] macro_enable;
  logic [3:0] macro_write;
  logic [3:0][8:0] macro_addr;
  logic [31:0] macro_sample;
  logic macro_high;
  logic [1:0] write_macro;
  logic [1:0] read_macro;

  assign write_macro = {fill_half, write_gate[6]};
  assign read_macro = {!fill_half, read_gate[6]};

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro_input
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        macro_enable[macro] <= 1'b0;
        macro_write[macro] <= 1'b0;
        macro_addr[macro] <= '0;
      end else if (write_sample && write_macro == 2'(macro)) begin
        macro_enable[macro] <= 1'b1;
        macro_write[macro] <= 1'b1;
        macro_addr[macro] <= {write_gate[5:0], write_pulse[3:1]};
      end else if (read_valid && read_macro == 2'(macro)) begin
        macro_enable[macro] <= 1'b1;
        macro_write[macro] <= 1'b0;
        macro_addr[macro] <= {read_gate[5:0], read_word};
      end else begin
        macro_enable[macro] <= 1'b0;
        macro_write[macro] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_sample) begin
      macro_sample <= pending_data;
      macro_high <= write_pulse[0];
    end
  end

  // SRAM MACROS
  logic [63:0] write_word;
  logic [63:0] write_mask;
  logic [3:0][63:0] macro_rdata;

  assign write_word = {macro_sample, macro_sample};
  assign write_mask = {{32{macro_high}}, {32{!macro_high}}};

  wf_sram_512x64 u_sram0 (
    .clk(clk),
    .enable(macro_enable[0]),
    .write(macro_write[0]),
    .addr(macro_addr[0]),
    .wdata(write_word),
    .wmask(write_mask),
    .rdata(macro_rdata[0])
  );

  wf_sram_512x64 u_sram1 (
    .clk(clk),
    .enable(macro_enable[1]),
    .write(macro_write[1]),
    .addr(macro_addr[1]),
    .wdata(write_word),
    .wmask(write_mask),
    .rdata(macro_rdata[1])
  );

  wf_sram_512x64 u_sram2 (
    .clk(clk),
    .enable(macro_enable[2]),
    .write(macro_write[2]),
    .addr(macro_addr[2]),
    .wdata(write_word),
    .wmask(write_mask),
    .rdata(macro_rdata[2])
  );

  wf_sram_512x64 u_sram3 (
    .clk(clk),
    .enable(macro_enable[3]),
    .write(macro_write[3]),
    .addr(macro_addr[3]),
    .wdata(write_word),
    .wmask(write_mask),
    .rdata(macro_rdata[3])
  );

  // READ DATA REGISTERS
  // DOUT goes straight into these registers. Each clock gate opens the cycle after its macro was read.
  logic [3:0] read_capture;
  logic [3:0][63:0] read_data;

  for (genvar macro = 0; macro < 4; macro++) begin : g_read_data
    logic capture_clk;
    logic [63:0] captured;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_capture[macro] <= 1'b0;
      end else begin
        read_capture[macro] <= macro_enable[macro] && !macro_write[macro];
      end
    end

    wf_clk_gate u_gate (
      .clk(clk),
      .enable(read_capture[macro]),
      .test_enable(scan_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= macro_rdata[macro];
    end

    assign read_data[macro] = captured;
  end

  // READ TAGS
  logic [2:0] tag_valid;
  logic [2:0][2:0] tag_word;
  logic [2:0][1:0] tag_macro;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_word <= '0;
      tag_macro <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], read_valid};
      tag_word <= {tag_word[1:0], read_word};
      tag_macro <= {tag_macro[1:0], read_macro};
    end
  end

  assign word_valid = tag_valid[2];
  assign word_index = tag_word[2];
  assign word_data = read_data[tag_macro[2]];

  // STATUS
  assign idle = !committed && !process_busy && !skid_valid && !beat_valid;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(beat_valid && skid_valid))
    else $error("input beat arrived while the skid register was full");

  assert property (@(posedge clk) disable iff (!rst_n)
    !(write_sample && read_valid && write_macro == read_macro))
    else $error("read and write on the same macro");

endmodule
