export DESIGN_NAME = wf_beam
export DESIGN_NICKNAME = wf_beam
export PLATFORM = ihp-sg13g2

REPO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
WF_BEAM_FLOW := $(REPO_ROOT)/flow/wf_beam
COMMON_FLOW := $(REPO_ROOT)/flow/common

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES ?= $(REPO_ROOT)/build/fr/wf_beam/synth/wf_beam.v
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
CELL_LIST_DIR ?= $(REPO_ROOT)/build/fr/cells
-include $(CELL_LIST_DIR)/cells.mk
ifeq ($(strip $(CELL_LIST_DONT_USE)),)
  $(error no cell list in $(CELL_LIST_DIR); build it first)
endif
export DONT_USE_CELLS = $(CELL_LIST_DONT_USE)
export CLOCK_BUFFERS = $(CELL_LIST_CLOCK_BUFFERS)

# FLOORPLAN
# The derivative's outline (Rize-WF specification, Full-rate derivative). A
# first outline from the synthesis at two MACs and release 1.1's growth over
# its scan netlist (8.85%) routed to 51.3%: the trial's routed partition
# holds 673,289 um2 of cells, 7.2% over its scan netlist of 627,992 um2. The
# outline is derived again from that measurement:
#   SRAMs       4 x 784.48 x 191.34 um                 600,410 um2
#   cells       routed in the trial                    673,289 um2
#   core        (673,289 + 600,410) / 0.52           2,449,421 um2
# With the strip's west end, bands and margins kept,
#   250.08 + 4 w + 3 c = 4.5 (h + 120.96)
# and (w - 9.6) (h - 15.12) = 2,449,421 um2. At release 1.1's supply pitch
# p = 72.00 um, w + c = 24 p = 1,728.00 um with c = 35.04 um gives
# w = 1,692.96 um and h = 1,462.86 um (383 core rows):
#   core    1,683.36 x 1,447.74 um = 2,437,068 um2, 52.3% from the trial's cells
#   strip   7,127.04 x 1,583.82 um, 4.4999:1
# The supply stripes keep release 1.1's phase, a quarter pitch from the west
# edge, so the top's stripe between two copies runs 0.5 um from the middle
# of the channel.
export DIE_AREA = 0 0 1692.96 1462.86
export CORE_AREA = 4.8 7.56 1688.16 1455.30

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
# The cells fill about 0.32 of the core outside the macros at placement. At a
# target density of 0.55 they formed one dense mass at the centre, with empty
# rows along the west edge and under the SRAM column.
export PLACE_DENSITY = 0.40
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(WF_BEAM_FLOW)/read_nets.tcl
export POST_GLOBAL_PLACE_TCL = $(WF_BEAM_FLOW)/read_registers.tcl
export PRE_DETAIL_PLACE_TCL = $(WF_BEAM_FLOW)/channels.tcl
# The sample-pair multiplexers' pins crowd the Metal2 edges over (490, 800)
# to (600, 860) um, where their cells fill 41% of the window at the placement
# target and global routing ended 7 tracks over on 7 edges (run 025). A site of
# padding on the right of their masters at legalization spreads the pins, and
# global routing ended 2 tracks over on 2 edges with the spares in place.
export PLACE_PAD_MASTERS = sg13g2_a21oi_1 sg13g2_nand3_1 sg13g2_o21ai_1 sg13g2_nand2_1 sg13g2_a21o_1
export PLACE_PAD_SITES = 1

# SPARE CELLS
# Clusters of spare gates and scan flops for metal-only changes, placed after
# global placement on a planned pattern: six along the south band (y = 245),
# a grid of three by three over the logic west of the SRAMs, and two in the
# middle rows of each SRAM pin channel for the read data registers there. Every
# flop is then within 400 um of a complete cluster. The keep-outs are the
# sample-pair multiplexer hotspot with 50 um round it (run 025) and the five
# rows along each SRAM's pin edge.
export SPARE_CELLS = $(COMMON_FLOW)/spare_cells.txt
export SPARE_ROWS = 4
export SPARE_MACRO_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)
export SPARE_SITES = \
  c00 145 245 clk_core  c01 425 245 clk_core  c02 705 245 clk_core \
  c03 985 245 clk_core  c04 1265 245 clk_core  c05 1545 245 clk_core \
  c06 150 650 clk_core  c07 450 650 clk_core  c08 750 650 clk_core \
  c09 150 975 clk_core  c10 450 975 clk_core  c11 750 975 clk_core \
  c12 150 1300 clk_core  c13 450 1300 clk_core  c14 750 1300 clk_core \
  c15 1100 736.2 clk_core  c16 1490 736.2 clk_core \
  c17 1100 1217.16 clk_core  c18 1490 1217.16 clk_core
export SPARE_KEEPOUT = \
  430 725 660 925 \
  893.36 1171.80 1687.84 1190.70  893.36 1243.62 1687.84 1262.52 \
  893.36 690.84 1687.84 709.74  893.36 762.66 1687.84 781.56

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
# The two-MAC tree spread the boundary registers over 0.333 ns at the slow
# corner (release 1.1: 0.156), in a tail of late leaf clusters at the north
# pin edge, against a top that clocks its side at their mean (run 023). After
# the tree, the boundary registers more than 50 ps from their mean (25 ps at
# the fast corner) take a feed from a tree net within 700 um, through delay
# buffers where it is early; 700 um reaches the tree's early nets near the
# clock port from the north edge (run 024).
export BOUNDARY_CLOCK_WINDOW = 0.05
export BOUNDARY_CLOCK_REACH = 700
# Hold into the SRAM data and mask pins needs the extra margin
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/report_timing.tcl
# Decap cells take 80% of every gap in the rows before detailed routing, for
# the kit's Activ density, and plain fill cells the rest after it. Outside the
# cell outlines the Activ fill rules leave ground for 1.4% of the partition,
# against the 2.2 points that it missed. Decaps placed as fill after routing
# broke rule M1.b. One site stays free at each end of a gap for the pins beside
# it.
export PRE_DETAIL_ROUTE_TCL = $(COMMON_FLOW)/decaps.tcl
export DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
export DECAP_SHARE = 0.8
export DECAP_MARGIN_SITES = 1
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# FINISHING
# Metal fill by the project's rules, in shapes along each layer's routing
# direction. With the platform's 2 x 5 um shapes the kit's density deck found
# Metal1 to Metal5 at 22 to 34% of the partition, against at least 35%.
# TopMetal2 is left to chip power, so it gets no fill. The platform sets
# FILL_CONFIG after this file, hence the override.
export USE_FILL = 1
FILL_RULES := $(REPO_ROOT)/build/fr/wf_beam/fill_rules.json
# The two-MAC logic leaves less free ground on Metal2 and Metal3: at the
# project's 0.6 um from wires and 0.48 um between fill shapes the density deck
# read 34.00% and 34.11% against 35% (run 023), so fill keeps the kit's
# 0.42 um to both. The fill bound measures what the closer fill costs.
$(shell mkdir -p $(dir $(FILL_RULES)) && python3 $(COMMON_FLOW)/fill_rules.py $(FILL_RULES) 0.42 0.42)
override export FILL_CONFIG = $(FILL_RULES)
# Fill keeps 2 um from the clock tree's upper levels
export POST_DENSITY_FILL_TCL = $(COMMON_FLOW)/fill_clock.tcl
export FILL_CLOCK_SPACE = 2.0
export POST_FINAL_REPORT_TCL = $(COMMON_FLOW)/report_timing.tcl
