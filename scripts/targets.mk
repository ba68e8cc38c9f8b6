# PROJECT TARGETS

PYTHON ?= python3
BUILD ?= build
TARGETS_STAGE ?= final
TARGETS_THREADS ?= 4
FLAT_PARASITICS ?= files
HOLD_BUFFER_NAMES ?= hold[0-9]*

TARGETS_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TARGETS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TARGETS_SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
TARGETS_VIEWS ?= $(BUILD)/wf_beam/views
TARGETS_CELL_LEF := $(TARGETS_PLATFORM)/lef/sg13g2_tech.lef $(TARGETS_PLATFORM)/lef/sg13g2_stdcell.lef
TARGETS_SRAM_LEF := $(TARGETS_KIT)/sg13g2_sram/lef/$(TARGETS_SRAM).lef
TARGETS_PARTITION_LEF ?= $(TARGETS_VIEWS)/wf_beam.lef

FLAT_CORNERS := slow_1p08V_125C fast_1p32V_m40C
FLAT_MODES := func shift
FLAT_LIBS_slow_1p08V_125C := $(TARGETS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(TARGETS_KIT)/sg13g2_sram/lib/$(TARGETS_SRAM)_slow_1p08V_125C.lib
FLAT_LIBS_fast_1p32V_m40C := $(TARGETS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(TARGETS_KIT)/sg13g2_sram/lib/$(TARGETS_SRAM)_fast_1p32V_m55C.lib

.PHONY: targets-export flat-timing flat-timing-run flat-timing-hold check-targets targets-test

# FILES OF A STAGE
# The stage final is what sign-off wrote under build/signoff/LEVEL/, and
# fill_ground what its study of the fill as grounded metal wrote under
# build/fill_bound/signoff/LEVEL/. Any other stage names a flow database
# (3_place, 4_cts, 5_route), from which the router writes a netlist, a DEF and
# a placement estimate of the parasitics.
# $(1) is the stage, $(2) the level, $(3) the corner
SIGNOFF_STAGES := final fill_ground
study_folder = $(if $(filter fill_ground,$(1)),$(BUILD)/fill_bound/signoff/$(2),$(BUILD)/targets/$(1)/$(2))
stage_folder = $(if $(filter final,$(1)),$(BUILD)/signoff/$(2),$(call study_folder,$(1),$(2)))
stage_netlist = $(call stage_folder,$(1),$(2))/layout/$(if $(filter $(SIGNOFF_STAGES),$(1)),final.v,netlist.v)
stage_def = $(call stage_folder,$(1),$(2))/layout/$(if $(filter $(SIGNOFF_STAGES),$(1)),final.def,layout.def)
stage_spef = $(call stage_folder,$(1),$(2))/parasitics/$(3).spef

# The partition may stand at another stage than the top, for example at its
# final layout while the top's hold is measured before repair.
TARGETS_PARTITION_STAGE ?= $(TARGETS_STAGE)

# EXPORT FROM THE FLOW
TARGETS_RESULTS_wf_beam ?= $(BUILD)/wf_beam/orfs/results/ihp-sg13g2/wf_beam/base
TARGETS_RESULTS_rize_wf ?= $(BUILD)/rize_wf/orfs/results/ihp-sg13g2/rize_wf/base
TARGETS_EXPORT_LIBS_wf_beam = $(FLAT_LIBS_$(1))
TARGETS_EXPORT_LIBS_rize_wf = $(TARGETS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib \
  $(TARGETS_VIEWS)/wf_beam_$(firstword $(subst _, ,$(1))).lib

# $(1) is the level, $(2) the stage
targets_export = test -n "$(ROUTER_EXE)" || { echo "targets: no router (ROUTER_EXE)"; exit 1; }; \
  test -s $(TARGETS_RESULTS_$(1))/$(2).odb || { echo "targets: no $(2).odb for $(1)"; exit 1; }; \
  mkdir -p $(BUILD)/targets/$(2)/$(1) && \
  LAYOUT_ODB=$(abspath $(TARGETS_RESULTS_$(1)))/$(2).odb \
  EXPORT_DIR=$(abspath $(BUILD)/targets/$(2)/$(1)) \
  SLOW_LIBS="$(call TARGETS_EXPORT_LIBS_$(1),slow_1p08V_125C)" \
  FAST_LIBS="$(call TARGETS_EXPORT_LIBS_$(1),fast_1p32V_m40C)" \
  PLATFORM_DIR=$(TARGETS_PLATFORM) \
  $(ROUTER_EXE) -threads $(TARGETS_THREADS) -exit scripts/flat_timing/export.tcl \
    > $(BUILD)/targets/$(2)/$(1)/export.log 2>&1 || { tail -20 $(BUILD)/targets/$(2)/$(1)/export.log; exit 1; }

# Sign-off's stages are read from its files and need no export
targets-export:
	@$(if $(filter-out $(SIGNOFF_STAGES),$(TARGETS_PARTITION_STAGE)),$(call targets_export,wf_beam,$(TARGETS_PARTITION_STAGE)),true)
	@$(if $(filter-out $(SIGNOFF_STAGES),$(TARGETS_STAGE)),$(call targets_export,rize_wf,$(TARGETS_STAGE)),true)

# FLAT TIMING
# One timing session for each mode and corner, then the slack is judged. With
# FLAT_PARASITICS=none the sessions run without SPEF and the report says so.
flat_name = $(1)$(if $(filter-out $(1),$(2)),_wf_beam_$(2))
flat_clocks = $(if $(filter 1_% 2_% 3_%,$(1) $(2)),ideal,propagated)
FLAT_DIR = $(BUILD)/flat_timing/$(call flat_name,$(TARGETS_STAGE),$(TARGETS_PARTITION_STAGE))

# $(1) mode, $(2) corner, $(3) top stage, $(4) partition stage
flat_session = FLAT_STAGE=$(call flat_name,$(3),$(4)) FLAT_MODE=$(1) FLAT_CORNER=$(2) \
  FLAT_SDC=constraints/rize_wf_$(1).sdc FLAT_LIBS="$(FLAT_LIBS_$(2))" FLAT_CLOCKS=$(call flat_clocks,$(3),$(4)) \
  TOP_NETLIST=$(call stage_netlist,$(3),rize_wf) PARTITION_NETLIST=$(call stage_netlist,$(4),wf_beam) \
  PARASITICS=$(FLAT_PARASITICS) \
  $(if $(filter files,$(FLAT_PARASITICS)),TOP_SPEF=$(call stage_spef,$(3),rize_wf,$(2)) \
    PARTITION_SPEF=$(call stage_spef,$(4),wf_beam,$(2))) \
  REPORT_DIR=$(BUILD)/flat_timing/$(call flat_name,$(3),$(4)) \
  sta -no_init -no_splash -threads $(TARGETS_THREADS) -exit scripts/flat_timing/flat_timing.tcl \
    > $(BUILD)/flat_timing/$(call flat_name,$(3),$(4))/$(1)_$(2).log 2>&1 || \
    { tail -20 $(BUILD)/flat_timing/$(call flat_name,$(3),$(4))/$(1)_$(2).log; exit 1; }

# $(1) top stage, $(2) partition stage
flat_sessions = rm -rf $(BUILD)/flat_timing/$(call flat_name,$(1),$(2)) && \
  mkdir -p $(BUILD)/flat_timing/$(call flat_name,$(1),$(2)) && \
  $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(mode),$(corner),$(1),$(2)) &&)) true

