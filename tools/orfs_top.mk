# TOP PHYSICAL FLOW
# The top runs in OpenROAD-flow-scripts with laypnr, like the partition. Its
# own synthesis is skipped in the same way, and the partition enters as an
# abstract and one Liberty view per corner.

ROUTER_EXE ?= /usr/local/bin/laypnr
LAYOUT_VIEWER ?= openroad
ORFS_THREADS ?= 8
BUILD ?= build
ORFS_PLATFORM := ihp-sg13g2
ORFS_PLATFORM_DIR := $(FLOW_HOME)/platforms/$(ORFS_PLATFORM)

RIZE_WF_NETLIST ?= $(BUILD)/rize_wf/synth/rize_wf.v
RIZE_WF_SDC ?= constraints/rize_wf_func.sdc
RIZE_WF_WORK := $(CURDIR)/$(BUILD)/rize_wf/orfs
RIZE_WF_RESULTS := $(RIZE_WF_WORK)/results/$(ORFS_PLATFORM)/rize_wf/base
RIZE_WF_REPORTS := $(RIZE_WF_WORK)/reports/$(ORFS_PLATFORM)/rize_wf/base
RIZE_WF_LAYOUT := $(CURDIR)/$(BUILD)/rize_wf/layout
WF_BEAM_VIEWS ?= $(CURDIR)/$(BUILD)/wf_beam/views

RIZE_WF_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(RIZE_WF_CONFIG) \
  WORK_HOME=$(RIZE_WF_WORK) \
  OPENROAD_EXE=$(ROUTER_EXE) \
  NUM_CORES=$(ORFS_THREADS) \
  CELL_LIST_DIR=$(abspath $(BUILD))/cells \
  SYNTH_NETLIST_FILES=$(abspath $(RIZE_WF_NETLIST)) \
  SDC_FILE=$(abspath $(RIZE_WF_SDC)) \
  WF_BEAM_VIEWS=$(WF_BEAM_VIEWS) \
  CASE_PORT_REPAIR_TCL=$(CURDIR)/tools/case_port_repair.tcl \
  -o $(RIZE_WF_RESULTS)/1_2_yosys.v -o $(RIZE_WF_RESULTS)/1_2_yosys.sdc

.PHONY: rize_wf-netlist rize_wf-floorplan rize_wf-place rize_wf-place-report rize_wf-cts rize_wf-grt \
  rize_wf-route rize_wf-final rize_wf-picture rize_wf-clean-layout

# STAGE INPUTS
# As for the partition, each group of stages keeps a checksum of its section of
# the top's settings and of the flow scripts that the section names, or that
# those source, and starts over with every later stage when it changes. A new
# netlist, SDC, cell list or partition abstract or timing view voids the whole
# layout, and a new partition GDS only the finishing.
RIZE_WF_CONFIG := $(call level_flow,rize_wf)/config.mk
RIZE_WF_INPUTS = $(RIZE_WF_NETLIST) $(RIZE_WF_SDC) $(WF_BEAM_VIEWS)/wf_beam.lef \
  $(WF_BEAM_VIEWS)/wf_beam_slow.lib $(WF_BEAM_VIEWS)/wf_beam_fast.lib $(BUILD)/cells/cells.mk \
  $(wildcard $(WF_BEAM_VIEWS)/wf_beam_slow.boundary $(WF_BEAM_VIEWS)/wf_beam_fast.boundary)

