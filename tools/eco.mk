# METAL-ONLY ECO
# make VARIANT=fr eco-LEVEL ECO_PATCH=FILE runs flow/common/metal_eco.tcl in
# laypnr on the level's routed release database (the base variant's
# 6_final.odb, which carries the fill), as a flow variant of its own
# (ECO_VARIANT) in a work folder of its own under ECO_ROOT, so that the
# release is only read. The flow's final report and GDS steps then run on that
# variant, and its DEF, GDS and netlist go to ECO_ROOT/LEVEL/final/.

ECO_VARIANT ?= trial
ECO_ROOT ?= $(CURDIR)/$(BUILD)/trial
ECO_PATCH ?=
ECO_FILL_MARGIN ?= 10
# The stage routes without timing and cures antennas with metal bridges alone,
# since laypnr's detailed_route may otherwise add cells for an antenna.
ECO_ROUTE_ARGS ?= -no_timing -bridge_antennas

ECO_SOURCE_wf_beam = $(WF_BEAM_RESULTS)
ECO_SOURCE_rize_wf = $(RIZE_WF_RESULTS)
ECO_TIMING_wf_beam = $(WF_BEAM_WORK)/reports/$(ORFS_PLATFORM)/wf_beam/base/6_final_judgement.rpt
ECO_TIMING_rize_wf = $(RIZE_WF_REPORTS)/6_final_judgement.rpt
ECO_FLOW_wf_beam = $(WF_BEAM_FLOW)
ECO_FLOW_rize_wf = $(RIZE_WF_FLOW)

eco_work = $(ECO_ROOT)/$(1)/orfs
eco_folder = $(call eco_work,$(1))/$(2)/$(ORFS_PLATFORM)/$(1)/$(ECO_VARIANT)
eco_flow = $(ECO_FLOW_$(1)) WORK_HOME=$(call eco_work,$(1)) FLOW_VARIANT=$(ECO_VARIANT)

