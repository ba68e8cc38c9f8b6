# SCAN SHIFT, SCAN ENABLE AND RESET SIMULATIONS
# poppy runs the cell netlists in four states from unknown flops, with the kit's
# cell models and without their specify blocks (zero delay).

POPPY ?= poppy
SIM_THREADS ?= 4
SCAN_DIR := $(BUILD)/scan
KIT_CELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_CELLS = $(KIT_CELL_VERILOG)/sg13g2_udp.v $(KIT_CELL_VERILOG)/sg13g2_stdcell.v \
  $(KIT_SRAM_VERILOG)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(KIT_SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
POPPY_NETLIST = $(POPPY) sim -nospecify --threads $(SIM_THREADS)

.PHONY: scan-shift wf_beam-scan-shift rize_wf-scan-shift scan-enable wf_beam-scan-enable \
  rize_wf-scan-enable reset-check rize_wf-reset-rtl rize_wf-reset-netlist

# SHIFT THROUGH EVERY CHAIN
# The stitched netlists of the placed levels and the chain reports that the
# stitch writes. At the top, each partition instance runs the partition netlist.
SCAN_WF_BEAM_NETLIST ?= $(WF_BEAM_PLACED_NETLIST)
SCAN_WF_BEAM_CHAINS ?= $(WF_BEAM_WORK)/reports/$(ORFS_PLATFORM)/wf_beam/base/3_3_scan_chains.rpt
SCAN_RIZE_WF_ODB ?= $(RIZE_WF_RESULTS)/3_place.odb
SCAN_RIZE_WF_NETLIST ?= $(BUILD)/rize_wf/ci/rize_wf_placed.v
SCAN_RIZE_WF_CHAINS ?= $(RIZE_WF_REPORTS)/3_3_scan_chains.rpt
SCAN_SHIFT_CHECK := scripts/scan_shift/scan_shift_check.sv

# Passes only on the bench's own pass line, so that a run cut short fails
define scan_shift
	@mkdir -p $(SCAN_DIR)
	@plusargs=$$(tclsh scripts/scan_shift/chain_lengths.tcl $(2)) || exit 1; \
	  echo "$(1): $$plusargs"; \
	  $(POPPY_NETLIST) --top $(1)_scan_tb $(SCAN_SHIFT_CHECK) scripts/scan_shift/$(1)_scan_tb.sv \
	    $(3) $(SIM_CELLS) $$plusargs > $(SCAN_DIR)/$(1)_shift.log 2>&1; \
	  status=$$?; \
	  grep -E '^(scan shift|SCAN SHIFT|ERROR|FATAL)' $(SCAN_DIR)/$(1)_shift.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/$(1)_shift.log; then \
	    grep -q '^FATAL' $(SCAN_DIR)/$(1)_shift.log || tail -20 $(SCAN_DIR)/$(1)_shift.log; \
	    echo "$(1): scan shift failed"; exit 1; \
	  fi
endef

scan-shift: wf_beam-scan-shift rize_wf-scan-shift

wf_beam-scan-shift: $(SCAN_WF_BEAM_NETLIST) $(SCAN_WF_BEAM_CHAINS)
	$(call scan_shift,wf_beam,$(SCAN_WF_BEAM_CHAINS),$(SCAN_WF_BEAM_NETLIST))

rize_wf-scan-shift: $(SCAN_RIZE_WF_NETLIST) $(SCAN_RIZE_WF_CHAINS) $(SCAN_WF_BEAM_NETLIST) $(SCAN_WF_BEAM_CHAINS)
	$(call scan_shift,rize_wf,$(SCAN_RIZE_WF_CHAINS) $(SCAN_WF_BEAM_CHAINS),$(SCAN_RIZE_WF_NETLIST) $(SCAN_WF_BEAM_NETLIST))

$(SCAN_WF_BEAM_CHAINS) $(SCAN_RIZE_WF_CHAINS):
	@echo "no chain report at $@: the layout of that level has not been stitched"
	@exit 1

$(SCAN_RIZE_WF_NETLIST): $(SCAN_RIZE_WF_ODB)
	@mkdir -p $(@D)
	LAYOUT_ODB=$< NETLIST=$@ COMPARED_NETLIST=$(@D)/rize_wf_compared.v REMOVE_PORTS='scan_out*' \
	  $(ROUTER_EXE) -threads $(ORFS_THREADS) -exit scripts/write_netlist.tcl \
	  > $(@D)/write_netlist.log 2>&1 || { tail -20 $(@D)/write_netlist.log; exit 1; }

# SCAN ENABLE TREE
# The latest database of each level, which is the one the fanout limit binds
SCAN_STAGES := 6_final 5_route 4_cts 3_place
SCAN_WF_BEAM_ENABLE_ODB ?= $(firstword $(wildcard $(foreach stage,$(SCAN_STAGES),$(WF_BEAM_RESULTS)/$(stage).odb)))
SCAN_RIZE_WF_ENABLE_ODB ?= $(firstword $(wildcard $(foreach stage,$(SCAN_STAGES),$(RIZE_WF_RESULTS)/$(stage).odb)))

define scan_enable
	@test -n "$(2)" || { echo "$(1): no database among $(SCAN_STAGES)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@echo "$(1): scan enable tree of $(notdir $(2))"
	@LAYOUT_ODB=$(2) $(ROUTER_EXE) -threads $(ORFS_THREADS) -exit scripts/check_scan_enable.tcl \
	  > $(SCAN_DIR)/$(1)_enable.log 2>&1; \
	  status=$$?; \
	  grep -E '^(FAULT|scan enable check)' $(SCAN_DIR)/$(1)_enable.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^scan enable check: .* 0 faults' $(SCAN_DIR)/$(1)_enable.log; then \
	    grep -q '^scan enable check' $(SCAN_DIR)/$(1)_enable.log || tail -20 $(SCAN_DIR)/$(1)_enable.log; \
	    echo "$(1): scan enable check failed"; exit 1; \
	  fi
endef

scan-enable: wf_beam-scan-enable rize_wf-scan-enable

wf_beam-scan-enable:
	$(call scan_enable,wf_beam,$(SCAN_WF_BEAM_ENABLE_ODB))

rize_wf-scan-enable:
	$(call scan_enable,rize_wf,$(SCAN_RIZE_WF_ENABLE_ODB))

# RESET IN FOUR STATES
# The top RTL and the synthesized netlists of both levels, from unknown flops
RESET_NETLISTS ?= $(BUILD)/rize_wf/synth/rize_wf.v $(BUILD)/wf_beam/synth/wf_beam.v
RESET_RTL ?= $(call design_files,rize_wf)
RESET_BENCH := scripts/reset_check/rize_wf_reset_tb.sv

define reset_check
	@mkdir -p $(SCAN_DIR)
	@$(2) --top rize_wf_reset_tb $(RESET_BENCH) $(3) $(SIM_CELLS) > $(SCAN_DIR)/reset_$(1).log 2>&1; \
	  status=$$?; \
	  grep -E '^(reset check|RESET CHECK|ERROR|FATAL)' $(SCAN_DIR)/reset_$(1).log; \
	  if [ $$status -ne 0 ] || ! grep -q '^RESET CHECK PASS' $(SCAN_DIR)/reset_$(1).log; then \
	    grep -q '^FATAL' $(SCAN_DIR)/reset_$(1).log || tail -20 $(SCAN_DIR)/reset_$(1).log; \
	    echo "reset check of the $(1) failed"; exit 1; \
	  fi
endef

reset-check: rize_wf-reset-rtl rize_wf-reset-netlist

rize_wf-reset-rtl: $(RESET_RTL)
	$(call reset_check,rtl,$(POPPY) sim --threads $(SIM_THREADS) $(addprefix +define+,$(call design_defines,rize_wf)),$(RESET_RTL))

rize_wf-reset-netlist: $(RESET_NETLISTS)
	$(call reset_check,netlist,$(POPPY_NETLIST),$(RESET_NETLISTS))
