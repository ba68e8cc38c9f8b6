// Result merge from the four partitions in fixed beam order onto the result link.
module wf_merge
  import wf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [BEAMS-1:0] beam_valid,
  output logic [BEAMS-1:0] beam_ready,
  input  logic [BEAMS-1:0][31:0] beam_data,
  input  logic [BEAMS-1:0] beam_last,
  input  logic [BEAMS-1:0] beam_first,

  output logic res_valid,
  input  logic res_ready,
  output logic [31:0] res_data,
  output logic res_last,
  output logic res_first,

  output logic idle
);

  // Beat: {first, last, data}
  localparam int BEAT_W = 34;

  logic [1:0] current;
  logic output_ready;
  logic [BEAMS-1:0] centre_valid;
  logic [BEAMS-1:0][BEAT_W-1:0] centre_beat;
  logic [BEAMS-1:0] far_empty;
  logic [BEAMS-1:0] centre_empty;

  // STAGES PER BEAM
  for (genvar b = 0; b < BEAMS; b++) begin : gen_beam
    logic far_valid;
    logic far_ready;
    logic [BEAT_W-1:0] far_beat;
    logic centre_ready;
    logic centre_in_ready;

    // Stage below the partition
    wf_pipe_reg #(.WIDTH(BEAT_W)) u_far (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(beam_valid[b]),
      .in_ready(beam_ready[b]),
      .in_data({beam_first[b], beam_last[b], beam_data[b]}),
      .out_valid(far_valid),
      .out_ready(far_ready),
      .out_data(far_beat)
    );

    // Stage at the output register, at the south centre
    wf_pipe_reg #(.WIDTH(BEAT_W)) u_centre (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(far_valid),
      .in_ready(centre_in_ready),
      .in_data(far_beat),
      .out_valid(centre_valid[b]),
      .out_ready(centre_ready),
      .out_data(centre_beat[b])
    );

    assign far_ready = centre_in_ready;
    assign centre_ready = output_ready && (current == 2'(b));
    assign far_empty[b] = !far_valid && beam_ready[b];
    assign centre_empty[b] = !centre_valid[b] && centre_in_ready;
  end

  // FIXED ORDER
  logic [BEAT_W-1:0] selected_beat;
  logic selected_valid;
  logic selected_last;
  logic [BEAT_W-1:0] output_beat;
  logic output_busy;

  assign selected_beat = centre_beat[current];
  assign selected_valid = centre_valid[current];
  assign selected_last = selected_beat[32];

  // Only beam 0 keeps its first flag, so res_first marks gate 0 of beam 0.
  assign output_beat = {selected_beat[33] && (current == 2'd0), selected_beat[32:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
    end else if (selected_valid && output_ready && selected_last) begin
      current <= current + 2'd1;
    end
  end

  // OUTPUT REGISTER
  logic [BEAT_W-1:0] result_beat;

  wf_pipe_reg #(.WIDTH(BEAT_W)) u_output (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(selected_valid),
    .in_ready(output_ready),
    .in_data(output_beat),
    .out_valid(res_valid),
    .out_ready(res_ready),
    .out_data(result_beat)
  );

  assign {res_first, res_last, res_data} = result_beat;

  // IDLE STATUS
  assign output_busy = res_valid || !output_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !output_busy && (&far_empty) && (&centre_empty);
    end
  end

endmodule
