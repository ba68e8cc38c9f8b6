# FILL BOUND
# Sign-off does not extract the metal fill. make fill-bound writes each level's
# final layout with every fill shape as a wire of a grounded net, runs the
# sign-off command's parasitics and slack checks on it, and times the whole
# block flat on those parasitics for the boundary skew. It runs after make
# signoff, whose runs give the figures without fill. A slack or skew miss with
# grounded fill is a finding of the study, reported in the table, and does not
# fail the target; a run that leaves no figures does.

FILL_BOUND_DIR ?= $(BUILD)/fill_bound
FILL_BOUND_CORES ?= 4
FILL_BOUND_ODB_wf_beam ?= $(BUILD)/wf_beam/orfs/results/ihp-sg13g2/wf_beam/base/6_final.odb
FILL_BOUND_ODB_rize_wf ?= $(BUILD)/rize_wf/orfs/results/ihp-sg13g2/rize_wf/base/6_final.odb

.PHONY: fill-bound fill-bound-test $(addprefix fill-bound-,$(LEVELS))

# $(1) database, $(2) DEF written
fill_ground_run = FILL_GROUND_ODB=$(abspath $(1)) FILL_GROUND_DEF=$(abspath $(2)) \
  $(ROUTER_EXE) -threads $(FILL_BOUND_CORES) -exit flow/common/fill_ground.tcl > $(2).log 2>&1
fill_ground = mkdir -p $(dir $(2)) && $(call fill_ground_run,$(1),$(2)) || { tail -5 $(2).log; exit 1; }

$(addprefix fill-bound-,$(LEVELS)): fill-bound-%:
	$(call fill_ground,$(FILL_BOUND_ODB_$*),$(FILL_BOUND_DIR)/$*_ground.def)
	grep 'fill ground:' $(FILL_BOUND_DIR)/$*_ground.def.log
	-signoff run $(call level_signoff,$*) -D layout_def=$(FILL_BOUND_DIR)/$*_ground.def --only parasitics,slack \
	  -j $(FILL_BOUND_CORES) --out $(FILL_BOUND_DIR)/signoff/$*
	test -s $(FILL_BOUND_DIR)/signoff/$*/report.json

fill-bound: fill-bound-wf_beam fill-bound-rize_wf
	$(MAKE) --no-print-directory flat-timing-run TARGETS_STAGE=fill_ground TARGETS_PARTITION_STAGE=fill_ground
	-$(PYTHON) scripts/check_targets.py skew $(BUILD)/flat_timing/fill_ground > $(FILL_BOUND_DIR)/skew.txt
	grep -q 'worst boundary skew' $(FILL_BOUND_DIR)/skew.txt
	grep 'worst boundary skew' $(FILL_BOUND_DIR)/skew.txt
	$(PYTHON) scripts/density/fill_bound.py --out $(FILL_BOUND_DIR)/slack.tsv \
	  $(foreach level,$(LEVELS),--level $(level)=$(BUILD)/signoff/$(level)/report.json,$(FILL_BOUND_DIR)/signoff/$(level)/report.json)

# A database without fill must stop the study
fill-bound-test:
	@rm -rf $(FILL_BOUND_DIR)/test && mkdir -p $(FILL_BOUND_DIR)/test
	@$(call expect_miss,$(call fill_ground_run,$(BUILD)/wf_beam/orfs/results/ihp-sg13g2/wf_beam/base/5_2_route.odb,\
	  $(FILL_BOUND_DIR)/test/unfilled.def),1,a database without fill)
	@$(call expect_miss,$(PYTHON) scripts/density/fill_bound.py --out $(FILL_BOUND_DIR)/test/slack.tsv \
	  --level wf_beam=$(FILL_BOUND_DIR)/test/unfilled.def.log$(comma)$(BUILD)/signoff/wf_beam/report.json,2,a report that is not JSON)
