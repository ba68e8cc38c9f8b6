# EQUIVALENCE
# The placed partition against its RTL, with the scan flops in functional mode. The checker
# refuses a path through a symbolic link and inputs in its own folder, so it runs in the real
# folder of the check with every input copied one folder below.
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1200
WF_BEAM_EQUIV := $(BUILD)/wf_beam/equiv

$(WF_BEAM_EQUIV)/in/wf_beam_ref.v: $(call design_files,wf_beam) designs/wf_beam.json
	@mkdir -p $(@D)
	gatesyn ref --top wf_beam --lib $(STDCELL_SLOW_LIB) --lib $(SRAM_LIB) --remove-port scan_out \
	  -o $@ --findings $(@D)/wf_beam_ref.findings $(call design_files,wf_beam) \
	  > $(WF_BEAM_EQUIV)/ref.log 2>&1 || { tail -20 $(WF_BEAM_EQUIV)/ref.log; exit 1; }

# The netlist holds a flop that resets to one as a cleared flop of the complement, which the
# control rule takes for an unpaired control register. The design has one clock, and every
# clock gate is instantiated in the RTL, so the rule is turned off.
define WF_BEAM_EQUIV_JOB
input_paths:
  - ['in/wf_beam_ref.v', 'in/wf_beam_ref.v.boxes']
  - ['in/wf_beam_placed.v', 'in/wf_beam_ref.v.boxes']
verilog_design1_top: 'wf_beam'
verilog_design2_top: 'wf_beam'
liberty_files: ['$(realpath $(STDCELL_SLOW_LIB))', '$(realpath $(SRAM_LIB))']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core']
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
threads: $(EQUIV_THREADS)
budget_wall_s: $(EQUIV_WALL_S)
report_json: 'wf_beam_equiv.json'
log_file: 'wf_beam_equiv.log'
endef

wf_beam-equiv: $(WF_BEAM_EQUIV)/in/wf_beam_ref.v $(WF_BEAM_COMPARED_NETLIST) $(BUILD)/wf_beam/synth/wf_beam.v
	rm -rf $(WF_BEAM_EQUIV)/in/stages $(WF_BEAM_EQUIV)/wf_beam_equiv.*
	cp $(WF_BEAM_COMPARED_NETLIST) $(WF_BEAM_EQUIV)/in/wf_beam_placed.v
	cp -r $(BUILD)/wf_beam/synth/stages $(WF_BEAM_EQUIV)/in/stages
	$(file >$(WF_BEAM_EQUIV)/wf_beam.yaml,$(WF_BEAM_EQUIV_JOB))
	cd -P $(WF_BEAM_EQUIV) && eqcheck --config wf_beam.yaml > eqcheck.log 2>&1; \
	  status=$$?; \
	  grep -h 'Verdict' eqcheck.log || tail -20 eqcheck.log; \
	  exit $$status
