// Slot sequencer that admits gates, reads their words and drives the MAC issue lanes.
module wf_gate_seq
  import wf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [4:0] ens_len,

  // line and result handshakes
  input  logic line_start,
  output logic line_read_done,
  input  logic result_release,

  // buffer reads
  output logic read_valid,
  output logic [6:0] read_gate,
  output logic [2:0] read_word,

  // issue lanes
  output logic gate_start,
  output logic [NUM_MACS-1:0] lane_valid,
  output logic [NUM_MACS-1:0][2:0] lane_order,
  output logic [NUM_MACS-1:0][3:0] lane_index,
  output logic [NUM_MACS-1:0] lane_first_gate,

  output logic idle
);

  // Cycles from the first read request to the first issue. Three MACs consume pass 0 faster than
  // the read port delivers it, so their reads start further ahead.
  localparam int READ_LEAD = (NUM_MACS == 3) ? 8 : 4;
  localparam int RESULT_SLOTS = 2;

  // SLOT LENGTH
  logic [7:0] slot_length;
  logic [2:0] last_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_length <= 8'd64;
      last_word <= 3'd7;
    end else begin
      last_word <= 3'((ens_len - 5'd1) >> 1);
      case (NUM_MACS)
        1: slot_length <= {ens_len, 3'b000};
        2: slot_length <= {1'b0, ens_len, 2'b00};
        default: slot_length <= 8'(({3'b000, ens_len} * 8'd8 + 8'd2) / 8'd3);
      endcase
    end
  end

  // ADMISSION
  logic line_active;
  logic [7:0] gate_count;
  logic [7:0] slot_remaining;
  logic [1:0] outstanding;
  logic admit;
  logic admitted_first_gate;

  // A finished gate can wait only in the autocorrelation hold stage or the result register, so no
  // more than two gates are admitted ahead of the output.
  assign admit = line_active && slot_remaining == 8'd0 && outstanding < 2'(RESULT_SLOTS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_active <= 1'b0;
      gate_count <= '0;
      slot_remaining <= '0;
      outstanding <= '0;
      admitted_first_gate <= 1'b0;
    end else begin
      if (line_start) begin
        line_active <= 1'b1;
        gate_count <= '0;
      end else if (admit) begin
        gate_count <= gate_count + 8'd1;
        if (gate_count == 8'(GATES - 1)) begin
          line_active <= 1'b0;
        end
      end

      if (admit) begin
        slot_remaining <= slot_length - 8'd1;
        admitted_first_gate <= gate_count == 8'd0;
      end else if (slot_remaining != 8'd0) begin
        slot_remaining <= slot_remaining - 8'd1;
      end

      if (admit && !result_release) begin
        outstanding <= outstanding + 2'd1;
      end else if (!admit && result_release) begin
        outstanding <= outstanding - 2'd1;
      end
    end
  end

  // READ REQUESTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_gate <= '0;
      read_word <= '0;
      line_read_done <= 1'b0;
    end else begin
      line_read_done <= read_valid && read_word == last_word && read_gate == 7'(GATES - 1);
      if (admit) begin
        read_valid <= 1'b1;
        read_gate <= gate_count[6:0];
        read_word <= '0;
      end else if (read_valid && read_word != last_word) begin
        read_word <= read_word + 3'd1;
      end else begin
        read_valid <= 1'b0;
      end
    end
  end

  // ISSUE START
  logic [READ_LEAD-1:0] start_delay;
  logic lane_start;

  assign lane_start = start_delay[READ_LEAD-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= '0;
      gate_start <= 1'b0;
    end else begin
      start_delay <= {start_delay[READ_LEAD-2:0], admit};
      gate_start <= lane_start;
    end
  end

  // ISSUE LANES
  // Each lane walks the products of the gate NUM_MACS apart: orders 0 to 3 are the projection
  // passes, orders 4 to 7 the reconstruction passes.
  for (genvar lane = 0; lane < NUM_MACS; lane++) begin : g_lane
    logic [4:0] index_ahead;
    logic wraps;

    assign index_ahead = {1'b0, lane_index[lane]} + 5'(NUM_MACS);
    assign wraps = index_ahead >= ens_len;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_valid[lane] <= 1'b0;
        lane_order[lane] <= '0;
        lane_index[lane] <= '0;
        lane_first_gate[lane] <= 1'b0;
      end else if (lane_start) begin
        lane_valid[lane] <= 1'b1;
        lane_order[lane] <= '0;
        lane_index[lane] <= 4'(lane);
        lane_first_gate[lane] <= admitted_first_gate;
      end else if (lane_valid[lane]) begin
        if (wraps) begin
          lane_index[lane] <= 4'(index_ahead - ens_len);
          lane_order[lane] <= lane_order[lane] + 3'd1;
          if (lane_order[lane] == 3'd7) begin
            lane_valid[lane] <= 1'b0;
          end
        end else begin
          lane_index[lane] <= 4'(index_ahead);
        end
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n)
      !(lane_start && lane_valid[lane] && !(wraps && lane_order[lane] == 3'd7)))
      else $error("gate issue started before the previous gate finished");
  end

  // STATUS
  assign idle = !line_active && slot_remaining == 8'd0 && outstanding == 2'd0 && !read_valid;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(result_release && outstanding == 2'd0))
    else $error("result released with no gate outstanding");

endmodule
