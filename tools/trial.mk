# ECO TRIALS: SIMULATION AND RESYNTHESIS
# poppy runs each trial bench on the trial RTL, where it must pass, and on the release RTL,
# where it must fail. The locked bench then runs every plusargs line of the level's design
# file on the trial RTL. gatesyn resynthesizes the trial RTL with the project's script.

TRIAL_SECONDS ?= 300
TRIAL_SIM = timeout $(TRIAL_SECONDS) $(POPPY) sim -nospecify --threads $(SIM_THREADS)
design_plusargs = $(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(1)
design_bench_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(1))

TRIAL_SIM_DIR := $(TRIAL)/sim

.PHONY: $(foreach level,$(TRIAL_LEVELS),trial-bench-$(level) trial-bench-$(level)-release trial-locked-$(level) \
  trial-synth-$(level)) trial-bench trial-locked trial-synth

# A run passes on exit 0 with the bench's pass line and no BENCH FAIL or ERROR line.
# $(1) log, $(2) top, $(3) defines, $(4) files, $(5) plusargs
define trial_run
$(TRIAL_SIM) $(addprefix +define+,$(3)) --top $(2) $(4) $(SIM_CELLS) $(5) > $(1) 2>&1; \
  status=$$?; \
  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(1) && ! grep -qE '^(BENCH FAIL|ERROR)' $(1); then \
    result=pass; \
  elif [ $$status -eq 124 ]; then \
    result=timeout; \
  else \
    result=fail; \
  fi
endef

# TRIAL BENCHES
$(foreach level,$(TRIAL_LEVELS),trial-bench-$(level)): trial-bench-%: $(TRIAL)/rtl/applied.txt
	@mkdir -p $(TRIAL_SIM_DIR)
	@$(call trial_run,$(TRIAL_SIM_DIR)/$*_trial.log,$*_trial_tb,$(call trial_defines,$*),\
	  $(call trial_files,$*) tb/trial/$*_trial_tb.sv,); \
	  grep -E '^(BENCH|.*: .*(flagged|ERROR [0-9a-f]{8}))' $(TRIAL_SIM_DIR)/$*_trial.log; \
	  echo "$* trial bench on the trial RTL: $$result (exit $$status)"; \
	  test $$result = pass

# The same bench on the frozen RTL must fail, and on its own check rather than a crash.
$(foreach level,$(TRIAL_LEVELS),trial-bench-$(level)-release): trial-bench-%-release:
	@mkdir -p $(TRIAL_SIM_DIR)
	@$(call trial_run,$(TRIAL_SIM_DIR)/$*_release.log,$*_trial_tb,$(call design_defines,$*),\
	  $(call design_files,$*) tb/trial/$*_trial_tb.sv,); \
	  grep -E '^BENCH' $(TRIAL_SIM_DIR)/$*_release.log; \
	  echo "$* trial bench on the release RTL: $$result (exit $$status)"; \
	  test $$result = fail && grep -q '^BENCH FAIL' $(TRIAL_SIM_DIR)/$*_release.log

trial-bench: $(foreach level,$(TRIAL_LEVELS),trial-bench-$(level) trial-bench-$(level)-release)

# LOCKED BENCH ON THE TRIAL RTL
$(foreach level,$(TRIAL_LEVELS),trial-locked-$(level)): trial-locked-%: $(TRIAL)/rtl/applied.txt
	@mkdir -p $(TRIAL_SIM_DIR)
	@$(call design_plusargs,$(call trial_design,$*)) | { \
	  failed=0; \
	  while read -r plusargs; do \
	    name=$$(echo $$plusargs | tr -d '+' | tr ' =' '_-'); \
	    log=$(TRIAL_SIM_DIR)/$*_locked_$$name.log; \
	    start=$$(date +%s); \
	    $(call trial_run,$$log,rize_wf_tb,$(call trial_defines,$*),\
	      $(call trial_files,$*) $(call design_bench_files,$(call trial_design,$*)),$$plusargs +period_ns=8.333); \
	    echo "$* locked bench $$plusargs: $$result (exit $$status, $$(( $$(date +%s) - start )) s)"; \
	    if [ $$result != pass ]; then failed=$$((failed + 1)); grep -E '^(BENCH FAIL|ERROR)' $$log | head -3; fi; \
	  done; \
	  test $$failed -eq 0; }

trial-locked: $(foreach level,$(TRIAL_LEVELS),trial-locked-$(level))

# RESYNTHESIS
# The trial netlist is the reference of the ECO layout's equivalence check. The settings are
# those of synth.mk, with the trial files and an output folder of their own.
trial-synth: $(foreach level,$(TRIAL_LEVELS),trial-synth-$(level))
$(foreach level,$(TRIAL_LEVELS),trial-synth-$(level)): trial-synth-%: $(TRIAL)/$$*/synth/$$*.v

TRIAL_SYNTH_wf_beam = macros=$(SRAM) resets=rst_core_n
TRIAL_SYNTH_rize_wf = blackbox=wf_beam blackbox_lib=$(WF_BEAM_LIB) 'resets=rst_core_n rst_fabric_n'

# $(1) level
define trial_synth_rules
$(TRIAL)/$(1)/synth/inputs.sha256: $(TRIAL)/rtl/applied.txt $(BUILD)/cells/dont_use.txt FORCE
	$$(call stamp,$$(call trial_files,$(1)) constraints/$(1)_func.sdc $(BUILD)/cells/dont_use.txt \
	  tools/synth.tcl tools/trial.mk $$(call trial_design,$(1)) $(if $(filter rize_wf,$(1)),$$(WF_BEAM_LIB)),gatesyn --version;)

$(TRIAL)/$(1)/synth/$(1).v: $(TRIAL)/$(1)/synth/inputs.sha256
	gatesyn tools/synth.tcl top=$(1) out=$$(@D) sdc=constraints/$(1)_func.sdc \
	  dont_use=$(BUILD)/cells/dont_use.txt $$(TRIAL_SYNTH_$(1)) 'defines=$$(call trial_defines,$(1))' \
	  threads=$$(SYNTH_THREADS) effort=$$(SYNTH_EFFORT) \
	  $$(call trial_files,$(1)) > $$(@D)/synth.log 2>&1 || { tail -30 $$(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $$(@D)/synth.log
endef

$(foreach level,$(TRIAL_LEVELS),$(eval $(call trial_synth_rules,$(level))))