# $(1) group, $(2) its first section heading (empty for the top of the file),
# $(3) the heading after it (empty for the end), $(4) further inputs, $(5) the
# command that voids its stages
define rize_wf_group
	@settings=$$(awk -v first='$(2)' -v after='$(3)' \
	  'NR == 1 && first == "" { on = 1 } $$0 == "# " first { on = 1; seen_first = 1 } \
	   $$0 == "# " after { on = 0; seen_after = 1 } on { print } \
	   END { exit (first != "" && !seen_first) || (after != "" && !seen_after) }' $(RIZE_WF_CONFIG)) || \
	  { echo "rize_wf: no section '$(2)' or '$(3)' in $(RIZE_WF_CONFIG)"; exit 1; }; \
	named=$$(echo "$$settings" | grep -o '$$(\(RIZE_WF_FLOW\|LEVEL_FLOW\|COMMON_FLOW\))/[A-Za-z0-9_.]*' | \
	  sed 's|$$(RIZE_WF_FLOW)|flow/rize_wf|; s|$$(LEVEL_FLOW)|$(call level_flow,rize_wf)|; s|$$(COMMON_FLOW)|flow/common|' | sort -u); \
	for script in $$named; do \
	  test -s $$script || { echo "rize_wf: $(RIZE_WF_CONFIG) names $$script, which is missing"; exit 1; }; \
	done; \
	sourced=$$(for name in $$(cat $$named /dev/null | grep -o '[A-Za-z0-9_]*\.tcl' | sort -u); do \
	  ls flow/rize_wf/$$name $(call level_flow,rize_wf)/$$name flow/common/$$name 2>/dev/null; done); \
	scripts=$$(echo $$named $$sourced | tr ' ' '\n' | sort -u | grep -v -x -F $(addprefix -e ,$(LAYOUT_READERS))); \
	{ echo "$$settings" | sha256sum; sha256sum $(4) $$scripts; } > $(RIZE_WF_WORK)/$(1).new; \
	if ! cmp -s $(RIZE_WF_WORK)/$(1).new $(RIZE_WF_WORK)/$(1).sha256; then \
	  echo "rize_wf: new $(1) inputs, the layout starts over from there"; \
	  $(5) || exit 1; \
	  mv $(RIZE_WF_WORK)/$(1).new $(RIZE_WF_WORK)/$(1).sha256; \
	else \
	  rm $(RIZE_WF_WORK)/$(1).new; \
	fi
endef

RIZE_WF_START_OVER = rm -rf $(RIZE_WF_WORK)/results $(RIZE_WF_WORK)/logs $(RIZE_WF_WORK)/reports \
  $(RIZE_WF_WORK)/objects $(RIZE_WF_LAYOUT) && mkdir -p $(RIZE_WF_RESULTS) && \
  cp $(RIZE_WF_NETLIST) $(RIZE_WF_RESULTS)/1_2_yosys.v && cp $(RIZE_WF_SDC) $(RIZE_WF_RESULTS)/1_2_yosys.sdc
rize_wf_clean = $(RIZE_WF_FLOW) $(1) > /dev/null

# The synthesized top is a prerequisite, so that a change in the RTL, the
# constraints, the cell list or the partition's timing view synthesizes it again.
rize_wf-netlist: $(RIZE_WF_NETLIST)
	@for file in $(RIZE_WF_INPUTS) $(RIZE_WF_CONFIG); do \
	  test -s $$file || { echo "rize_wf: missing $$file"; exit 1; }; \
	done
	@mkdir -p $(RIZE_WF_WORK)
	$(call rize_wf_group,layout,,CLOCK TREE,$(RIZE_WF_INPUTS),$(RIZE_WF_START_OVER))
	$(call rize_wf_group,tree,CLOCK TREE,ROUTING,,$(call rize_wf_clean,clean_cts clean_route clean_finish))
	$(call rize_wf_group,routing,ROUTING,FINISHING,,$(call rize_wf_clean,clean_route clean_finish))
	$(call rize_wf_group,finishing,FINISHING,,$(wildcard $(WF_BEAM_VIEWS)/wf_beam.gds),$(call rize_wf_clean,clean_finish))

rize_wf-floorplan: rize_wf-netlist
	$(RIZE_WF_FLOW) floorplan

rize_wf-place: rize_wf-floorplan
	$(RIZE_WF_FLOW) place

rize_wf-cts: rize_wf-place
	$(RIZE_WF_FLOW) cts

rize_wf-grt: rize_wf-cts
	$(RIZE_WF_FLOW) grt

rize_wf-route: rize_wf-grt
	$(RIZE_WF_FLOW) route

# FINAL LAYOUT
# The final DEF and GDS go where the sign-off configuration reads them. The
# GDS takes the partition's own layout in, so it must be there. The flow
# merges the GDS again on every call, with new dates inside, so the final
# files are replaced only when the top's layout or the partition's GDS has
# changed.
RIZE_WF_FINAL ?= $(CURDIR)/$(BUILD)/rize_wf/final

