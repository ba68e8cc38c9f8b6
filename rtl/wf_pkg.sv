// Shared sizes, widths and register indexes of the wall filter.
package wf_pkg;

  // PROCESSING SIZE
  // Projection MACs per partition, 1 to 3. The built design has one; a simulation may elaborate
  // another count with the define WF_NUM_MACS.
`ifdef WF_NUM_MACS
  localparam int NUM_MACS = `WF_NUM_MACS;
`else
  localparam int NUM_MACS = 1;
`endif

  // ENSEMBLE AND LINE
  localparam int GATES = 128;
  localparam int MAX_ENS = 16;
  localparam int MIN_ENS = 8;
  localparam int BEAMS = 4;

  // DATA WIDTHS
  localparam int SAMPLE_W = 16;
  localparam int COEF_W = 16;
  localparam int ACC_W = 36;
  localparam int PROJ_W = 18;
  localparam int RESID_W = 20;
  localparam int ENERGY_W = 36;
  localparam int R1_W = 37;

  // CONFIGURATION INDEXES
  localparam int CFG_ADDR_W = 7;
  localparam logic [6:0] CFG_ENS_LEN = 7'd0;
  localparam logic [6:0] CFG_MAX_ORDER = 7'd1;
  localparam logic [6:0] CFG_RATIO = 7'd2;
  localparam logic [6:0] CFG_AMP_THRESHOLD = 7'd3;
  localparam logic [6:0] CFG_POWER_THRESHOLD = 7'd4;
  localparam logic [6:0] CFG_OUT_SHIFT = 7'd5;
  localparam int CFG_BASIS_BASE = 64;
  localparam int BASIS_ENTRIES = 64;

  // RESET VALUES
  localparam logic [4:0] ENS_LEN_RESET = 5'd16;
  localparam logic [1:0] MAX_ORDER_RESET = 2'd3;

endpackage
