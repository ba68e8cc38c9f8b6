# PHYSICAL FLOW
# OpenROAD-flow-scripts with laypnr in place of openroad. The flow's own
# synthesis is skipped: the netlist and SDC are copied in as its results, and
# make is told with -o never to remake them.

ROUTER_EXE ?= /usr/local/bin/laypnr
LAYOUT_VIEWER ?= openroad
ORFS_THREADS ?= 8
BUILD ?= build
ORFS_PLATFORM := ihp-sg13g2

WF_BEAM_NETLIST ?= $(BUILD)/wf_beam/synth/wf_beam.v
WF_BEAM_SDC ?= constraints/wf_beam_func.sdc
WF_BEAM_WORK ?= $(CURDIR)/$(BUILD)/wf_beam/orfs
WF_BEAM_RESULTS := $(WF_BEAM_WORK)/results/$(ORFS_PLATFORM)/wf_beam/base
WF_BEAM_LAYOUT ?= $(CURDIR)/$(BUILD)/wf_beam/layout

# One thread count and the default placer seed, so that a run repeats exactly
WF_BEAM_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(WF_BEAM_CONFIG) \
  WORK_HOME=$(WF_BEAM_WORK) \
  OPENROAD_EXE=$(ROUTER_EXE) \
  NUM_CORES=$(ORFS_THREADS) \
  CELL_LIST_DIR=$(abspath $(BUILD))/cells \
  SYNTH_NETLIST_FILES=$(abspath $(WF_BEAM_NETLIST)) \
  SDC_FILE=$(abspath $(WF_BEAM_SDC)) \
  ESTIMATE_RULES_TCL=$(CURDIR)/tools/estimate_rules.tcl \
  -o $(WF_BEAM_RESULTS)/1_2_yosys.v -o $(WF_BEAM_RESULTS)/1_2_yosys.sdc

.PHONY: wf_beam-netlist wf_beam-floorplan wf_beam-place wf_beam-place-report wf_beam-check wf_beam-views \
  wf_beam-views-write wf_beam-cts wf_beam-grt wf_beam-route wf_beam-final wf_beam-picture \
  wf_beam-clean-layout

# STAGE INPUTS
# The flow's make neither sees the netlist behind -o nor follows its settings
# and hook scripts, so each group of stages keeps a checksum of its inputs and
# starts over, with every later stage, when they change. A group's inputs are
# its sections of the partition settings, the flow scripts that these name, and
# the flow scripts that those name in turn. A new netlist, SDC or cell list
# voids the whole layout. Under the top Makefile the netlist and cell list have
# rules of their own. Scripts that only read a database (views, pictures,
# reports, the congestion estimate) void nothing.
LAYOUT_READERS := flow/common/views.tcl flow/common/picture.tcl flow/common/congestion.tcl \
  flow/common/write_def.tcl flow/common/report_timing.tcl flow/common/check_clock_cells.tcl
WF_BEAM_CONFIG := $(call level_flow,wf_beam)/config.mk
WF_BEAM_INPUTS = $(WF_BEAM_NETLIST) $(WF_BEAM_SDC) $(BUILD)/cells/cells.mk

# $(1) group, $(2) its first section heading (empty for the top of the file),
# $(3) the heading after it (empty for the end), $(4) further inputs, $(5) the
# command that voids its stages
define wf_beam_group
	@settings=$$(awk -v first='$(2)' -v after='$(3)' \
	  'NR == 1 && first == "" { on = 1 } $$0 == "# " first { on = 1; seen_first = 1 } \
	   $$0 == "# " after { on = 0; seen_after = 1 } on { print } \
	   END { exit (first != "" && !seen_first) || (after != "" && !seen_after) }' $(WF_BEAM_CONFIG)) || \
	  { echo "wf_beam: no section '$(2)' or '$(3)' in $(WF_BEAM_CONFIG)"; exit 1; }; \
	named=$$(echo "$$settings" | grep -o '$$(\(WF_BEAM_FLOW\|LEVEL_FLOW\|COMMON_FLOW\))/[A-Za-z0-9_.]*' | \
	  sed 's|$$(WF_BEAM_FLOW)|flow/wf_beam|; s|$$(LEVEL_FLOW)|$(call level_flow,wf_beam)|; s|$$(COMMON_FLOW)|flow/common|' | sort -u); \
	for script in $$named; do \
	  test -s $$script || { echo "wf_beam: $(WF_BEAM_CONFIG) names $$script, which is missing"; exit 1; }; \
	done; \
	sourced=$$(for name in $$(cat $$named /dev/null | grep -o '[A-Za-z0-9_]*\.tcl' | sort -u); do \
	  ls flow/wf_beam/$$name $(call level_flow,wf_beam)/$$name flow/common/$$name 2>/dev/null; done); \
	scripts=$$(echo $$named $$sourced | tr ' ' '\n' | sort -u | grep -v -x -F $(addprefix -e ,$(LAYOUT_READERS))); \
	{ echo "$$settings" | sha256sum; sha256sum $(4) $$scripts; } > $(WF_BEAM_WORK)/$(1).new; \
	if ! cmp -s $(WF_BEAM_WORK)/$(1).new $(WF_BEAM_WORK)/$(1).sha256; then \
	  echo "wf_beam: new $(1) inputs, the layout starts over from there"; \
	  $(5) || exit 1; \
	  mv $(WF_BEAM_WORK)/$(1).new $(WF_BEAM_WORK)/$(1).sha256; \
	else \
	  rm $(WF_BEAM_WORK)/$(1).new; \
	fi
