# TOP PHYSICAL FLOW
# The top runs in OpenROAD-flow-scripts with laypnr, like the partition. Its
# own synthesis is skipped in the same way, and the partition enters as an
# abstract and one Liberty view per corner.

ROUTER_EXE ?= /usr/local/bin/laypnr
LAYOUT_VIEWER ?= openroad
ORFS_THREADS ?= 4
ORFS_PLATFORM := ihp-sg13g2
ORFS_PLATFORM_DIR := $(FLOW_HOME)/platforms/$(ORFS_PLATFORM)

RIZE_WF_NETLIST ?= build/rize_wf/synth/rize_wf.v
RIZE_WF_SDC ?= constraints/rize_wf_func.sdc
RIZE_WF_WORK := $(CURDIR)/build/rize_wf/orfs
RIZE_WF_RESULTS := $(RIZE_WF_WORK)/results/$(ORFS_PLATFORM)/rize_wf/base
RIZE_WF_REPORTS := $(RIZE_WF_WORK)/reports/$(ORFS_PLATFORM)/rize_wf/base
RIZE_WF_LAYOUT := $(CURDIR)/build/rize_wf/layout
WF_BEAM_VIEWS ?= $(CURDIR)/build/wf_beam/views

RIZE_WF_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/rize_wf/config.mk \
  WORK_HOME=$(RIZE_WF_WORK) \
  OPENROAD_EXE=$(ROUTER_EXE) \
  NUM_CORES=$(ORFS_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(RIZE_WF_NETLIST)) \
  SDC_FILE=$(abspath $(RIZE_WF_SDC)) \
  WF_BEAM_VIEWS=$(WF_BEAM_VIEWS) \
  -o $(RIZE_WF_RESULTS)/1_2_yosys.v -o $(RIZE_WF_RESULTS)/1_2_yosys.sdc

.PHONY: rize_wf-netlist rize_wf-floorplan rize_wf-place rize_wf-place-report rize_wf-views \
  rize_wf-clean-layout

# A new netlist, SDC, partition view, cell list or flow script voids every
# stage, since -o hides the netlist from make and the flow's make follows no
# hook script
RIZE_WF_INPUTS = $(RIZE_WF_NETLIST) $(RIZE_WF_SDC) $(WF_BEAM_VIEWS)/wf_beam.lef \
  $(WF_BEAM_VIEWS)/wf_beam_slow.lib $(WF_BEAM_VIEWS)/wf_beam_fast.lib build/cells/cells.mk \
  $(filter-out $(LAYOUT_READERS),$(sort $(wildcard flow/rize_wf/*) $(wildcard flow/common/*)))

rize_wf-netlist:
	@for file in $(RIZE_WF_INPUTS); do \
	  test -s $$file || { echo "rize_wf: missing $$file"; exit 1; }; \
	done
	@mkdir -p $(RIZE_WF_WORK)
	@sha256sum $(RIZE_WF_INPUTS) > $(RIZE_WF_WORK)/inputs.new
	@if ! cmp -s $(RIZE_WF_WORK)/inputs.new $(RIZE_WF_WORK)/inputs.sha256; then \
	  echo "rize_wf: new netlist, constraints, partition views or flow scripts, layout starts over"; \
	  rm -rf $(RIZE_WF_WORK)/results $(RIZE_WF_WORK)/logs $(RIZE_WF_WORK)/reports \
	    $(RIZE_WF_WORK)/objects $(RIZE_WF_LAYOUT); \
	  mkdir -p $(RIZE_WF_RESULTS); \
	  cp $(RIZE_WF_NETLIST) $(RIZE_WF_RESULTS)/1_2_yosys.v; \
	  cp $(RIZE_WF_SDC) $(RIZE_WF_RESULTS)/1_2_yosys.sdc; \
	  mv $(RIZE_WF_WORK)/inputs.new $(RIZE_WF_WORK)/inputs.sha256; \
	else \
	  rm $(RIZE_WF_WORK)/inputs.new; \
	fi

rize_wf-floorplan: rize_wf-netlist
	$(RIZE_WF_FLOW) floorplan

rize_wf-place: rize_wf-floorplan
	$(RIZE_WF_FLOW) place

# The viewer cannot read the router's database, so the picture and the
# congestion estimate start from the DEF of global placement
RIZE_WF_LEFS = $(ORFS_PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(WF_BEAM_VIEWS)/wf_beam.lef

rize_wf-place-report: rize_wf-place
	@mkdir -p $(RIZE_WF_LAYOUT)
	@grep -A3 "slow corner setup after global placement" $(RIZE_WF_WORK)/logs/$(ORFS_PLATFORM)/rize_wf/base/3_3_place_gp.log
	cd $(RIZE_WF_LAYOUT) && \
	  TECH_LEF=$(ORFS_PLATFORM_DIR)/lef/sg13g2_tech.lef LEFS="$(RIZE_WF_LEFS)" \
	  PLACED_DEF=$(RIZE_WF_RESULTS)/3_3_place_gp.def \
	  CONGESTION_REPORT=$(RIZE_WF_LAYOUT)/3_3_congestion.rpt \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 FASTROUTE_TCL=$(CURDIR)/flow/rize_wf/fastroute.tcl \
	  $(ROUTER_EXE) -threads $(ORFS_THREADS) -exit $(CURDIR)/flow/common/congestion.tcl \
	  > $(RIZE_WF_LAYOUT)/3_3_congestion.log 2>&1
	@grep -E "Total|overflow" $(RIZE_WF_LAYOUT)/3_3_congestion.log | tail -n 12
	rm -f $(RIZE_WF_LAYOUT)/3_3_place_gp.png
	cd $(RIZE_WF_LAYOUT) && QT_QPA_PLATFORM=offscreen \
	  TECH_LEF=$(ORFS_PLATFORM_DIR)/lef/sg13g2_tech.lef LEFS="$(RIZE_WF_LEFS)" \
	  PLACED_DEF=$(RIZE_WF_RESULTS)/3_3_place_gp.def PICTURE=$(RIZE_WF_LAYOUT)/3_3_place_gp.png \
	  $(LAYOUT_VIEWER) -exit $(CURDIR)/flow/common/picture.tcl > $(RIZE_WF_LAYOUT)/3_3_picture.log 2>&1
	test -s $(RIZE_WF_LAYOUT)/3_3_place_gp.png

rize_wf-clean-layout:
	rm -rf $(RIZE_WF_WORK) $(RIZE_WF_LAYOUT)
