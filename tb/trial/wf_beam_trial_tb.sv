// Partition check of the amplitude test switch in RATIO bit 31.
`timescale 1ns / 1ps

module wf_beam_trial_tb;

  localparam int GATES = wf_pkg::GATES;
  localparam int PULSES = 16;
  localparam logic [6:0] CFG_RATIO = wf_pkg::CFG_RATIO;
  localparam logic [6:0] CFG_AMP_THRESHOLD = wf_pkg::CFG_AMP_THRESHOLD;
  localparam logic [6:0] CFG_POWER_THRESHOLD = wf_pkg::CFG_POWER_THRESHOLD;
  localparam int WATCHDOG_CYCLES = 200000;

  // CLOCK AND RESET
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;

  always #4.1665 clk_core = ~clk_core;

  // DESIGN
  logic in_valid = 1'b0;
  logic in_ready;
  logic [31:0] in_data = '0;
  logic in_first_gate = 1'b0;
  logic in_first_pulse = 1'b0;
  logic in_commit = 1'b0;
  logic cfg_valid = 1'b0;
  logic [6:0] cfg_addr = '0;
  logic [31:0] cfg_data = '0;
  logic sts_idle;
  logic out_valid;
  logic [31:0] out_data;
  logic out_last;
  logic out_first;
  logic [3:0] scan_out;

  wf_beam dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_first_gate(in_first_gate),
    .in_first_pulse(in_first_pulse),
    .in_commit(in_commit),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .sts_idle(sts_idle),
    .out_valid(out_valid),
    .out_ready(1'b1),
    .out_data(out_data),
    .out_last(out_last),
    .out_first(out_first),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

  // FAILURE AND WATCHDOG
  string step = "reset";
  int cycle = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL %s (%s, %.3f ns)", message, step, $realtime);
    $error("%s", message);
    $finish;
  endtask

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog");
    end
  end

  // RESULT SINK
  // Beat 0 of every gate carries the blood flag in bit 31.
  int beat = 0;
  int results = 0;
  int flagged = 0;

  always @(posedge clk_core) begin
    if (rst_core_n && out_valid) begin
      if ($isunknown({out_data, out_last, out_first})) begin
        fail("result beat unknown");
      end
      if (out_last !== (beat == 2)) begin
        fail($sformatf("out_last %b on beat %0d", out_last, beat));
      end
      if (beat == 0) begin
        flagged <= flagged + int'(out_data[31]);
      end
      if (beat == 2) begin
        beat <= 0;
        results <= results + 1;
      end else begin
        beat <= beat + 1;
      end
    end
  end

  // CONFIGURATION PORT
  task automatic configure(input logic [6:0] address, input logic [31:0] data);
    @(negedge clk_core);
    cfg_valid = 1'b1;
    cfg_addr = address;
    cfg_data = data;
    @(negedge clk_core);
    cfg_valid = 1'b0;
    repeat (4) @(negedge clk_core);
  endtask

  // SAMPLE SOURCE
  // Signals change at the falling edge, and a beat is taken at the rising edge that finds in_ready high.
  task automatic send(input logic [31:0] data, input logic first_gate, input logic first_pulse, input logic commit);
    in_valid = 1'b1;
    in_data = data;
    in_first_gate = first_gate;
    in_first_pulse = first_pulse;
    in_commit = commit;
    while (in_ready !== 1'b1) begin
      @(negedge clk_core);
    end
    @(negedge clk_core);
    in_valid = 1'b0;
    in_commit = 1'b0;
  endtask

  task automatic send_line();
    logic [15:0] sample_i;
    logic [15:0] sample_q;
    @(negedge clk_core);
    for (int pulse = 0; pulse < PULSES; pulse++) begin
      for (int gate = 0; gate < GATES; gate++) begin
        sample_i = 16'($urandom_range(0, 8191)) - 16'd4096;
        sample_q = 16'($urandom_range(0, 8191)) - 16'd4096;
        send({sample_i, sample_q}, gate == 0, pulse == 0, 1'b0);
      end
    end
    send('0, 1'b0, 1'b0, 1'b1);
  endtask

  // One line, then the count of its gates with the blood flag set
  task automatic run_line(input string name, input int expected_flags);
    int first_result;
    int first_flags;
    step = name;
    first_result = results;
    first_flags = flagged;
    send_line();
    while (results < first_result + GATES) begin
      @(posedge clk_core);
    end
    repeat (2) @(posedge clk_core);
    $display("%s: %0d of %0d gates flagged", name, flagged - first_flags, GATES);
    if (flagged - first_flags != expected_flags) begin
      fail($sformatf("%0d gates flagged, expected %0d", flagged - first_flags, expected_flags));
    end
  endtask

  // SEQUENCE
  initial begin
    repeat (5) @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    repeat (10) @(posedge clk_core);

    // The amplitude test alone flags every gate at the highest threshold.
    configure(CFG_AMP_THRESHOLD, 32'hFFFF_FFFF);
    run_line("amplitude test on", GATES);

    configure(CFG_RATIO, 32'h8000_0000);
    run_line("amplitude test off", 0);

    configure(CFG_POWER_THRESHOLD, 32'hFFFF_FFFF);
    run_line("power test with the amplitude test off", GATES);

    configure(CFG_RATIO, 32'h0000_0000);
    configure(CFG_POWER_THRESHOLD, 32'h0000_0000);
    run_line("amplitude test on again", GATES);

    if (beat != 0) begin
      fail("result cut short");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