flat-timing-run: targets-export
	$(call flat_sessions,$(TARGETS_STAGE),$(TARGETS_PARTITION_STAGE))

flat-timing: flat-timing-run
	$(PYTHON) scripts/check_targets.py flat $(FLAT_DIR)

# Top-to-partition hold before and after the top's hold repair, with the
# partition at its own stage. The flow keeps the database from before repair
# (4_1_pre_repair_hold_setup) only with CTS_SNAPSHOTS = 1. The stage before
# repair is only reported, the later one is judged.
TARGETS_BEFORE_REPAIR ?= 4_1_pre_repair_hold_setup

flat-timing-hold: flat-timing-run
	@$(call targets_export,rize_wf,$(TARGETS_BEFORE_REPAIR))
	$(call flat_sessions,$(TARGETS_BEFORE_REPAIR),$(TARGETS_PARTITION_STAGE))
	$(PYTHON) scripts/check_targets.py flat \
	  $(BUILD)/flat_timing/$(call flat_name,$(TARGETS_BEFORE_REPAIR),$(TARGETS_PARTITION_STAGE)) $(FLAT_DIR)

# TARGETS
# Every check runs, and the target fails at the end if any of them missed or
# could not read its input.
TARGETS_RUN = --run $(call flat_name,$(TARGETS_STAGE),$(TARGETS_PARTITION_STAGE))

