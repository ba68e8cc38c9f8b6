// Result merge from the four partitions in fixed beam order onto the result link.
module wf_merge
  import wf_pkg::*;
(
  input  logic clk,
  input  logic rst_core_n,                        // raw pin, only into the reset synchronizers
  input  logic scan_mode,

  input  logic [BEAMS-1:0] beam_valid,
  output logic [BEAMS-1:0] beam_ready,
  input  logic [BEAMS-1:0][31:0] beam_data,
  input  logic [BEAMS-1:0] beam_last,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [BEAMS-1:0] beam_first,            // only beam 0's flag is kept
  // verilator lint_on UNUSEDSIGNAL

  output logic res_valid,
  input  logic res_ready,
  output logic [31:0] res_data,
  output logic res_last,
  output logic res_first,

  output logic idle
);

  // Beat: {first, last, data}, or {last, data} where no first flag is carried
  localparam int BEAT_W = 34;
  localparam int PLAIN_W = 33;

  // RESETS
  // Each group of stages has its own reset synchronizer, placed with it, so that no synchronized
  // reset runs along the band. Groups may leave reset a cycle apart. That is safe because the
  // partitions send no result until a line has been taken in, which waits for the reload after
  // the reset, microseconds later.
  logic rst_n;                                    // fixed order, output register and centre stages
  logic west_near_rst_n;
  logic west_far_rst_n;
  logic east_near_rst_n;
  logic east_far_rst_n;

  wf_rst_sync u_centre_rst_sync (.clk(clk), .rst_n_in(rst_core_n), .scan_mode(scan_mode), .rst_n_out(rst_n));
  wf_rst_sync u_west_near_rst_sync (.clk(clk), .rst_n_in(rst_core_n), .scan_mode(scan_mode), .rst_n_out(west_near_rst_n));
  wf_rst_sync u_west_far_rst_sync (.clk(clk), .rst_n_in(rst_core_n), .scan_mode(scan_mode), .rst_n_out(west_far_rst_n));
  wf_rst_sync u_east_near_rst_sync (.clk(clk), .rst_n_in(rst_core_n), .scan_mode(scan_mode), .rst_n_out(east_near_rst_n));
  wf_rst_sync u_east_far_rst_sync (.clk(clk), .rst_n_in(rst_core_n), .scan_mode(scan_mode), .rst_n_out(east_far_rst_n));

  // WEST CHAIN
  // The stage below P1 joins P0's results and its own, one whole result from each in turn.
  // Only beam 0 keeps its first flag, so res_first marks gate 0 of beam 0 and the east chain
  // carries none.
  logic west_far_valid;
  logic west_far_ready;
  logic [BEAT_W-1:0] west_far_beat;
  logic west_near_valid;
  logic west_near_ready;
  logic [PLAIN_W-1:0] west_near_beat;
  logic west_turn;                                // 0: beam 0, 1: beam 1
  logic west_pick_valid;
  logic [BEAT_W-1:0] west_pick_beat;
  logic west_join_in_ready;
  logic west_join_valid;
  logic west_join_ready;
  logic [BEAT_W-1:0] west_join_beat;
  logic west_centre_valid;
  logic west_centre_ready;
  logic west_centre_in_ready;
  logic [BEAT_W-1:0] west_centre_beat;

  // Stage below P0
  wf_pipe_reg #(.WIDTH(BEAT_W)) u_west_far (
    .clk(clk),
    .rst_n(west_far_rst_n),
    .in_valid(beam_valid[0]),
    .in_ready(beam_ready[0]),
    .in_data({beam_first[0], beam_last[0], beam_data[0]}),
    .out_valid(west_far_valid),
    .out_ready(west_far_ready),
    .out_data(west_far_beat)
  );

  // Stages below P1
  wf_pipe_reg #(.WIDTH(PLAIN_W)) u_west_near (
    .clk(clk),
    .rst_n(west_near_rst_n),
    .in_valid(beam_valid[1]),
    .in_ready(beam_ready[1]),
    .in_data({beam_last[1], beam_data[1]}),
    .out_valid(west_near_valid),
    .out_ready(west_near_ready),
    .out_data(west_near_beat)
  );

  assign west_pick_valid = west_turn ? west_near_valid : west_far_valid;
  assign west_pick_beat = west_turn ? {1'b0, west_near_beat} : west_far_beat;
  assign west_far_ready = west_join_in_ready && !west_turn;
  assign west_near_ready = west_join_in_ready && west_turn;

  always_ff @(posedge clk or negedge west_near_rst_n) begin
    if (!west_near_rst_n) begin
      west_turn <= 1'b0;
    end else if (west_pick_valid && west_join_in_ready && west_pick_beat[BEAT_W-2]) begin
      west_turn <= !west_turn;
    end
  end

  wf_pipe_reg #(.WIDTH(BEAT_W)) u_west_near_join (
    .clk(clk),
    .rst_n(west_near_rst_n),
    .in_valid(west_pick_valid),
    .in_ready(west_join_in_ready),
    .in_data(west_pick_beat),
    .out_valid(west_join_valid),
    .out_ready(west_join_ready),
    .out_data(west_join_beat)
  );

  // Stage at the output register, at the south centre
  wf_pipe_reg #(.WIDTH(BEAT_W)) u_west_centre (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(west_join_valid),
    .in_ready(west_centre_in_ready),
    .in_data(west_join_beat),
    .out_valid(west_centre_valid),
    .out_ready(west_centre_ready),
    .out_data(west_centre_beat)
  );

  assign west_join_ready = west_centre_in_ready;

  // EAST CHAIN
  // The stage below P2 joins its own results and P3's, one whole result from each in turn.
  logic east_far_valid;
  logic east_far_ready;
  logic [PLAIN_W-1:0] east_far_beat;
  logic east_near_valid;
  logic east_near_ready;
  logic [PLAIN_W-1:0] east_near_beat;
  logic east_turn;                                // 0: beam 2, 1: beam 3
  logic east_pick_valid;
  logic [PLAIN_W-1:0] east_pick_beat;
  logic east_join_in_ready;
  logic east_join_valid;
  logic east_join_ready;
  logic [PLAIN_W-1:0] east_join_beat;
  logic east_centre_valid;
  logic east_centre_ready;
  logic east_centre_in_ready;
  logic [PLAIN_W-1:0] east_centre_beat;

  // Stage below P3
  wf_pipe_reg #(.WIDTH(PLAIN_W)) u_east_far (
    .clk(clk),
    .rst_n(east_far_rst_n),
    .in_valid(beam_valid[3]),
    .in_ready(beam_ready[3]),
    .in_data({beam_last[3], beam_data[3]}),
    .out_valid(east_far_valid),
    .out_ready(east_far_ready),
    .out_data(east_far_beat)
  );

  // Stages below P2
  wf_pipe_reg #(.WIDTH(PLAIN_W)) u_east_near (
    .clk(clk),
    .rst_n(east_near_rst_n),
    .in_valid(beam_valid[2]),
    .in_ready(beam_ready[2]),
    .in_data({beam_last[2], beam_data[2]}),
    .out_valid(east_near_valid),
    .out_ready(east_near_ready),
    .out_data(east_near_beat)
  );

  assign east_pick_valid = east_turn ? east_far_valid : east_near_valid;
  assign east_pick_beat = east_turn ? east_far_beat : east_near_beat;
  assign east_near_ready = east_join_in_ready && !east_turn;
  assign east_far_ready = east_join_in_ready && east_turn;

  always_ff @(posedge clk or negedge east_near_rst_n) begin
    if (!east_near_rst_n) begin
      east_turn <= 1'b0;
    end else if (east_pick_valid && east_join_in_ready && east_pick_beat[PLAIN_W-1]) begin
      east_turn <= !east_turn;
    end
  end

  wf_pipe_reg #(.WIDTH(PLAIN_W)) u_east_near_join (
    .clk(clk),
    .rst_n(east_near_rst_n),
    .in_valid(east_pick_valid),
    .in_ready(east_join_in_ready),
    .in_data(east_pick_beat),
    .out_valid(east_join_valid),
    .out_ready(east_join_ready),
    .out_data(east_join_beat)
  );

  // Stage at the output register, at the south centre
  wf_pipe_reg #(.WIDTH(PLAIN_W)) u_east_centre (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(east_join_valid),
    .in_ready(east_centre_in_ready),
    .in_data(east_join_beat),
    .out_valid(east_centre_valid),
    .out_ready(east_centre_ready),
    .out_data(east_centre_beat)
  );

  assign east_join_ready = east_centre_in_ready;

  // FIXED ORDER
  // Two results from the west chain, then two from the east
  logic [1:0] current;
  logic output_ready;
  logic selected_valid;
  logic [BEAT_W-1:0] selected_beat;

  assign selected_valid = current[1] ? east_centre_valid : west_centre_valid;
  assign selected_beat = current[1] ? {1'b0, east_centre_beat} : west_centre_beat;
  assign west_centre_ready = output_ready && !current[1];
  assign east_centre_ready = output_ready && current[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
    end else if (selected_valid && output_ready && selected_beat[BEAT_W-2]) begin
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
    .in_data(selected_beat),
    .out_valid(res_valid),
    .out_ready(res_ready),
    .out_data(result_beat)
  );

  assign {res_first, res_last, res_data} = result_beat;

  // IDLE STATUS
  logic stages_empty;
  logic output_busy;

  // Main registers, then skid registers
  assign stages_empty = !west_far_valid && !west_near_valid && !west_join_valid && !west_centre_valid
                     && !east_far_valid && !east_near_valid && !east_join_valid && !east_centre_valid
                     && (&beam_ready) && west_join_in_ready && west_centre_in_ready && east_join_in_ready && east_centre_in_ready;
  assign output_busy = res_valid || !output_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !output_busy && stages_empty;
    end
  end

endmodule
