// Configuration transfer from the fabric registers to the core, with the reset and status crossings.
module wf_cfg_xfer
  import wf_pkg::*;
(
  input  logic clk_fabric,
  input  logic rst_fabric_n,
  input  logic enable_next,
  input  logic cfg_write,
  input  logic [CFG_ADDR_W-1:0] cfg_write_index,
  output logic [CFG_ADDR_W-1:0] transfer_index,   // lowest pending register
  input  logic [31:0] transfer_data,
  output logic status_pending,
  output logic status_idle,
  output logic status_core_reset,
  output logic status_run,
  output logic marker_event,
  output logic beam_order_event,

  input  logic clk_core,
  input  logic rst_core_n,                        // raw pin, only into synchronizers
  input  logic scan_mode,
  input  logic marker_toggle,
  input  logic beam_order_toggle,
  input  logic [BEAMS-1:0] sts_idle,
  input  logic dist_idle,
  input  logic merge_idle,
  output logic run,
  output logic [BEAMS-1:0] cfg_valid,
  output logic [BEAMS-1:0][CFG_ADDR_W-1:0] cfg_addr,
  output logic [BEAMS-1:0][31:0] cfg_data
);

  // Pending bit j holds register j for j below NARROW_COUNT and BASIS[j - NARROW_COUNT] above
  localparam int NARROW_COUNT = int'(CFG_OUT_SHIFT) + 1;
  localparam int PENDING_COUNT = NARROW_COUNT + BASIS_ENTRIES;
  localparam int POSITION_W = $clog2(PENDING_COUNT);

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_REQUEST,
    ENGINE_RELEASE
  } engine_t;

  // CORE RESET LEVEL
  logic core_in_reset;
  logic core_in_reset_last;
  logic reload;

  wf_rst_level u_core_level (
    .clk(clk_fabric),
    .rst_n(rst_fabric_n),
    .other_rst_n(rst_core_n),
    .other_in_reset(core_in_reset)
  );

  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      core_in_reset_last <= 1'b1;
    end else begin
      core_in_reset_last <= core_in_reset;
    end
  end

  assign reload = core_in_reset_last && !core_in_reset;

  // FABRIC SYNCHRONIZERS
  logic ack;
  logic ack_sync;
  logic core_idle;
  logic idle_sync;

  wf_sync2 u_ack_sync (.clk(clk_fabric), .rst_n(rst_fabric_n), .d(ack), .q(ack_sync));
  wf_sync2 u_idle_sync (.clk(clk_fabric), .rst_n(rst_fabric_n), .d(core_idle), .q(idle_sync));

  // PENDING BITS
  logic [PENDING_COUNT-1:0] pending;
  logic [PENDING_COUNT-1:0] pending_next;
  logic [PENDING_COUNT-1:0] set_mask;
  logic [PENDING_COUNT-1:0] clear_mask;
  logic [POSITION_W-1:0] next_position;
  logic [POSITION_W-1:0] write_position;
  logic start;

  always_comb begin
    next_position = '0;
    for (int position = PENDING_COUNT - 1; position >= 0; position--) begin
      if (pending[position]) begin
        next_position = POSITION_W'(position);
      end
    end
  end

  assign transfer_index = (next_position < POSITION_W'(NARROW_COUNT))
                        ? CFG_ADDR_W'(next_position)
                        : CFG_ADDR_W'(next_position - POSITION_W'(NARROW_COUNT) + POSITION_W'(CFG_BASIS_BASE));
  assign write_position = cfg_write_index[6]
                        ? POSITION_W'(cfg_write_index[5:0]) + POSITION_W'(NARROW_COUNT)
                        : POSITION_W'(cfg_write_index);

  // A register written in the cycle it is sent keeps its pending bit, so the new value follows.
  assign set_mask = cfg_write ? (PENDING_COUNT'(1) << write_position) : '0;
  assign clear_mask = start ? (PENDING_COUNT'(1) << next_position) : '0;
  assign pending_next = reload ? '1 : ((pending & ~clear_mask) | set_mask);

  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      pending <= '1;
    end else begin
      pending <= pending_next;
    end
  end

  // TRANSFER ENGINE
  engine_t engine;
  engine_t engine_next;
  logic request;
  logic [CFG_ADDR_W-1:0] held_index;
  logic [31:0] held_data;
  logic run_fabric;

  // After a fabric reset the synchronized idle takes two cycles to rise, by which time the core
  // has withdrawn the acknowledge of any interrupted transfer.
  assign start = (engine == ENGINE_IDLE) && (|pending) && idle_sync && !ack_sync && !core_in_reset;

  always_comb begin
    engine_next = engine;
    case (engine)
      ENGINE_IDLE: begin
        if (start) begin
          engine_next = ENGINE_REQUEST;
        end
      end
      ENGINE_REQUEST: begin
        // A core reset abandons the transfer, and the reload after it sends the register again.
        if (ack_sync || core_in_reset) begin
          engine_next = ENGINE_RELEASE;
        end
      end
      ENGINE_RELEASE: begin
        if (!ack_sync) begin
          engine_next = ENGINE_IDLE;
        end
      end
      default: engine_next = ENGINE_IDLE;
    endcase
  end

  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      engine <= ENGINE_IDLE;
      request <= 1'b0;
      held_index <= '0;
      held_data <= '0;
      run_fabric <= 1'b0;
    end else begin
      engine <= engine_next;
      request <= (engine_next == ENGINE_REQUEST);
      if (start) begin
        held_index <= transfer_index;
        held_data <= transfer_data;
      end
      run_fabric <= enable_next && (pending_next == '0) && (engine_next == ENGINE_IDLE) && !core_in_reset;
    end
  end

  assign status_pending = (|pending) || (engine != ENGINE_IDLE);
  assign status_idle = idle_sync;
  assign status_core_reset = core_in_reset;
  assign status_run = run_fabric;

  // ERROR EVENTS
  logic marker_sync;
  logic marker_seen;
  logic marker_change;
  logic beam_order_sync;
  logic beam_order_seen;
  logic beam_order_change;
  logic [2:0] settle_fabric;
  logic [1:0] settle_core_reset;
  logic events_allowed;

  wf_sync2 u_marker_sync (.clk(clk_fabric), .rst_n(rst_fabric_n), .d(marker_toggle), .q(marker_sync));
  wf_sync2 u_beam_order_sync (.clk(clk_fabric), .rst_n(rst_fabric_n), .d(beam_order_toggle), .q(beam_order_sync));

  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      marker_seen <= 1'b0;
      marker_change <= 1'b0;
      beam_order_seen <= 1'b0;
      beam_order_change <= 1'b0;
      settle_fabric <= '0;
      settle_core_reset <= '0;
    end else begin
      marker_seen <= marker_sync;
      marker_change <= marker_sync ^ marker_seen;
      beam_order_seen <= beam_order_sync;
      beam_order_change <= beam_order_sync ^ beam_order_seen;
      if (settle_fabric != '1) begin
        settle_fabric <= settle_fabric + 3'd1;
      end
      if (core_in_reset) begin
        settle_core_reset <= '0;
      end else if (settle_core_reset != '1) begin
        settle_core_reset <= settle_core_reset + 2'd1;
      end
    end
  end

  // A core reset clears the toggles and a fabric reset restarts their synchronizers, so changes
  // are ignored while the core is in reset and until the synchronizers have settled. The toggles'
  // reset can land up to a fabric cycle after rst_core_n rises, and its change then passes two
  // synchronizer flops and the change flop, one edge later if metastable, so events wait three
  // cycles after the core-reset level falls.
  assign events_allowed = (settle_fabric == '1) && (settle_core_reset == '1) && !core_in_reset;
  assign marker_event = marker_change && events_allowed;
  assign beam_order_event = beam_order_change && events_allowed;

  // CORE SYNCHRONIZERS
  logic core_rst_n;
  logic fabric_in_reset;

  // The core side at the west end has its own reset synchronizer, like each stage group of the
  // buses, so that no synchronized reset runs the length of the strip.
  wf_rst_sync u_core_rst_sync (
    .clk(clk_core),
    .rst_n_in(rst_core_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_n)
  );

  logic run_sync;
  logic request_sync;

  wf_rst_level u_fabric_level (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .other_rst_n(rst_fabric_n),
    .other_in_reset(fabric_in_reset)
  );

  wf_sync2 u_request_sync (.clk(clk_core), .rst_n(core_rst_n), .d(request), .q(request_sync));

  // ENABLE AFTER A CORE RESET
  logic run_armed;

  // A core reset shorter than the fabric's view of it ends before the fabric drops RUN, and the
  // core would then take input on reset-value settings. RUN is believed only once it has been
  // seen low, which the reload after every core reset ensures, so its synchronizer resets to 1.
  wf_sync2 #(.RESET_VALUE(1'b1)) u_run_sync (.clk(clk_core), .rst_n(core_rst_n), .d(run_fabric), .q(run_sync));

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      run_armed <= 1'b0;
    end else if (!run_sync) begin
      run_armed <= 1'b1;
    end
  end

  assign run = run_sync && run_armed && !fabric_in_reset;

  // STATUS RETURN
  logic [BEAMS-1:0] status_chain;
  logic [4:0] settle_core;
  logic settled;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_chain <= '0;
    end else begin
      status_chain[3] <= sts_idle[3];
      status_chain[2] <= status_chain[3] && sts_idle[2] && dist_idle && merge_idle;
      status_chain[1] <= status_chain[2] && sts_idle[1];
      status_chain[0] <= status_chain[1] && sts_idle[0];
    end
  end

  // The status chains from the bands and partitions have different delays, so idle must hold
  // for the whole count before it is believed.
  assign settled = (settle_core == '1);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      settle_core <= '0;
      core_idle <= 1'b0;
    end else begin
      if (!status_chain[0]) begin
        settle_core <= '0;
      end else if (!settled) begin
        settle_core <= settle_core + 5'd1;
      end
      core_idle <= settled;
    end
  end

  // CORE HANDSHAKE
  logic [2:0] flight;
  logic apply;

  // The acknowledge waits until the write has passed the last partition, counted here rather
  // than taken from the east end of the broadcast pipeline.
  assign apply = request_sync && (flight == 3'd0) && !ack;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flight <= '0;
      ack <= 1'b0;
    end else if (!request_sync) begin
      flight <= '0;
      ack <= 1'b0;
    end else begin
      if (apply || (flight != 3'd0 && !ack)) begin
        flight <= flight + 3'd1;
      end
      if (flight == 3'(BEAMS + 1)) begin
        ack <= 1'b1;
      end
    end
  end

  // BROADCAST
  logic source_valid;
  logic [CFG_ADDR_W-1:0] source_addr;
  logic [31:0] source_data;

  // Index and data are held by the fabric side while the request is up.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      source_valid <= 1'b0;
      source_addr <= '0;
      source_data <= '0;
    end else begin
      source_valid <= apply;
      if (apply) begin
        source_addr <= held_index;
        source_data <= held_data;
      end
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_valid <= '0;
      cfg_addr <= '0;
      cfg_data <= '0;
    end else begin
      cfg_valid <= {cfg_valid[BEAMS-2:0], source_valid};
      cfg_addr <= {cfg_addr[BEAMS-2:0], source_addr};
      cfg_data <= {cfg_data[BEAMS-2:0], source_data};
    end
  end

endmodule