check-targets: targets-export $(BUILD)/cells/dont_use.txt
	@status=0; \
	$(PYTHON) scripts/check_targets.py utilization $(TARGETS_RUN) \
	  --def $(call stage_def,$(TARGETS_PARTITION_STAGE),wf_beam) \
	  $(addprefix --lef ,$(TARGETS_CELL_LEF) $(TARGETS_SRAM_LEF)) || status=1; \
	$(PYTHON) scripts/check_targets.py channels $(TARGETS_RUN) \
	  --def $(call stage_def,$(TARGETS_STAGE),rize_wf) \
	  $(addprefix --lef ,$(TARGETS_CELL_LEF) $(TARGETS_PARTITION_LEF)) || status=1; \
	$(PYTHON) scripts/check_targets.py hold-buffers $(TARGETS_RUN) --level partition --pattern '$(HOLD_BUFFER_NAMES)' \
	  --def $(call stage_def,$(TARGETS_PARTITION_STAGE),wf_beam) \
	  $(addprefix --lef ,$(TARGETS_CELL_LEF) $(TARGETS_SRAM_LEF)) || status=1; \
	$(PYTHON) scripts/check_targets.py hold-buffers $(TARGETS_RUN) --level top --pattern '$(HOLD_BUFFER_NAMES)' \
	  --def $(call stage_def,$(TARGETS_STAGE),rize_wf) \
	  $(addprefix --lef ,$(TARGETS_CELL_LEF) $(TARGETS_PARTITION_LEF)) || status=1; \
	$(PYTHON) scripts/check_targets.py skew $(FLAT_DIR) || status=1; \
	echo "cell list: run $(call flat_name,$(TARGETS_STAGE),$(TARGETS_PARTITION_STAGE))"; \
	$(PYTHON) scripts/check_cell_list.py --cells $(BUILD)/cells --macro '$(TARGETS_SRAM)' \
	  --macro-lib $(lastword $(FLAT_LIBS_slow_1p08V_125C)) \
	  $(call stage_netlist,$(TARGETS_PARTITION_STAGE),wf_beam) || status=1; \
	$(PYTHON) scripts/check_cell_list.py --cells $(BUILD)/cells --macro wf_beam --clock-pin wf_beam/clk_core \
	  $(call stage_netlist,$(TARGETS_STAGE),rize_wf) || status=1; \
	exit $$status

# BAD INPUTS
# Each check must miss on a small bad case, and fail when its input is missing.
TARGETS_CASES := tests/cases
expect_miss = $(1) > /dev/null; code=$$?; \
  if [ $$code -eq $(2) ]; then echo "$@: $(3) fails as it should ($$code)"; \
  else echo "$@: $(3) gave $$code, not $(2)"; exit 1; fi

targets-test: $(BUILD)/cells/dont_use.txt
	@$(call expect_miss,$(PYTHON) scripts/check_targets.py utilization --run bad \
	  --def $(TARGETS_CASES)/targets_partition_bad.def \
	  $(addprefix --lef ,$(TARGETS_CELL_LEF) $(TARGETS_SRAM_LEF)),1,utilization)
	@$(call expect_miss,$(PYTHON) scripts/check_targets.py utilization --run bad \
	  --def $(TARGETS_CASES)/targets_spares_bad.def $(addprefix --lef ,$(TARGETS_CELL_LEF)),1,spare area)
	@$(call expect_miss,$(PYTHON) scripts/check_targets.py hold-buffers --run bad --level partition \
	  --def $(TARGETS_CASES)/targets_partition_bad.def \
	  $(addprefix --lef ,$(TARGETS_CELL_LEF) $(TARGETS_SRAM_LEF)),1,hold buffers)
	@$(call expect_miss,$(PYTHON) scripts/check_targets.py channels --run bad --partition '$(TARGETS_SRAM)' \
	  --def $(TARGETS_CASES)/targets_top_bad.def \
	  $(addprefix --lef ,$(TARGETS_CELL_LEF) $(TARGETS_SRAM_LEF)),1,channels)
	@$(call expect_miss,$(PYTHON) scripts/check_targets.py flat $(TARGETS_CASES)/targets_flat_bad,1,flat slack)
	@$(call expect_miss,$(PYTHON) scripts/check_targets.py skew $(TARGETS_CASES)/targets_flat_bad,2,skew input)
	@$(call expect_miss,$(PYTHON) scripts/check_targets.py skew $(TARGETS_CASES)/targets_skew_bad,1,boundary skew)
	@$(call expect_miss,$(PYTHON) scripts/check_targets.py utilization --run bad \
	  --def $(TARGETS_CASES)/no_such.def $(addprefix --lef ,$(TARGETS_CELL_LEF)),2,missing DEF)
	@$(call expect_miss,$(PYTHON) scripts/check_cell_list.py --cells $(BUILD)/cells \
	  $(TARGETS_CASES)/cell_list_bad.v,1,cell list)
	@mkdir -p $(BUILD)/targets/test
	@$(call expect_miss,FLAT_STAGE=test FLAT_MODE=func FLAT_CORNER=slow_1p08V_125C \
	  FLAT_SDC=constraints/rize_wf_func.sdc FLAT_LIBS="$(FLAT_LIBS_slow_1p08V_125C)" FLAT_CLOCKS=ideal \
	  TOP_NETLIST=$(TARGETS_CASES)/cell_list_bad.v PARTITION_NETLIST=$(TARGETS_CASES)/cell_list_bad.v \
	  PARASITICS=files TOP_SPEF=$(TARGETS_CASES)/no_such.spef PARTITION_SPEF=$(TARGETS_CASES)/no_such.spef \
	  REPORT_DIR=$(BUILD)/targets/test sta -no_init -no_splash -exit scripts/flat_timing/flat_timing.tcl,1,flat timing without SPEF)