rize_wf-final: rize_wf-route
	@test -s $(WF_BEAM_VIEWS)/wf_beam.gds || \
	  { echo "rize_wf: no partition GDS at $(WF_BEAM_VIEWS)/wf_beam.gds to merge"; exit 1; }
	$(RIZE_WF_FLOW) finish
	@mkdir -p $(RIZE_WF_FINAL)
	@partition=$$(sha256sum < $(WF_BEAM_VIEWS)/wf_beam.gds); \
	if cmp -s $(RIZE_WF_RESULTS)/6_final.def $(RIZE_WF_FINAL)/rize_wf.def && test -s $(RIZE_WF_FINAL)/rize_wf.gds \
	  && [ "$$partition" = "$$(cat $(RIZE_WF_FINAL)/partition_gds.sha256 2>/dev/null)" ]; then \
	  echo "rize_wf: final layout unchanged, $(RIZE_WF_FINAL) kept"; \
	else \
	  cp $(RIZE_WF_RESULTS)/6_final.def $(RIZE_WF_FINAL)/rize_wf.def && \
	  cp $(RIZE_WF_RESULTS)/6_final.gds $(RIZE_WF_FINAL)/rize_wf.gds && \
	  echo "$$partition" > $(RIZE_WF_FINAL)/partition_gds.sha256; \
	fi

# VIEWS
# The top's abstract and one Liberty view per corner for chip integration,
# each in a laypnr session of its own, from the final database and its
# extracted parasitics, with the partition's view of the same corner.
RIZE_WF_VIEWS ?= $(CURDIR)/$(BUILD)/rize_wf/views
RIZE_WF_KIT_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell
RIZE_WF_CORNER_slow := slow_1p08V_125C
RIZE_WF_CORNER_typ := typ_1p20V_25C
RIZE_WF_CORNER_fast := fast_1p32V_m40C
rize_wf_view = cd $(RIZE_WF_VIEWS) && VIEW_KIND=$(1) \
  VIEW_LIBS="$(RIZE_WF_KIT_LIB)_$(RIZE_WF_CORNER_$(2)).lib $(WF_BEAM_VIEWS)/wf_beam_$(2).lib" \
  VIEW_OUT=$(RIZE_WF_VIEWS)/$(3) VIEW_SOURCE=$(RIZE_WF_RESULTS)/6_final.odb \
  VIEW_SDC=$(RIZE_WF_VIEWS)/rize_wf_views.sdc PLATFORM_DIR=$(ORFS_PLATFORM_DIR) \
  $(ROUTER_EXE) -threads $(ORFS_THREADS) -exit $(CURDIR)/flow/common/views.tcl > $(1).log 2>&1 \
  || { tail -20 $(RIZE_WF_VIEWS)/$(1).log; exit 1; }

.PHONY: rize_wf-views
rize_wf-views: rize_wf-final
	@mkdir -p $(RIZE_WF_VIEWS)
	@rm -f $(RIZE_WF_VIEWS)/rize_wf.lef $(RIZE_WF_VIEWS)/rize_wf_*.lib $(RIZE_WF_VIEWS)/*.log
	grep -v '^set_driving_cell' $(RIZE_WF_SDC) > $(RIZE_WF_VIEWS)/rize_wf_views.sdc
	$(call rize_wf_view,abstract,slow,rize_wf.lef)
	$(call rize_wf_view,slow,slow,rize_wf_slow.lib)
	$(call rize_wf_view,typ,typ,rize_wf_typ.lib)
	$(call rize_wf_view,fast,fast,rize_wf_fast.lib)
	@for view in rize_wf.lef rize_wf_slow.lib rize_wf_typ.lib rize_wf_fast.lib; do \
	  test -s $(RIZE_WF_VIEWS)/$$view || { echo "rize_wf-views: $$view was not written"; exit 1; }; \
	done
	@! grep -H -E '^\[?ERROR' $(RIZE_WF_VIEWS)/*.log || { echo "rize_wf-views: errors in the logs"; exit 1; }
	@grep -H -E '^ *(SIZE|library ?\()' $(RIZE_WF_VIEWS)/rize_wf.lef $(RIZE_WF_VIEWS)/rize_wf_*.lib

# The picture of the routed top, small enough for the README
rize_wf-picture: rize_wf-final
	@mkdir -p $(RIZE_WF_LAYOUT)
	rm -f $(RIZE_WF_LAYOUT)/final.png
	cd $(RIZE_WF_LAYOUT) && QT_QPA_PLATFORM=offscreen \
	  TECH_LEF=$(ORFS_PLATFORM_DIR)/lef/sg13g2_tech.lef LEFS="$(RIZE_WF_LEFS)" \
	  PLACED_DEF=$(RIZE_WF_FINAL)/rize_wf.def PICTURE=$(RIZE_WF_LAYOUT)/final.png PICTURE_WIDTH=800 \
	  $(LAYOUT_VIEWER) -exit $(CURDIR)/flow/common/picture.tcl > $(RIZE_WF_LAYOUT)/final_picture.log 2>&1
	test -s $(RIZE_WF_LAYOUT)/final.png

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