endef

WF_BEAM_START_OVER = rm -rf $(WF_BEAM_WORK)/results $(WF_BEAM_WORK)/logs $(WF_BEAM_WORK)/reports \
  $(WF_BEAM_WORK)/objects $(WF_BEAM_LAYOUT) && mkdir -p $(WF_BEAM_RESULTS) && \
  cp $(WF_BEAM_NETLIST) $(WF_BEAM_RESULTS)/1_2_yosys.v && cp $(WF_BEAM_SDC) $(WF_BEAM_RESULTS)/1_2_yosys.sdc
wf_beam_clean = $(WF_BEAM_FLOW) $(1) > /dev/null

wf_beam-netlist: $(WF_BEAM_NETLIST) $(WF_BEAM_SDC) $(BUILD)/cells/dont_use.txt
	@for file in $(WF_BEAM_INPUTS) $(WF_BEAM_CONFIG); do \
	  test -s $$file || { echo "wf_beam: missing $$file"; exit 1; }; \
	done
	@mkdir -p $(WF_BEAM_WORK)
	$(call wf_beam_group,layout,,CLOCK TREE,$(WF_BEAM_INPUTS),$(WF_BEAM_START_OVER))
	$(call wf_beam_group,tree,CLOCK TREE,ROUTING,tools/estimate_rules.tcl,$(call wf_beam_clean,clean_cts clean_route clean_finish))
	$(call wf_beam_group,routing,ROUTING,FINISHING,,$(call wf_beam_clean,clean_route clean_finish))
	$(call wf_beam_group,finishing,FINISHING,,,$(call wf_beam_clean,clean_finish))

wf_beam-floorplan: wf_beam-netlist
	$(WF_BEAM_FLOW) floorplan

wf_beam-place: wf_beam-floorplan
	$(WF_BEAM_FLOW) place

wf_beam-cts: wf_beam-place
	$(WF_BEAM_FLOW) cts

wf_beam-grt: wf_beam-cts
	$(WF_BEAM_FLOW) grt

wf_beam-route: wf_beam-grt
	$(WF_BEAM_FLOW) route

# FINAL LAYOUT
# The final DEF and GDS go where the sign-off configuration reads them
WF_BEAM_FINAL ?= $(CURDIR)/$(BUILD)/wf_beam/final

# The flow merges the GDS again on every call, with new dates inside, so the
# final files are replaced only when the layout itself has changed. A signed
# off GDS then keeps its checksum.
wf_beam-final: wf_beam-route
	$(WF_BEAM_FLOW) finish
	@mkdir -p $(WF_BEAM_FINAL)
	@if cmp -s $(WF_BEAM_RESULTS)/6_final.def $(WF_BEAM_FINAL)/wf_beam.def && test -s $(WF_BEAM_FINAL)/wf_beam.gds; then \
	  echo "wf_beam: final layout unchanged, $(WF_BEAM_FINAL) kept"; \
	else \
	  cp $(WF_BEAM_RESULTS)/6_final.def $(WF_BEAM_FINAL)/wf_beam.def && \
	  cp $(WF_BEAM_RESULTS)/6_final.gds $(WF_BEAM_FINAL)/wf_beam.gds; \
	fi

