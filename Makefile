PYTHON ?= python3
BUILD := build
LEVELS := wf_beam rize_wf
KIT_LIBS = $(sort $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/*.lib))

.DELETE_ON_ERROR:
.PHONY: all cells check-cells synth test model early ci $(addsuffix -synth,$(LEVELS)) $(addsuffix -test,$(LEVELS)) $(addsuffix -early,$(LEVELS)) FORCE
.SECONDEXPANSION:

all: synth

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, whatever their dates. Each stage
# depends on a stamp holding the sha256 of its inputs, and the stamp is rewritten only when a
# sum differs. The second argument is a command whose output joins the sums (a tool version).
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(2) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# CELL LIST
cells: $(BUILD)/cells/dont_use.txt

$(BUILD)/cells/inputs.sha256: FORCE
	$(if $(KIT_LIBS),,$(error no standard-cell Liberty under PDK_ROOT=$(PDK_ROOT)))
	$(call stamp,scripts/cell_list.py $(KIT_LIBS),)

$(BUILD)/cells/dont_use.txt: $(BUILD)/cells/inputs.sha256
	$(PYTHON) scripts/cell_list.py --out $(@D) $(KIT_LIBS)

STDCELL_SLOW_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
WF_BEAM_NETLISTS ?= $(BUILD)/wf_beam/synth/wf_beam.v
RIZE_WF_NETLISTS ?= $(BUILD)/rize_wf/synth/rize_wf.v

check-cells: $(BUILD)/cells/dont_use.txt
	$(PYTHON) scripts/check_cell_list.py --cells $(BUILD)/cells --macro 'RM_IHPSG13_*' \
	  --macro-lib $(SRAM_LIB) $(WF_BEAM_NETLISTS)
	$(PYTHON) scripts/check_cell_list.py --cells $(BUILD)/cells --macro wf_beam \
	  --clock-pin wf_beam/clk_core $(RIZE_WF_NETLISTS)

# SYNTHESIS
# The recipes live in the tools folder with the tool's own commands.
include tools/synth.mk

synth: $(addsuffix -synth,$(LEVELS))

# TESTS
TEST_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_CORES ?= 6

test: $(addsuffix -test,$(LEVELS))

$(addsuffix -test,$(LEVELS)): %-test:
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --only $(TEST_CHECKS) --out $(BUILD)/signoff_test/$*

# The partition is judged on its placed DEF, the top on its synthesized netlist.
early: $(addsuffix -early,$(LEVELS))

EARLY_INPUT_wf_beam = $(WF_BEAM_PLACED_DEF)
EARLY_INPUT_rize_wf = $(BUILD)/rize_wf/synth/rize_wf.v

$(addsuffix -early,$(LEVELS)): %-early: $$(EARLY_INPUT_$$*)
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --early $(EARLY_INPUT_$*)

model:
	$(PYTHON) tests/gen_cases.py

# PHYSICAL FLOW
# Floorplan, placement, clock tree and routing targets of each level (wf_beam-floorplan,
# wf_beam-place and so on) come from these includes once they exist.
-include tools/orfs.mk
-include tools/orfs_top.mk
include scripts/targets.mk

# PLACED PARTITION
# make wf_beam-placed runs the partition through detailed placement and writes its DEF and
# netlist. The checks below read only these files, so that they can run side by side.
WF_BEAM_CI := $(BUILD)/wf_beam/ci
WF_BEAM_PLACED_ODB = $(WF_BEAM_RESULTS)/3_place.odb
WF_BEAM_PLACED_DEF := $(WF_BEAM_CI)/wf_beam_placed.def
WF_BEAM_PLACED_NETLIST := $(WF_BEAM_CI)/wf_beam_placed.v
WF_BEAM_COMPARED_NETLIST := $(WF_BEAM_CI)/wf_beam_compared.v
WF_BEAM_MODE_SDCS := constraints/wf_beam_func.sdc constraints/wf_beam_shift.sdc

.PHONY: wf_beam-placed wf_beam-check-placement wf_beam-check-floorplan wf_beam-equiv

$(WF_BEAM_PLACED_ODB):
	@echo "no placed partition at $@: run make wf_beam-placed"
	@exit 1

wf_beam-check-floorplan: $(WF_BEAM_PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(WF_BEAM_PLACED_DEF) \
	  --config flow/wf_beam/config.mk $(addprefix --lef ,$(WF_BEAM_LEFS))

# Tool commands of the placement checks and the equivalence check
include tools/ci.mk
include tools/equiv.mk
include tools/scan.mk

# CONTINUOUS INTEGRATION
# Each step runs make on its targets with its output in build/ci/STEP.log, and records
# pass or fail, so that one failure stops nothing else. A step whose needs failed is not
# run and counts as failed. After synthesis the steps leave the synthesis stamps alone,
# because they run side by side and would rewrite them together.
# A step runs its own make serially, since the layout flow's make loses a side product
# (2_1_floorplan.sdc) when its floorplan targets run in parallel.
CI_DIR := $(BUILD)/ci
CI_JOBS ?= 3
CI_KEEP = $(addprefix -o ,$(BUILD)/cells/inputs.sha256 $(BUILD)/wf_beam/synth/inputs.sha256 \
  $(BUILD)/rize_wf/synth/inputs.sha256)

CI_STEPS := bench-wf_beam bench-rize_wf synth place-wf_beam placement-wf_beam equiv-wf_beam \
  early-wf_beam early-rize_wf floorplan-wf_beam cells scan-wf_beam reset-rize_wf macs2-rize_wf \
  macs3-rize_wf

CI_MAKE_bench-wf_beam := wf_beam-test
CI_MAKE_bench-rize_wf := rize_wf-test
CI_MAKE_synth := -j 2 synth
CI_MAKE_place-wf_beam = $(CI_KEEP) wf_beam-placed
CI_MAKE_placement-wf_beam = $(CI_KEEP) wf_beam-check-placement
CI_MAKE_equiv-wf_beam = $(CI_KEEP) wf_beam-equiv
CI_MAKE_early-wf_beam = $(CI_KEEP) wf_beam-early
CI_MAKE_early-rize_wf = $(CI_KEEP) rize_wf-early
CI_MAKE_floorplan-wf_beam = $(CI_KEEP) wf_beam-check-floorplan
CI_MAKE_cells = $(CI_KEEP) check-cells \
  'WF_BEAM_NETLISTS=$(BUILD)/wf_beam/synth/wf_beam.v $(WF_BEAM_PLACED_NETLIST)'

CI_MAKE_scan-wf_beam = $(CI_KEEP) wf_beam-scan-shift wf_beam-scan-enable
CI_MAKE_reset-rize_wf := rize_wf-reset-rtl
CI_MAKE_macs2-rize_wf := rize_wf-macs2
CI_MAKE_macs3-rize_wf := rize_wf-macs3

CI_NEEDS_place-wf_beam := synth
CI_NEEDS_placement-wf_beam := place-wf_beam
CI_NEEDS_equiv-wf_beam := place-wf_beam
CI_NEEDS_early-wf_beam := place-wf_beam
CI_NEEDS_early-rize_wf := synth
CI_NEEDS_floorplan-wf_beam := place-wf_beam
CI_NEEDS_cells := synth place-wf_beam
CI_NEEDS_scan-wf_beam := place-wf_beam

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@-$(MAKE) --no-print-directory --output-sync=target -k -j $(CI_JOBS) $(addprefix ci-,$(CI_STEPS))
	@passed=$$(cat $(CI_DIR)/*.status 2>/dev/null | grep -cx pass || true); \
	  failed=$$(( $(words $(CI_STEPS)) - passed )); \
	  echo "$$passed passed, $$failed failed" > $(CI_DIR)/summary.txt; \
	  cat $(CI_DIR)/summary.txt; \
	  test $$failed -eq 0

.PHONY: $(addprefix ci-,$(CI_STEPS))
$(addprefix ci-,$(CI_STEPS)): ci-%: $$(addprefix ci-,$$(CI_NEEDS_$$*))
	@start=$$(date +%s); \
	  missing=; \
	  for need in $(CI_NEEDS_$*); do \
	    grep -qx pass $(CI_DIR)/$$need.status 2>/dev/null || missing="$$missing $$need"; \
	  done; \
	  if [ -n "$$missing" ]; then \
	    echo "not run, since$$missing failed" > $(CI_DIR)/$*.log; \
	    status=1; \
	  else \
	    $(MAKE) --no-print-directory -j 1 -S $(CI_MAKE_$*) > $(CI_DIR)/$*.log 2>&1; \
	    status=$$?; \
	  fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 0 ]; then \
	    echo pass > $(CI_DIR)/$*.status; \
	    echo "PASS  $* ($$seconds s)"; \
	  else \
	    echo fail > $(CI_DIR)/$*.status; \
	    echo "FAIL  $* ($$seconds s), last lines of $(CI_DIR)/$*.log:"; \
	    tail -n 25 $(CI_DIR)/$*.log | sed 's/^/      /'; \
	  fi

# SIGN-OFF
# Every level from the checkout to GDS, then the sign-off command on each level and the
# project's own scripts. Each part runs even when an earlier one failed, so that one run
# shows every miss; the target fails at the end if any part did.
SIGNOFF_PARTS := signoff-layout signoff-wf_beam signoff-rize_wf scan-shift reset-check \
  flat-timing flat-timing-hold check-targets

.PHONY: signoff signoff-layout signoff-wf_beam signoff-rize_wf
signoff:
	@failed=; \
	  for part in $(SIGNOFF_PARTS); do \
	    $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	  done; \
	  if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	  echo "make signoff: every part passed"

signoff-layout:
	$(MAKE) --no-print-directory cells
	$(MAKE) --no-print-directory wf_beam-synth
	$(MAKE) --no-print-directory wf_beam-final
	$(MAKE) --no-print-directory wf_beam-views
	$(MAKE) --no-print-directory rize_wf-synth
	$(MAKE) --no-print-directory rize_wf-final

signoff-wf_beam signoff-rize_wf: signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_RUN_CORES)

SIGNOFF_RUN_CORES ?= 8

# HAND-OFF VIEWS
# What chip integration takes of each level: GDS, abstract, Liberty per corner, the routed
# netlist, the parasitics that sign-off extracted for each corner, and the constraints of each
# mode. The parasitics come from the level's last sign-off run, so run that first.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: handoff
handoff: rize_wf-views wf_beam-views
	@rm -rf $(HANDOFF)
	@for level in wf_beam rize_wf; do \
	  for corner in $(HANDOFF_CORNERS); do \
	    test -s $(BUILD)/signoff/$$level/parasitics/$$corner.spef || \
	      { echo "handoff: no $$corner parasitics of $$level; run make signoff-$$level first"; exit 1; }; \
	  done; \
	done
	mkdir -p $(HANDOFF)/wf_beam $(HANDOFF)/rize_wf
	cp $(WF_BEAM_FINAL)/wf_beam.gds $(WF_BEAM_VIEWS)/wf_beam.lef $(WF_BEAM_VIEWS)/wf_beam_*.lib $(HANDOFF)/wf_beam/
	cp $(WF_BEAM_RESULTS)/6_final.v $(HANDOFF)/wf_beam/wf_beam.v
	cp constraints/wf_beam_func.sdc constraints/wf_beam_shift.sdc $(HANDOFF)/wf_beam/
	cp $(RIZE_WF_FINAL)/rize_wf.gds $(RIZE_WF_VIEWS)/rize_wf.lef $(RIZE_WF_VIEWS)/rize_wf_*.lib $(HANDOFF)/rize_wf/
	cp $(RIZE_WF_RESULTS)/6_final.v $(HANDOFF)/rize_wf/rize_wf.v
	cp constraints/rize_wf_func.sdc constraints/rize_wf_shift.sdc $(HANDOFF)/rize_wf/
	for level in wf_beam rize_wf; do \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp $(BUILD)/signoff/$$level/parasitics/$$corner.spef $(HANDOFF)/$$level/$${level}_$$corner.spef; \
	  done; \
	done
	@ls -l $(HANDOFF)/wf_beam $(HANDOFF)/rize_wf

FORCE:
