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
export CTS_BUF_LIST = $(CELL_LIST_CLOCK_BUFFERS)

# FLOORPLAN
# The outline holds the cells and the four SRAMs at 52% of the core area:
#   SRAMs       4 x 784.48 x 191.34 um                 600,410 um2
#   synthesis   38,071 cells                           556,065 um2
#   scan        4,922 flops swapped for scan flops      71,618 um2
#   growth      clock tree and repair, 18%             112,982 um2
#   core        (740,665 + 600,410) / 0.52           2,578,991 um2
# Four partitions, a 250 um west end and three 40 um channels make the strip
# 4.5 times as wide as a partition is high with its two 50 um bands:
#   (370 + 4 w) / (h + 100) = 4.5, so w = 1.125 h + 20
# With margins of 4.8 um (ten sites) east and west and 7.56 um (two rows)
# north and south, (w - 9.6) (h - 15.12) = 2,578,991 um2 gives h = 1,517.1 um.
# Rounded up to whole rows and sites, the outline is 1,729.92 x 1,519.56 um,
# the strip 7,289.68 x 1,619.56 um (4.50:1) and the logic column 926 um wide.
export DIE_AREA = 0 0 1729.92 1519.56
export CORE_AREA = 4.8 7.56 1725.12 1512.0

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
# The Liberty fanout limit of 8 binds the clock tree as well.
export CTS_CLUSTER_SIZE = 8
# Hold into the SRAM data and mask pins needs the extra margin
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
