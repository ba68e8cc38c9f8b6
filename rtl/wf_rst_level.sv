// Level of another domain's reset, asserted into a capture flop and released through two local flops.
module wf_rst_level (
  input  logic clk,
  input  logic rst_n,
  input  logic other_rst_n,
  output logic other_in_reset
);

  logic capture;
  logic meta;

  // CAPTURE STAGE
  // Only this flop sees the other reset asynchronously; its output is never used directly.
  always_ff @(posedge clk or negedge other_rst_n) begin
    if (!other_rst_n) begin
      capture <= 1'b1;
    end else begin
      capture <= 1'b0;
    end
  end

  // LOCAL STAGES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b1;
      other_in_reset <= 1'b1;
    end else begin
      meta <= capture;
      other_in_reset <= meta;
    end
  end

endmodule
