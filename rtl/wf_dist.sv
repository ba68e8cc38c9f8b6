// Beamformer input register, line acceptance and distribution to the partitions.
module wf_dist
  import wf_pkg::*;
(
  input  logic clk,
  input  logic rst_core_n,                        // raw pin, only into the reset synchronizers
  input  logic scan_mode,
  input  logic run,                               // ENABLE level seen by the core
  input  logic cfg_valid,                         // broadcast as it passes the input register
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [4:0] cfg_data,

  input  logic bf_valid,
  output logic bf_ready,
  input  logic [31:0] bf_data,
  input  logic [1:0] bf_beam,
  input  logic bf_first_gate,
  input  logic bf_first_pulse,

  output logic [BEAMS-1:0] beam_valid,
  input  logic [BEAMS-1:0] beam_ready,
  output logic [BEAMS-1:0][31:0] beam_data,
  output logic [BEAMS-1:0] beam_first_gate,
  output logic [BEAMS-1:0] beam_first_pulse,
  output logic [BEAMS-1:0] beam_commit,

  output logic marker_toggle,
  output logic beam_order_toggle,
  output logic idle
);

  // Beat to a partition: {commit, first_gate, first_pulse, data}
  localparam int BEAT_W = 35;
  localparam int ENTRY_W = 36;
  // Beat on a side bus, with the low bit of the beam
  localparam int BUS_W = 36;

  // RESETS
  // Each group of stages has its own reset synchronizer, placed with it, so that no synchronized
  // reset runs along the band. Groups may leave reset a cycle apart. That is safe because nothing
  // enters the buses until the reload after the reset has finished, microseconds later.
  logic rst_n;                                    // input register, line check and centre stages
  logic west_near_rst_n;
  logic west_far_rst_n;
  logic east_near_rst_n;
  logic east_far_rst_n;

  wf_rst_sync u_centre_rst_sync (.clk(clk), .rst_n_in(rst_core_n), .scan_mode(scan_mode), .rst_n_out(rst_n));
  wf_rst_sync u_west_near_rst_sync (.clk(clk), .rst_n_in(rst_core_n), .scan_mode(scan_mode), .rst_n_out(west_near_rst_n));
  wf_rst_sync u_west_far_rst_sync (.clk(clk), .rst_n_in(rst_core_n), .scan_mode(scan_mode), .rst_n_out(west_far_rst_n));
  wf_rst_sync u_east_near_rst_sync (.clk(clk), .rst_n_in(rst_core_n), .scan_mode(scan_mode), .rst_n_out(east_near_rst_n));
  wf_rst_sync u_east_far_rst_sync (.clk(clk), .rst_n_in(rst_core_n), .scan_mode(scan_mode), .rst_n_out(east_far_rst_n));

  // INPUT REGISTER
  logic [ENTRY_W-1:0] pin_sample;
  logic accept;
  logic head_valid;
  logic [ENTRY_W-1:0] head;
  logic skid_valid;
  logic [ENTRY_W-1:0] skid;
  logic skid_valid_next;
  logic head_take;

  assign pin_sample = {bf_beam, bf_first_gate, bf_first_pulse, bf_data};
  assign accept = bf_valid && bf_ready;

  always_comb begin
    skid_valid_next = skid_valid;
    if (!run) begin
      skid_valid_next = 1'b0;
    end else if (accept && head_valid && !head_take) begin
      skid_valid_next = 1'b1;
    end else if (head_take || !head_valid) begin
      skid_valid_next = 1'b0;
    end
  end

  // Samples still held when the core loses ENABLE belong to a dropped line and are flushed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head <= '0;
      skid_valid <= 1'b0;
      skid <= '0;
      bf_ready <= 1'b0;
    end else begin
      if (!run) begin
        head_valid <= 1'b0;
      end else if (head_take || !head_valid) begin
        head_valid <= skid_valid || accept;
        head <= skid_valid ? skid : pin_sample;
      end
      if (accept && head_valid && !head_take) begin
        skid <= pin_sample;
      end
      skid_valid <= skid_valid_next;
      bf_ready <= run && !skid_valid_next;
    end
  end

  // LINE CHECK
  logic [1:0] head_beam;
  logic head_first_gate;
  logic head_first_pulse;
  logic [31:0] head_data;
  logic in_line;
  logic commit_pending;
  logic [3:0] pulse;
  logic [6:0] gate;
  logic [1:0] beam;
  logic [3:0] last_pulse;
  logic line_start;
  logic beam_error;
  logic marker_error;
  logic line_error;
  logic start_new;
  logic forward;
  logic last_sample;
  logic commit_push;
  logic west_ready;
  logic east_ready;

  assign {head_beam, head_first_gate, head_first_pulse, head_data} = head;
  assign line_start = head_first_gate && head_first_pulse && (head_beam == 2'd0);
  assign beam_error = in_line && (head_beam != beam);
  assign marker_error = in_line && ((head_first_gate != (gate == 7'd0)) || (head_first_pulse != (pulse == 4'd0)));
  assign line_error = beam_error || marker_error;
  assign start_new = line_start && (!in_line || line_error);
  assign forward = (in_line && !line_error) || start_new;
  assign last_sample = in_line && !line_error && (pulse == last_pulse) && (gate == 7'(GATES - 1)) && (beam == 2'd3);

  // A forwarded sample always goes to its own beam, since a line start is beam 0.
  assign head_take = head_valid && !commit_pending && (!forward || (head_beam[1] ? east_ready : west_ready));
  assign commit_push = commit_pending && west_ready && east_ready;

  // Core copy of ENS_LEN, kept as the last pulse index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_pulse <= 4'(ENS_LEN_RESET - 5'd1);
    end else if (cfg_valid && cfg_addr == CFG_ENS_LEN) begin
      last_pulse <= 4'(cfg_data - 5'd1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_line <= 1'b0;
      commit_pending <= 1'b0;
      pulse <= '0;
      gate <= '0;
      beam <= '0;
    end else begin
      if (commit_push) begin
        commit_pending <= 1'b0;
      end

      if (!run) begin
        in_line <= 1'b0;
      end else if (head_take) begin
        if (start_new) begin
          in_line <= 1'b1;
          pulse <= '0;
          gate <= '0;
          beam <= 2'd1;
        end else if (last_sample) begin
          in_line <= 1'b0;
          commit_pending <= 1'b1;
        end else if (line_error) begin
          in_line <= 1'b0;
        end else if (in_line) begin
          beam <= beam + 2'd1;
          if (beam == 2'd3) begin
            gate <= gate + 7'd1;
            if (gate == 7'(GATES - 1)) begin
              pulse <= pulse + 4'd1;
            end
          end
        end
      end
    end
  end

  // ERROR TOGGLES
  // Toggles change at most once every eight cycles so that the slower clk_fabric sees each one;
  // events in between merge, which the sticky error bits allow.
  logic marker_waiting;
  logic beam_order_waiting;
  logic marker_flip;
  logic beam_order_flip;
  logic [2:0] toggle_spacing;
  logic toggle_allowed;

  assign toggle_allowed = (toggle_spacing == 3'd0);
  assign marker_flip = toggle_allowed && (marker_waiting || (head_take && marker_error));
  assign beam_order_flip = toggle_allowed && (beam_order_waiting || (head_take && beam_error));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_waiting <= 1'b0;
      beam_order_waiting <= 1'b0;
      marker_toggle <= 1'b0;
      beam_order_toggle <= 1'b0;
      toggle_spacing <= '0;
    end else begin
      marker_waiting <= (marker_waiting || (head_take && marker_error)) && !marker_flip;
      beam_order_waiting <= (beam_order_waiting || (head_take && beam_error)) && !beam_order_flip;
      marker_toggle <= marker_toggle ^ marker_flip;
      beam_order_toggle <= beam_order_toggle ^ beam_order_flip;
      if (marker_flip || beam_order_flip) begin
        toggle_spacing <= 3'd7;
      end else if (!toggle_allowed) begin
        toggle_spacing <= toggle_spacing - 3'd1;
      end
    end
  end

  // DISTRIBUTION
  // Beams 0 and 1 share the west bus and beams 2 and 3 the east bus. The stage above the near
  // partition hands it its own beats and passes the others on to the far partition. A commit
  // goes to both, and moves only when both stages can take it.
  logic [BEAT_W-1:0] slot_beat;
  logic west_valid;
  logic east_valid;

  assign slot_beat = commit_push ? {1'b1, 2'b00, 32'd0} : {1'b0, head_first_gate, head_first_pulse, head_data};
  assign west_valid = commit_push || (head_take && forward && !head_beam[1]);
  assign east_valid = commit_push || (head_take && forward && head_beam[1]);

  // WEST BUS
  logic west_centre_valid;
  logic west_centre_ready;
  logic [BUS_W-1:0] west_centre_beat;
  logic west_commit;
  logic west_to_near;
  logic west_to_pass;
  logic west_move;
  logic west_near_in_ready;
  logic west_pass_in_ready;
  logic west_pass_valid;
  logic west_pass_ready;
  logic [BEAT_W-1:0] west_pass_beat;
  logic [BEAT_W-1:0] west_near_beat;
  logic [BEAT_W-1:0] west_far_beat;

  // Stage at the input register, at the north centre
  wf_pipe_reg #(.WIDTH(BUS_W)) u_west_centre (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(west_valid),
    .in_ready(west_ready),
    .in_data({head_beam[0], slot_beat}),
    .out_valid(west_centre_valid),
    .out_ready(west_centre_ready),
    .out_data(west_centre_beat)
  );

  assign west_commit = west_centre_beat[BEAT_W-1];
  assign west_to_near = west_centre_beat[BEAT_W] || west_commit;
  assign west_to_pass = !west_centre_beat[BEAT_W] || west_commit;
  assign west_centre_ready = (!west_to_near || west_near_in_ready) && (!west_to_pass || west_pass_in_ready);
  assign west_move = west_centre_valid && west_centre_ready;

  // Stages above P1, into the partition and on toward P0
  wf_pipe_reg #(.WIDTH(BEAT_W)) u_west_near (
    .clk(clk),
    .rst_n(west_near_rst_n),
    .in_valid(west_move && west_to_near),
    .in_ready(west_near_in_ready),
    .in_data(west_centre_beat[BEAT_W-1:0]),
    .out_valid(beam_valid[1]),
    .out_ready(beam_ready[1]),
    .out_data(west_near_beat)
  );

  wf_pipe_reg #(.WIDTH(BEAT_W)) u_west_near_pass (
    .clk(clk),
    .rst_n(west_near_rst_n),
    .in_valid(west_move && west_to_pass),
    .in_ready(west_pass_in_ready),
    .in_data(west_centre_beat[BEAT_W-1:0]),
    .out_valid(west_pass_valid),
    .out_ready(west_pass_ready),
    .out_data(west_pass_beat)
  );

  // Stage above P0
  wf_pipe_reg #(.WIDTH(BEAT_W)) u_west_far (
    .clk(clk),
    .rst_n(west_far_rst_n),
    .in_valid(west_pass_valid),
    .in_ready(west_pass_ready),
    .in_data(west_pass_beat),
    .out_valid(beam_valid[0]),
    .out_ready(beam_ready[0]),
    .out_data(west_far_beat)
  );

  assign {beam_commit[1], beam_first_gate[1], beam_first_pulse[1], beam_data[1]} = west_near_beat;
  assign {beam_commit[0], beam_first_gate[0], beam_first_pulse[0], beam_data[0]} = west_far_beat;

  // EAST BUS
  logic east_centre_valid;
  logic east_centre_ready;
  logic [BUS_W-1:0] east_centre_beat;
  logic east_commit;
  logic east_to_near;
  logic east_to_pass;
  logic east_move;
  logic east_near_in_ready;
  logic east_pass_in_ready;
  logic east_pass_valid;
  logic east_pass_ready;
  logic [BEAT_W-1:0] east_pass_beat;
  logic [BEAT_W-1:0] east_near_beat;
  logic [BEAT_W-1:0] east_far_beat;

  // Stage at the input register, at the north centre
  wf_pipe_reg #(.WIDTH(BUS_W)) u_east_centre (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(east_valid),
    .in_ready(east_ready),
    .in_data({head_beam[0], slot_beat}),
    .out_valid(east_centre_valid),
    .out_ready(east_centre_ready),
    .out_data(east_centre_beat)
  );

  assign east_commit = east_centre_beat[BEAT_W-1];
  assign east_to_near = !east_centre_beat[BEAT_W] || east_commit;
  assign east_to_pass = east_centre_beat[BEAT_W] || east_commit;
  assign east_centre_ready = (!east_to_near || east_near_in_ready) && (!east_to_pass || east_pass_in_ready);
  assign east_move = east_centre_valid && east_centre_ready;

  // Stages above P2, into the partition and on toward P3
  wf_pipe_reg #(.WIDTH(BEAT_W)) u_east_near (
    .clk(clk),
    .rst_n(east_near_rst_n),
    .in_valid(east_move && east_to_near),
    .in_ready(east_near_in_ready),
    .in_data(east_centre_beat[BEAT_W-1:0]),
    .out_valid(beam_valid[2]),
    .out_ready(beam_ready[2]),
    .out_data(east_near_beat)
  );

  wf_pipe_reg #(.WIDTH(BEAT_W)) u_east_near_pass (
    .clk(clk),
    .rst_n(east_near_rst_n),
    .in_valid(east_move && east_to_pass),
    .in_ready(east_pass_in_ready),
    .in_data(east_centre_beat[BEAT_W-1:0]),
    .out_valid(east_pass_valid),
    .out_ready(east_pass_ready),
    .out_data(east_pass_beat)
  );

  // Stage above P3
  wf_pipe_reg #(.WIDTH(BEAT_W)) u_east_far (
    .clk(clk),
    .rst_n(east_far_rst_n),
    .in_valid(east_pass_valid),
    .in_ready(east_pass_ready),
    .in_data(east_pass_beat),
    .out_valid(beam_valid[3]),
    .out_ready(beam_ready[3]),
    .out_data(east_far_beat)
  );

  assign {beam_commit[2], beam_first_gate[2], beam_first_pulse[2], beam_data[2]} = east_near_beat;
  assign {beam_commit[3], beam_first_gate[3], beam_first_pulse[3], beam_data[3]} = east_far_beat;

  // IDLE STATUS
  logic stages_empty;

  // Main registers, then skid registers
  assign stages_empty = (beam_valid == '0) && !west_centre_valid && !west_pass_valid && !east_centre_valid && !east_pass_valid
                     && west_ready && west_near_in_ready && west_pass_in_ready && west_pass_ready
                     && east_ready && east_near_in_ready && east_pass_in_ready && east_pass_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !head_valid && !skid_valid && !in_line && !commit_pending && stages_empty;
    end
  end

endmodule
