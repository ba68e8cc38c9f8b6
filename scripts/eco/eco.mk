# METAL-ONLY ECO TRIALS
# The trial changes of the derivative stay patches against the frozen RTL. trial-rtl applies
# them to a copy of rtl/ in build/fr/trial/rtl, and each trial design file takes its own
# level's patched files from there and the rest from rtl/. The simulations and the
# resynthesis of the trials are in the tools include.
TRIAL := $(BUILD)/trial
TRIAL_LEVELS := wf_beam rize_wf
TRIAL_PATCHES := $(foreach level,$(TRIAL_LEVELS),eco/trial/$(level).patch)
trial_design = designs/$(1)$(LEVEL_SUFFIX)_trial.json
trial_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call trial_design,$(1)))
trial_defines = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("defines", [])))' $(call trial_design,$(1)))

.PHONY: trial-rtl $(addprefix trial-eco-,$(TRIAL_LEVELS)) trial-eco trial-eco-test

trial-rtl: $(TRIAL)/rtl/applied.txt

$(TRIAL)/rtl/inputs.sha256: FORCE
	$(if $(VARIANT),,$(error the trials belong to the derivative: make VARIANT=fr trial-rtl))
	$(call stamp,$(sort $(wildcard rtl/*.sv)) $(TRIAL_PATCHES),patch --version | head -1;)

# A patch that does not apply exactly stops the target.
$(TRIAL)/rtl/applied.txt: $(TRIAL)/rtl/inputs.sha256
	rm -f $(TRIAL)/rtl/*.sv $@
	cp rtl/*.sv $(TRIAL)/rtl/
	for patch in $(TRIAL_PATCHES); do \
	  echo "$$patch:"; \
	  patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $(TRIAL) < $$patch || exit 1; \
	done > $@.log
	mv $@.log $@
	@cat $@

# PATCH DERIVATION
# The patch of a level comes from its resynthesized trial netlist and the routed release
# layout. Spare cells come from the layout, or from the planned sites while the layout has
# none. The list beside each trial patch holds the registers that the change is meant to touch.
# eco/LEVEL.blocked lists spares of the release layout that a patch must not use, because the
# router reaches their pins only by moving wires of other nets.
TRIAL_LIBERTY = $(STDCELL_SLOW_LIB)
TRIAL_ROUTED_DEF = $(BUILD)/$(1)/final/$(1).def
TRIAL_TAKEN ?=
TRIAL_LEFS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(SRAM).lef $(BUILD)/wf_beam/views/wf_beam.lef
spare_sites = $(shell $(MAKE) -s --no-print-directory -f $(call level_flow,$(1))/config.mk \
  -f scripts/eco/print.mk print-SPARE_SITES)

define derive_patch
$(PYTHON) scripts/eco/derive_patch.py --level $(1) \
  --trial $(TRIAL)/$(1)/synth/$(1).v --trial-registers $(TRIAL)/$(1)/synth/$(1).registers.tsv \
  --release-registers $(BUILD)/$(1)/synth/$(1).registers.tsv --def $(2) \
  --liberty $(TRIAL_LIBERTY) $(addprefix --lef ,$(TRIAL_LEFS)) --spare-cells flow/common/spare_cells.txt \
  --sites '$(call spare_sites,$(1))' --expect eco/trial/$(1).changed \
  $(if $(TRIAL_TAKEN),--taken $(TRIAL_TAKEN)) $(if $(wildcard eco/$(1).blocked),--blocked eco/$(1).blocked)
endef

$(addprefix trial-eco-,$(TRIAL_LEVELS)): trial-eco-%: $(TRIAL)/$$*/synth/$$*.v
	$(call derive_patch,$*,$(call TRIAL_ROUTED_DEF,$*)) --out eco/trial/$*.eco.json

trial-eco: $(addprefix trial-eco-,$(TRIAL_LEVELS))

# Each bad input must end the derivation with its own message and a non-zero exit: a cone
# gate that no spare replaces, every spare flop taken, and two patches that the check must refuse.
ECO_TEST := $(TRIAL)/eco_test

trial-eco-test: $(TRIAL)/wf_beam/synth/wf_beam.v eco/trial/wf_beam.eco.json
	@rm -rf $(ECO_TEST)
	@mkdir -p $(ECO_TEST)
	$(PYTHON) scripts/eco/bad_inputs.py --netlist $< --patch eco/trial/wf_beam.eco.json --out $(ECO_TEST) \
	  --spare-cells flow/common/spare_cells.txt --sites '$(call spare_sites,wf_beam)'
	@for case in no_spare_type spares_out swapped port_net; do \
	  $(call derive_patch,wf_beam,$(call TRIAL_ROUTED_DEF,wf_beam)) $$(cat $(ECO_TEST)/$$case.args) \
	    --out $(ECO_TEST)/$$case.json > $(ECO_TEST)/$$case.log 2>&1; \
	  status=$$?; \
	  message=$$(cat $(ECO_TEST)/$$case.expect); \
	  if [ $$status -eq 0 ] || ! grep -q "$$message" $(ECO_TEST)/$$case.log; then \
	    echo "FAIL  $$case: exit $$status, expected a failure with '$$message'"; tail -5 $(ECO_TEST)/$$case.log; exit 1; \
	  fi; \
	  echo "PASS  $$case: exit $$status, $$(grep -m1 "$$message" $(ECO_TEST)/$$case.log)"; \
	done
