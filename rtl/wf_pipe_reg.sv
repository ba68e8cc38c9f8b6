// Skid register for a valid/ready link, with registered ready.
module wf_pipe_reg #(
  parameter int WIDTH = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic skid_valid;
  logic [WIDTH-1:0] skid_data;

  // MAIN REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else if (out_ready || !out_valid) begin
      out_valid <= in_ready ? in_valid : skid_valid;
      out_data <= in_ready ? in_data : skid_data;
    end
  end

  // SKID REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_data <= '0;
    end else if (in_ready && in_valid && out_valid && !out_ready) begin
      skid_valid <= 1'b1;
      skid_data <= in_data;
    end else if (out_ready || !out_valid) begin
      skid_valid <= 1'b0;
    end
  end

  assign in_ready = !skid_valid;

endmodule
