PYTHON ?= python3
BUILD := build
LEVELS := wf_beam rize_wf
KIT_LIBS = $(sort $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/*.lib))

.DELETE_ON_ERROR:
.PHONY: all cells check-cells synth test model early $(addsuffix -synth,$(LEVELS)) $(addsuffix -test,$(LEVELS)) $(addsuffix -early,$(LEVELS)) FORCE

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
test: $(addsuffix -test,$(LEVELS))

$(addsuffix -test,$(LEVELS)): %-test:
	signoff run signoff/$*.toml --only lock,design,bench --out $(BUILD)/signoff_test/$*

early: $(addsuffix -early,$(LEVELS))

$(addsuffix -early,$(LEVELS)): %-early: %-synth
	signoff run signoff/$*.toml --early $(BUILD)/$*/synth/$*.v

model:
	$(PYTHON) tests/gen_cases.py

# PHYSICAL FLOW
# Floorplan, placement, clock tree and routing targets of each level (wf_beam-floorplan,
# wf_beam-place and so on) come from these includes once they exist.
-include tools/orfs.mk
-include tools/orfs_top.mk

FORCE:
