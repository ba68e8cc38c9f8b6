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
