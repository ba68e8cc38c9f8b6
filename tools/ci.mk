# PLACED PARTITION VIEWS
# The router reads its own database. The DEF feeds the early sign-off run and the floorplan
# check, the netlist the cell-list check, and its copy without scan outputs the equivalence
# check.
wf_beam-placed: wf_beam-place
	$(MAKE) --no-print-directory $(WF_BEAM_PLACED_DEF) $(WF_BEAM_PLACED_NETLIST)

$(WF_BEAM_PLACED_DEF): $(WF_BEAM_PLACED_ODB)
	@mkdir -p $(@D)
	LAYOUT_ODB=$< LAYOUT_DEF=$@ $(ROUTER_EXE) -threads $(ORFS_THREADS) -exit flow/common/write_def.tcl \
	  > $(WF_BEAM_CI)/write_def.log 2>&1 || { tail -20 $(WF_BEAM_CI)/write_def.log; exit 1; }

$(WF_BEAM_PLACED_NETLIST) $(WF_BEAM_COMPARED_NETLIST) &: $(WF_BEAM_PLACED_ODB)
	@mkdir -p $(@D)
	LAYOUT_ODB=$< NETLIST=$(WF_BEAM_PLACED_NETLIST) COMPARED_NETLIST=$(WF_BEAM_COMPARED_NETLIST) \
	  REMOVE_PORTS='scan_out*' $(ROUTER_EXE) -threads $(ORFS_THREADS) -exit scripts/write_netlist.tcl \
	  > $(WF_BEAM_CI)/write_netlist.log 2>&1 || { tail -20 $(WF_BEAM_CI)/write_netlist.log; exit 1; }

# PLACEMENT CHECK
# Once for each mode, since a constraint file can name what only its own mode uses
wf_beam-check-placement: $(WF_BEAM_PLACED_ODB)
	@mkdir -p $(WF_BEAM_CI)/placement
	@for sdc in $(WF_BEAM_MODE_SDCS); do \
	  log=$(WF_BEAM_CI)/placement/$$(basename $$sdc .sdc).log; \
	  LAYOUT_ODB=$< SDC_FILE=$$sdc LIB_FILES="$(STDCELL_SLOW_LIB) $(SRAM_LIB)" \
	    REPORT_DIR=$(WF_BEAM_CI)/placement \
	    $(ROUTER_EXE) -threads $(ORFS_THREADS) -exit scripts/check_placement.tcl > $$log 2>&1; \
	  status=$$?; \
	  grep -E '^(FAULT|placement check:)' $$log; \
	  if [ $$status -ne 0 ]; then tail -5 $$log; exit 1; fi; \
	done

# OTHER MAC COUNTS
# A run passes only on the bench's own pass line with exit 0, no ERROR line, the count it was
# asked for and, for the workload, a rate figure at the bar or above. A run that hangs is ended
# by timeout, whose exit of 124 fails like any other.
MACS_RTL ?= $(call design_files,rize_wf)
MACS_BENCH ?= tb/rize_wf_tb.sv
MACS_TESTS := workload odd_length
MACS_MIN_RATE := 0.995
MACS_SECONDS ?= 120
MACS_DIR := $(BUILD)/macs

.PHONY: rize_wf-macs2 rize_wf-macs3
rize_wf-macs2 rize_wf-macs3: rize_wf-macs%:
	@mkdir -p $(MACS_DIR)
	@for test in $(MACS_TESTS); do \
	  log=$(MACS_DIR)/macs$*_$$test.log; \
	  timeout $(MACS_SECONDS) $(POPPY) sim -nospecify --threads $(SIM_THREADS) +define+WF_NUM_MACS=$* \
	    --top rize_wf_tb $(MACS_RTL) $(MACS_BENCH) $(SIM_CELLS) +test=$$test > $$log 2>&1; \
	  status=$$?; \
	  grep -E '^(test |segment |FIGURE |BENCH |ERROR)' $$log; \
	  if [ $$status -eq 124 ]; then \
	    echo "NUM_MACS $*, $$test: no end after $(MACS_SECONDS) s"; exit 1; \
	  fi; \
	  if [ $$status -ne 0 ] || grep -q '^ERROR' $$log || grep -q '^BENCH FAIL' $$log \
	      || ! grep -q '^BENCH PASS' $$log; then \
	    grep -q '^BENCH' $$log || tail -20 $$log; \
	    echo "NUM_MACS $*, $$test: failed (exit $$status)"; exit 1; \
	  fi; \
	  if ! grep -q "^test $$test .* NUM_MACS $* " $$log; then \
	    echo "NUM_MACS $*, $$test: the bench did not elaborate $* MACs"; exit 1; \
	  fi; \
	  if [ $$test = workload ]; then \
	    rate=$$(sed -n 's/^FIGURE samples_per_cycle //p' $$log); \
	    if [ -z "$$rate" ]; then echo "NUM_MACS $*, $$test: no rate figure"; exit 1; fi; \
	    echo "NUM_MACS $*: workload rate $$rate samples a cycle, bar $(MACS_MIN_RATE)"; \
	    awk -v rate=$$rate -v bar=$(MACS_MIN_RATE) 'BEGIN { exit !(rate + 0 >= bar + 0) }' || \
	      { echo "NUM_MACS $*: workload rate under the bar"; exit 1; }; \
	  fi; \
	done
	@echo "NUM_MACS $*: $(MACS_TESTS) passed"
