SYNTH_THREADS ?= 4
SYNTH_EFFORT ?= medium
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist

# PARTITION
wf_beam-synth: $(BUILD)/wf_beam/synth/wf_beam.v

$(BUILD)/wf_beam/synth/inputs.sha256: $(BUILD)/cells/dont_use.txt FORCE
	$(call stamp,$(call design_files,wf_beam) constraints/wf_beam_func.sdc $(BUILD)/cells/dont_use.txt \
	  tools/synth.tcl tools/synth.mk $(call level_design,wf_beam),gatesyn --version;)

$(BUILD)/wf_beam/synth/wf_beam.v: $(BUILD)/wf_beam/synth/inputs.sha256
	gatesyn tools/synth.tcl top=wf_beam out=$(@D) sdc=constraints/wf_beam_func.sdc \
	  dont_use=$(BUILD)/cells/dont_use.txt macros=$(SRAM) resets=rst_core_n 'defines=$(call design_defines,wf_beam)' \
	  threads=$(SYNTH_THREADS) effort=$(SYNTH_EFFORT) \
	  $(call design_files,wf_beam) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log

# TOP
# The partition stays a black box, timed by its Liberty view once the partition layout has one.
WF_BEAM_LIB ?= $(wildcard $(BUILD)/wf_beam/views/wf_beam_slow.lib)

rize_wf-synth: $(BUILD)/rize_wf/synth/rize_wf.v

$(BUILD)/rize_wf/synth/inputs.sha256: $(BUILD)/cells/dont_use.txt FORCE
	$(call stamp,$(call design_files,rize_wf) constraints/rize_wf_func.sdc $(BUILD)/cells/dont_use.txt \
	  tools/synth.tcl tools/synth.mk $(call level_design,rize_wf) $(WF_BEAM_LIB),gatesyn --version;)

$(BUILD)/rize_wf/synth/rize_wf.v: $(BUILD)/rize_wf/synth/inputs.sha256
	gatesyn tools/synth.tcl top=rize_wf out=$(@D) sdc=constraints/rize_wf_func.sdc \
	  dont_use=$(BUILD)/cells/dont_use.txt blackbox=wf_beam blackbox_lib=$(WF_BEAM_LIB) \
	  'resets=rst_core_n rst_fabric_n' 'defines=$(call design_defines,rize_wf)' threads=$(SYNTH_THREADS) effort=$(SYNTH_EFFORT) \
	  $(call design_files,rize_wf) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log