# Global placement is judged from its DEF, since the viewer cannot read the
# router's database
WF_BEAM_LEFS = $(FLOW_HOME)/platforms/$(ORFS_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
WF_BEAM_REPORT_ENV = TECH_LEF=$(FLOW_HOME)/platforms/$(ORFS_PLATFORM)/lef/sg13g2_tech.lef \
  LEFS="$(WF_BEAM_LEFS)" PLACED_DEF=$(WF_BEAM_RESULTS)/3_3_place_gp.def \
  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 FASTROUTE_TCL=$(CURDIR)/flow/common/fastroute.tcl

wf_beam-place-report: wf_beam-place
	@mkdir -p $(WF_BEAM_LAYOUT)
	cd $(WF_BEAM_LAYOUT) && $(WF_BEAM_REPORT_ENV) CONGESTION_REPORT=$(WF_BEAM_LAYOUT)/3_3_congestion.rpt \
	  $(ROUTER_EXE) -threads $(ORFS_THREADS) -exit $(CURDIR)/flow/common/congestion.tcl \
	  > $(WF_BEAM_LAYOUT)/3_3_congestion.log 2>&1
	grep -A12 "Final congestion report" $(WF_BEAM_LAYOUT)/3_3_congestion.log
	rm -f $(WF_BEAM_LAYOUT)/3_3_place_gp.png
	cd $(WF_BEAM_LAYOUT) && $(WF_BEAM_REPORT_ENV) PICTURE=$(WF_BEAM_LAYOUT)/3_3_place_gp.png \
	  QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -exit $(CURDIR)/flow/common/picture.tcl \
	  > $(WF_BEAM_LAYOUT)/3_3_picture.log 2>&1
	test -s $(WF_BEAM_LAYOUT)/3_3_place_gp.png

# Signal pins by tile of the global-route database, for a hotspot of its
# congestion report. PIN_DENSITY_WINDOW (x0 y0 x1 y1 in um) also lists the
# masters inside it.
PIN_DENSITY_TILE ?= 28.8
PIN_DENSITY_COUNT ?= 8
PIN_DENSITY_WINDOW ?=

.PHONY: wf_beam-pin-density
wf_beam-pin-density:
	ODB=$(WF_BEAM_RESULTS)/5_1_grt.odb TILE=$(PIN_DENSITY_TILE) COUNT=$(PIN_DENSITY_COUNT) \
	  WINDOW="$(PIN_DENSITY_WINDOW)" $(ROUTER_EXE) -threads $(ORFS_THREADS) -exit $(CURDIR)/flow/common/pin_density.tcl

# The floorplan check reads the legalized placement
wf_beam-check: wf_beam-place
	LAYOUT_ODB=$(WF_BEAM_RESULTS)/3_place.odb LAYOUT_DEF=$(WF_BEAM_RESULTS)/3_place.def \
	  $(ROUTER_EXE) -threads $(ORFS_THREADS) -exit $(CURDIR)/flow/common/write_def.tcl > /dev/null
	python3 scripts/check_floorplan.py --def $(WF_BEAM_RESULTS)/3_place.def \
	  --config flow/wf_beam/config.mk $(addprefix --lef ,$(WF_BEAM_LEFS))

# VIEWS
# The abstract and one Liberty view per corner, each in a laypnr session of its
# own, from the latest database of the partition (WF_BEAM_VIEW_SOURCE names
# another stage). The views SDC drops the driving cell of the ports, which the
# timing model would otherwise count into every arc.
WF_BEAM_VIEWS ?= $(CURDIR)/$(BUILD)/wf_beam/views
WF_BEAM_VIEW_STAGES := 6_final 5_route 4_cts 3_place
WF_BEAM_VIEW_SOURCE ?= $(firstword $(foreach stage,$(WF_BEAM_VIEW_STAGES),\
  $(if $(wildcard $(WF_BEAM_RESULTS)/$(stage).odb),$(stage))))
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
WF_BEAM_SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
WF_BEAM_CORNER_slow := slow_1p08V_125C slow_1p08V_125C
WF_BEAM_CORNER_typ := typ_1p20V_25C typ_1p20V_25C
WF_BEAM_CORNER_fast := fast_1p32V_m40C fast_1p32V_m55C
wf_beam_view_libs = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_$(word 1,$(WF_BEAM_CORNER_$(1))).lib \
  $(KIT_REF)/sg13g2_sram/lib/$(WF_BEAM_SRAM)_$(word 2,$(WF_BEAM_CORNER_$(1))).lib
wf_beam_view = cd $(WF_BEAM_VIEWS) && VIEW_KIND=$(1) VIEW_LIBS="$(call wf_beam_view_libs,$(2))" \
  VIEW_OUT=$(WF_BEAM_VIEWS)/$(3) VIEW_SOURCE=$(WF_BEAM_RESULTS)/$(WF_BEAM_VIEW_SOURCE).odb \
  VIEW_SDC=$(WF_BEAM_VIEWS)/wf_beam_views.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/$(ORFS_PLATFORM) \
  $(ROUTER_EXE) -threads $(ORFS_THREADS) -exit $(CURDIR)/flow/common/views.tcl > $(1).log 2>&1 \
  || { tail -20 $(WF_BEAM_VIEWS)/$(1).log; exit 1; }

# The source is looked up after placement has run, so a second make expands it
wf_beam-views: wf_beam-place
	$(MAKE) --no-print-directory wf_beam-views-write

wf_beam-views-write:
	@test -n "$(WF_BEAM_VIEW_SOURCE)" -a -s "$(WF_BEAM_RESULTS)/$(WF_BEAM_VIEW_SOURCE).odb" || \
	  { echo "wf_beam-views: no partition database $(or $(WF_BEAM_VIEW_SOURCE),among $(WF_BEAM_VIEW_STAGES))"; exit 1; }
	@mkdir -p $(WF_BEAM_VIEWS)
	@rm -f $(WF_BEAM_VIEWS)/wf_beam.lef $(WF_BEAM_VIEWS)/wf_beam_*.lib $(WF_BEAM_VIEWS)/wf_beam.gds $(WF_BEAM_VIEWS)/*.log
	@echo "wf_beam-views: from $(WF_BEAM_VIEW_SOURCE).odb"
	grep -v '^set_driving_cell' $(WF_BEAM_SDC) > $(WF_BEAM_VIEWS)/wf_beam_views.sdc
	@! grep -q set_driving_cell $(WF_BEAM_VIEWS)/wf_beam_views.sdc || \
	  { echo "wf_beam-views: a set_driving_cell line is left in the views SDC"; exit 1; }
	$(call wf_beam_view,abstract,slow,wf_beam.lef)
	$(call wf_beam_view,slow,slow,wf_beam_slow.lib)
	$(call wf_beam_view,typ,typ,wf_beam_typ.lib)
	$(call wf_beam_view,fast,fast,wf_beam_fast.lib)
	@if [ "$(WF_BEAM_VIEW_SOURCE)" = 6_final ] && ! cmp -s $(WF_BEAM_FINAL)/wf_beam.gds $(WF_BEAM_VIEWS)/wf_beam.gds; then \
	  cp $(WF_BEAM_FINAL)/wf_beam.gds $(WF_BEAM_VIEWS)/wf_beam.gds; \
	fi
	@for view in wf_beam.lef wf_beam_slow.lib wf_beam_typ.lib wf_beam_fast.lib; do \
	  test -s $(WF_BEAM_VIEWS)/$$view || { echo "wf_beam-views: $$view was not written"; exit 1; }; \
	done
	@! grep -H -E '^\[?ERROR' $(WF_BEAM_VIEWS)/*.log || { echo "wf_beam-views: errors in the logs"; exit 1; }
	@grep -H -E '^ *(SIZE|library ?\()' $(WF_BEAM_VIEWS)/wf_beam.lef $(WF_BEAM_VIEWS)/wf_beam_*.lib

# The picture of the routed partition, small enough for the README
wf_beam-picture: wf_beam-final
	@mkdir -p $(WF_BEAM_LAYOUT)
	rm -f $(WF_BEAM_LAYOUT)/final.png
	cd $(WF_BEAM_LAYOUT) && $(WF_BEAM_REPORT_ENV) PLACED_DEF=$(WF_BEAM_FINAL)/wf_beam.def \
	  PICTURE=$(WF_BEAM_LAYOUT)/final.png PICTURE_WIDTH=800 \
	  QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -exit $(CURDIR)/flow/common/picture.tcl \
	  > $(WF_BEAM_LAYOUT)/final_picture.log 2>&1
	test -s $(WF_BEAM_LAYOUT)/final.png

wf_beam-clean-layout:
	rm -rf $(WF_BEAM_WORK) $(WF_BEAM_LAYOUT)
