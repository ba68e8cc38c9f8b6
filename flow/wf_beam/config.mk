export DESIGN_NAME = wf_beam
export DESIGN_NICKNAME = wf_beam
export PLATFORM = ihp-sg13g2

REPO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
WF_BEAM_FLOW := $(REPO_ROOT)/flow/wf_beam
COMMON_FLOW := $(REPO_ROOT)/flow/common

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES ?= $(REPO_ROOT)/build/wf_beam/synth/wf_beam.v
export SDC_FILE ?= $(REPO_ROOT)/constraints/wf_beam_func.sdc

# LIBRARIES
# Liberty comes from the kit itself. The flow's copy of the SRAM views gives
# A_DOUT a max_capacitance of 6.4e-14 pF, which no net can meet.
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist

export ADDITIONAL_LEFS = $(KIT_SRAM)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(KIT_SRAM)/gds/$(SRAM).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_CELLS)/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT_SRAM)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(KIT_CELLS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(KIT_SRAM)/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(KIT_CELLS)/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT_SRAM)/lib/$(SRAM)_typ_1p20V_25C.lib

# APPROVED CELLS
CELL_LIST_DIR ?= $(REPO_ROOT)/build/cells
-include $(CELL_LIST_DIR)/cells.mk
ifeq ($(strip $(CELL_LIST_DONT_USE)),)
  $(error no cell list in $(CELL_LIST_DIR); build it first)
endif
export DONT_USE_CELLS = $(CELL_LIST_DONT_USE)
export CLOCK_BUFFERS = $(CELL_LIST_CLOCK_BUFFERS)

# FLOORPLAN
# The outline holds the cells and the four SRAMs at 52% of the core area:
#   SRAMs       4 x 784.48 x 191.34 um                 600,410 um2
#   synthesis   38,071 cells                           556,065 um2
#   scan        4,922 flops swapped for scan flops      71,618 um2
#   growth      clock tree and repair, 18%             112,982 um2
#   core        (740,665 + 600,410) / 0.52           2,578,991 um2
# The top joins its TopMetal1 supply stripes to the partition's end to end, so
# the partition width w plus one channel c is a whole number n of supply
# pitches p. The strip is a 250.08 um west end, four partitions and three
# channels wide, and the partition height h plus two bands of 15 rows and two
# rows of margin (120.96 um) high, at 4.5:1:
#   250.08 + 4 w + 3 c = 4.5 (h + 120.96)
# With margins of 4.8 um (ten sites) east and west and 7.56 um (two rows)
# north and south, (w - 9.6) (h - 15.12) = 2,578,991 um2. At c = 20 to 40 um
# this gives h = 1,500 to 1,507 um and w = 1,739 to 1,746 um. n = 23 to 25
# keeps the pitch between 70 and 78 um, and the 3 um stripes near 8% of
# TopMetal1. On the site grid n = 24 comes closest to 4.5:1, with p = 73.92 um
# (154 sites) and c = 32.16 um, so w = 24 p - c = 1,741.92 um, and h rounds up
# to 398 rows:
#   core    1,732.32 x 1,489.32 um = 2,579,996 um2
#   strip   7,314.24 x 1,625.40 um, 4.50:1
# The logic column west of the SRAM column is then 938 um wide.
export DIE_AREA = 0 0 1741.92 1504.44
export CORE_AREA = 4.8 7.56 1737.12 1496.88

export MAKE_TRACKS = $(COMMON_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(COMMON_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export IO_CONSTRAINTS = $(WF_BEAM_FLOW)/pins.tcl
export IO_PLACER_V = Metal4
export IO_PLACER_H = Metal3

# MACROS
export MACRO_PLACEMENT_TCL = $(WF_BEAM_FLOW)/macros.tcl
# The SRAMs are placed by script. A zero halo keeps the flow's macro placer from
# laying soft blockages over the pin channels, and the rows keep their own halo.
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 10
export MACRO_ROWS_HALO_Y = 3.78
export TAPCELL_TCL = $(WF_BEAM_FLOW)/rows.tcl

# POWER GRID
export PDN_TCL = $(WF_BEAM_FLOW)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(WF_BEAM_FLOW)/read_nets.tcl
export POST_GLOBAL_PLACE_TCL = $(WF_BEAM_FLOW)/read_registers.tcl
export PRE_DETAIL_PLACE_TCL = $(WF_BEAM_FLOW)/channels.tcl

# CLOCK TREE
# Every level of the tree, the root included, takes approved clock buffers
# alone, so no minimum-size buffer or inverter can enter it. Leaf clusters of 8
# keep to the Liberty fanout limit, which binds the tree as well. Without a skew
# bound the tree builder spends skew on data paths. These options replace the
# flow's own tree settings.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15 -no_inverters \
  -buf_list {$(CLOCK_BUFFERS)} -root_buf {$(CLOCK_BUFFERS)} -tree_buf {$(CLOCK_BUFFERS)} \
  -sink_clustering_buffer {$(CLOCK_BUFFERS)}
export PRE_CTS_TCL = $(WF_BEAM_FLOW)/sram_clock_detach.tcl
# The port budgets follow the tree, so repair waits for the constraints to be
# read again in the hook, which takes them from CONSTRAINTS_SDC because the
# flow drops SDC_FILE before this stage.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(WF_BEAM_FLOW)/after_tree.tcl
export CONSTRAINTS_SDC = $(SDC_FILE)
export SRAM_CLOCK_LEAD = 0.5
# Hold into the SRAM data and mask pins needs the extra margin
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/report_timing.tcl
# Plain fill cells only, since the decap cells break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# FINISHING
export POST_FINAL_REPORT_TCL = $(COMMON_FLOW)/report_timing.tcl
