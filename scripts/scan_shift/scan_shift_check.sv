// Shifts a pseudo-random pattern through every scan chain and checks each chain's length.
`timescale 1ns / 1ps

module scan_shift_check #(
  parameter int CHAINS = 4,
  parameter int MAX_LENGTH = 8192
) (
  input  logic clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int WINDOW = 128;                    // bits compared beyond the longest chain
  localparam int LEAST_MATCH = 32;                // bits that fix a delay, twice the pattern register
  localparam int MAX_CYCLES = MAX_LENGTH + WINDOW;

  int expected [CHAINS];
  int cycles;
  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES + 1];
  logic [15:0] lfsr [CHAINS];

  // EXPECTED LENGTHS
  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $fatal(1, "scan shift: no +length%0d for chain %0d", chain, chain);
      end
      if (expected[chain] < 1 || expected[chain] > MAX_LENGTH) begin
        $fatal(1, "scan shift: chain %0d length %0d is outside 1 to %0d", chain, expected[chain], MAX_LENGTH);
      end
      longest = (expected[chain] > longest) ? expected[chain] : longest;
    end
    cycles = longest + WINDOW;
  end

  // SHIFT
  // The pattern changes on the falling edge and the chain output is sampled
  // there, so that sample p holds what the last flop took at rising edge p.
  initial begin
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hACE1 ^ 16'(chain * 16'h1357);
    end
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (cycle > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          seen[chain][cycle] = scan_out[chain];
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      end
    end
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen[chain][cycles] = scan_out[chain];
    end
    check();
  end

  // LENGTH OF EACH CHAIN
  // The measured length is the shortest delay at which the output repeats the
  // input without a break up to the last sample. A chain up to WINDOW minus
  // LEAST_MATCH flops too long is still measured.
  function automatic int measured_length(int chain);
    for (int delay = 1; delay <= cycles - LEAST_MATCH; delay++) begin
      bit match;
      match = 1'b1;
      for (int sample = delay; sample <= cycles && match; sample++) begin
        match = (seen[chain][sample] === sent[chain][sample - delay]);
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  task automatic check();
    int failures;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int unknown;
      length = measured_length(chain);
      unknown = 0;
      for (int sample = expected[chain]; sample <= cycles; sample++) begin
        unknown += $isunknown(seen[chain][sample]);
      end
      if (length == expected[chain]) begin
        $display("scan shift: chain %0d length %0d, as expected", chain, length);
      end else if (length < 0) begin
        $error("scan shift: chain %0d is broken, no delay up to %0d repeats the input (%0d unknown samples after %0d)",
               chain, cycles - LEAST_MATCH, unknown, expected[chain]);
        failures++;
      end else begin
        $error("scan shift: chain %0d length %0d, expected %0d", chain, length, expected[chain]);
        failures++;
      end
    end
    if (failures > 0) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  endtask

endmodule