# $(1) level, $(2) patch. The flow's run target tees the log under pipefail,
# so a refusal stops make. The fill hook writes the database before the last
# checks, so a failed stage removes it.
eco_stage = ECO_SOURCE=$(ECO_SOURCE_$(1))/6_final.odb ECO_PATCH_FILE=$(abspath $(2)) \
  ECO_OUT=$(call eco_folder,$(1),results)/6_1_fill.odb ECO_REPORT=$(call eco_folder,$(1),reports)/6_0_eco.txt \
  ECO_FILL_MARGIN=$(ECO_FILL_MARGIN) ECO_ROUTE_ARGS="$(ECO_ROUTE_ARGS)" \
  $(call eco_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/metal_eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
  || { rm -f $(call eco_folder,$(1),results)/6_1_fill.odb; exit 1; }

eco_clean = rm -rf $(foreach folder,results reports logs objects,$(call eco_folder,$(1),$(folder))) && \
  mkdir -p $(foreach folder,results reports logs,$(call eco_folder,$(1),$(folder)))

.PHONY: eco-wf_beam eco-rize_wf eco-test
eco-wf_beam eco-rize_wf: eco-%:
	@test -n "$(ECO_PATCH)" -a -s "$(ECO_PATCH)" || { echo "eco-$*: give ECO_PATCH=FILE"; exit 1; }
	@test -s $(ECO_SOURCE_$*)/6_final.odb -a -s $(ECO_SOURCE_$*)/6_1_fill.sdc || \
	  { echo "eco-$*: no routed database in $(ECO_SOURCE_$*)"; exit 1; }
	$(call eco_clean,$*)
	rm -f $(addprefix $(ECO_ROOT)/$*/final/,$*.def $*.gds $*.v eco.txt)
	@date +%s > $(call eco_folder,$*,reports)/6_0_eco.started
	$(call eco_stage,$*,$(ECO_PATCH))
	cp $(ECO_SOURCE_$*)/6_1_fill.sdc $(ECO_SOURCE_$*)/6_final.sdc $(call eco_folder,$*,results)/
	$(call eco_flow,$*) do-6_report do-gds
	@$(PYTHON) scripts/eco/compare_layouts.py --before $(ECO_SOURCE_$*)/6_final.def \
	  --after $(call eco_folder,$*,results)/6_final.def --eco-report $(call eco_folder,$*,reports)/6_0_eco.txt \
	  --timing-before $(ECO_TIMING_$*) --timing-after $(call eco_folder,$*,reports)/6_final_judgement.rpt \
	  > $(call eco_folder,$*,reports)/6_9_eco_compare.txt; status=$$?; \
	  echo "eco-$*: $$(( $$(date +%s) - $$(cat $(call eco_folder,$*,reports)/6_0_eco.started) )) s from the patch to the final files" \
	  >> $(call eco_folder,$*,reports)/6_9_eco_compare.txt; \
	  cat $(call eco_folder,$*,reports)/6_9_eco_compare.txt; exit $$status
	@mkdir -p $(ECO_ROOT)/$*/final
	cp $(call eco_folder,$*,results)/6_final.def $(ECO_ROOT)/$*/final/$*.def
	cp $(call eco_folder,$*,results)/6_final.gds $(ECO_ROOT)/$*/final/$*.gds
	cp $(call eco_folder,$*,results)/6_final.v $(ECO_ROOT)/$*/final/$*.v
	cp $(call eco_folder,$*,reports)/6_9_eco_compare.txt $(ECO_ROOT)/$*/final/eco.txt

# Bad patches must stop the stage before it writes a database, each with its
# own message. They run as a variant of their own, beside the trial.
METAL_ECO_TEST = $(ECO_ROOT)/metal_eco_test
METAL_ECO_SAYS_flop_clock := spare_c07_dff_clk_core_0/CLK is a clock, scan or reset pin
METAL_ECO_SAYS_no_cell := no cell spare_c99_nand2_0
METAL_ECO_SAYS_new_cell := keys a metal-only patch cannot hold: add
METAL_ECO_SAYS_clock_net := spare_c07_gclk_clk_core is a clock or supply net
METAL_ECO_SAYS_lost_driver := spare_c07_hi would keep

# $(1) case
eco_expect = $(call eco_clean,wf_beam) && \
  ( $(call eco_stage,wf_beam,tests/cases/eco_$(1).json) ) > $(METAL_ECO_TEST)/$(1).log 2>&1; code=$$?; \
  if [ $$code -ne 0 ] && grep -q -F -- '$(METAL_ECO_SAYS_$(1))' $(METAL_ECO_TEST)/$(1).log && \
    ! test -e $(call eco_folder,wf_beam,results)/6_1_fill.odb; then \
    echo "eco-test: $(1) refused as it should ($$code): $(METAL_ECO_SAYS_$(1))"; \
  else \
    echo "eco-test: $(1) gave $$code, not a refusal with '$(METAL_ECO_SAYS_$(1))'"; \
    tail -5 $(METAL_ECO_TEST)/$(1).log; exit 1; \
  fi

eco-test: ECO_VARIANT = eco_test
eco-test:
	@test -s $(ECO_SOURCE_wf_beam)/6_final.odb || { echo "eco-test: no routed partition in $(ECO_SOURCE_wf_beam)"; exit 1; }
	@rm -rf $(METAL_ECO_TEST) && mkdir -p $(METAL_ECO_TEST)
	@$(call eco_expect,flop_clock)
	@$(call eco_expect,no_cell)
	@$(call eco_expect,new_cell)
	@$(call eco_expect,clock_net)
	@$(call eco_expect,lost_driver)
	@sed -E '/^ *- spare_c07_nand2_0 /s/PLACED \( [0-9]+ [0-9]+ \)/PLACED ( 0 0 )/' $(ECO_SOURCE_wf_beam)/6_final.def \
	  > $(METAL_ECO_TEST)/moved.def
	@$(call expect_miss,$(PYTHON) scripts/eco/compare_layouts.py --before $(ECO_SOURCE_wf_beam)/6_final.def \
	  --after $(METAL_ECO_TEST)/moved.def,1,a layout with a spare cell moved)
	@head -n 1000000 $(ECO_SOURCE_wf_beam)/6_final.def > $(METAL_ECO_TEST)/cut.def
	@$(call expect_miss,$(PYTHON) scripts/eco/compare_layouts.py --before $(ECO_SOURCE_wf_beam)/6_final.def \
	  --after $(METAL_ECO_TEST)/cut.def,2,a DEF cut short)
	@rm -f $(METAL_ECO_TEST)/moved.def $(METAL_ECO_TEST)/cut.def
