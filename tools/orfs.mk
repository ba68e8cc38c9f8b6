# PHYSICAL FLOW
# OpenROAD-flow-scripts with laypnr in place of openroad. The flow's own
# synthesis is skipped: the netlist and SDC are copied in as its results, and
# make is told with -o never to remake them.

ROUTER_EXE ?= /usr/local/bin/laypnr
LAYOUT_VIEWER ?= openroad
ORFS_THREADS ?= 4
ORFS_PLATFORM := ihp-sg13g2

WF_BEAM_NETLIST ?= build/wf_beam/synth/wf_beam.v
WF_BEAM_SDC ?= constraints/wf_beam_func.sdc
WF_BEAM_WORK ?= $(CURDIR)/build/wf_beam/orfs
WF_BEAM_RESULTS := $(WF_BEAM_WORK)/results/$(ORFS_PLATFORM)/wf_beam/base
WF_BEAM_LAYOUT ?= $(CURDIR)/build/wf_beam/layout

# One thread count and the default placer seed, so that a run repeats exactly
WF_BEAM_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/wf_beam/config.mk \
  WORK_HOME=$(WF_BEAM_WORK) \
  OPENROAD_EXE=$(ROUTER_EXE) \
  NUM_CORES=$(ORFS_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(WF_BEAM_NETLIST)) \
  SDC_FILE=$(abspath $(WF_BEAM_SDC)) \
  -o $(WF_BEAM_RESULTS)/1_2_yosys.v -o $(WF_BEAM_RESULTS)/1_2_yosys.sdc

.PHONY: wf_beam-netlist wf_beam-floorplan wf_beam-place wf_beam-place-report wf_beam-check wf_beam-clean-layout

# A new netlist, SDC, cell list or flow script voids every stage, since the
# flow's make neither sees the netlist behind -o nor follows its hook scripts.
# Under the top Makefile the netlist and cell list have rules of their own.
WF_BEAM_INPUTS = $(WF_BEAM_NETLIST) $(WF_BEAM_SDC) build/cells/cells.mk \
  $(sort $(wildcard flow/wf_beam/*) $(wildcard flow/common/*))

wf_beam-netlist: $(WF_BEAM_NETLIST) $(WF_BEAM_SDC) build/cells/dont_use.txt
	@for file in $(WF_BEAM_INPUTS); do \
	  test -s $$file || { echo "wf_beam: missing $$file"; exit 1; }; \
	done
	@mkdir -p $(WF_BEAM_WORK)
	@sha256sum $(WF_BEAM_INPUTS) > $(WF_BEAM_WORK)/inputs.new
	@if ! cmp -s $(WF_BEAM_WORK)/inputs.new $(WF_BEAM_WORK)/inputs.sha256; then \
	  echo "wf_beam: new netlist, constraints or flow scripts, layout starts over"; \
	  rm -rf $(WF_BEAM_WORK)/results $(WF_BEAM_WORK)/logs $(WF_BEAM_WORK)/reports \
	    $(WF_BEAM_WORK)/objects $(WF_BEAM_LAYOUT); \
	  mkdir -p $(WF_BEAM_RESULTS); \
	  cp $(WF_BEAM_NETLIST) $(WF_BEAM_RESULTS)/1_2_yosys.v; \
	  cp $(WF_BEAM_SDC) $(WF_BEAM_RESULTS)/1_2_yosys.sdc; \
	  mv $(WF_BEAM_WORK)/inputs.new $(WF_BEAM_WORK)/inputs.sha256; \
	else \
	  rm $(WF_BEAM_WORK)/inputs.new; \
	fi

wf_beam-floorplan: wf_beam-netlist
	$(WF_BEAM_FLOW) floorplan

wf_beam-place: wf_beam-floorplan
	$(WF_BEAM_FLOW) place

# Global placement is judged from its DEF, since the viewer cannot read the
# router's database
WF_BEAM_LEFS = $(FLOW_HOME)/platforms/$(ORFS_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
WF_BEAM_VIEW_ENV = TECH_LEF=$(FLOW_HOME)/platforms/$(ORFS_PLATFORM)/lef/sg13g2_tech.lef \
  LEFS="$(WF_BEAM_LEFS)" PLACED_DEF=$(WF_BEAM_RESULTS)/3_3_place_gp.def \
  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5

wf_beam-place-report: wf_beam-place
	@mkdir -p $(WF_BEAM_LAYOUT)
	cd $(WF_BEAM_LAYOUT) && $(WF_BEAM_VIEW_ENV) CONGESTION_REPORT=$(WF_BEAM_LAYOUT)/3_3_congestion.rpt \
	  $(ROUTER_EXE) -threads $(ORFS_THREADS) -exit $(CURDIR)/flow/common/congestion.tcl \
	  > $(WF_BEAM_LAYOUT)/3_3_congestion.log 2>&1
	grep -A12 "Final congestion report" $(WF_BEAM_LAYOUT)/3_3_congestion.log
	cd $(WF_BEAM_LAYOUT) && $(WF_BEAM_VIEW_ENV) PICTURE=$(WF_BEAM_LAYOUT)/3_3_place_gp.png \
	  QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -exit $(CURDIR)/flow/common/picture.tcl \
	  > $(WF_BEAM_LAYOUT)/3_3_picture.log 2>&1
	test -s $(WF_BEAM_LAYOUT)/3_3_place_gp.png

# The floorplan check reads the legalized placement
wf_beam-check: wf_beam-place
	LAYOUT_ODB=$(WF_BEAM_RESULTS)/3_place.odb LAYOUT_DEF=$(WF_BEAM_RESULTS)/3_place.def \
	  $(ROUTER_EXE) -threads $(ORFS_THREADS) -exit $(CURDIR)/flow/common/write_def.tcl > /dev/null
	python3 scripts/check_floorplan.py --def $(WF_BEAM_RESULTS)/3_place.def \
	  --config flow/wf_beam/config.mk $(addprefix --lef ,$(WF_BEAM_LEFS))

wf_beam-clean-layout:
	rm -rf $(WF_BEAM_WORK) $(WF_BEAM_LAYOUT)
