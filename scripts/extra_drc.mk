# KIT DRC RULES OUTSIDE SIGN-OFF
# The sign-off command leaves the kit's extra rules and its density rules out of a design of
# over 10,000 cells. make extra-drc runs both decks on each level's final GDS and writes the
# markers, a count by rule and the measured densities under build/extra_drc/LEVEL. Markers
# do not fail the target; a deck that crashes, times out or leaves no readable report does.
EXTRA_DRC_DIR ?= $(BUILD)/extra_drc
EXTRA_DRC_KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
EXTRA_DRC_GDS_wf_beam ?= $(BUILD)/wf_beam/final/wf_beam.gds
EXTRA_DRC_GDS_rize_wf ?= $(BUILD)/rize_wf/final/rize_wf.gds
EXTRA_DRC_DECKS := extra density
EXTRA_DRC_THREADS ?= 4
EXTRA_DRC_MINUTES ?= 360

# The sign-off command runs the extra deck flat. Deep mode checks each partition and macro
# once, and files every marker under the cell that holds it.
EXTRA_DRC_MODE ?= deep

.PHONY: extra-drc $(addprefix extra-drc-,$(LEVELS))
extra-drc: $(addprefix extra-drc-,$(LEVELS))

$(addprefix extra-drc-,$(LEVELS)): extra-drc-%: $$(foreach deck,$(EXTRA_DRC_DECKS),$(EXTRA_DRC_DIR)/$$*/$$(deck).tsv)
	$(PYTHON) scripts/extra_drc/run_deck.py summary --out $(EXTRA_DRC_DIR)/$* $(EXTRA_DRC_DECKS)

extra_drc_level = $(firstword $(subst /, ,$(1)))

$(foreach level,$(LEVELS),$(foreach deck,$(EXTRA_DRC_DECKS),$(EXTRA_DRC_DIR)/$(level)/$(deck).tsv)): \
  $(EXTRA_DRC_DIR)/%.tsv: $$(EXTRA_DRC_GDS_$$(call extra_drc_level,$$*)) scripts/extra_drc/run_deck.py
	$(PYTHON) scripts/extra_drc/run_deck.py run --deck $(notdir $*) --kit $(EXTRA_DRC_KIT) \
	  --gds $(EXTRA_DRC_GDS_$(call extra_drc_level,$*)) --top $(call extra_drc_level,$*) --out $(@D) \
	  --threads $(EXTRA_DRC_THREADS) --mode $(EXTRA_DRC_MODE) --minutes $(EXTRA_DRC_MINUTES)
