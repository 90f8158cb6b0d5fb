# ============================================================================
# handoff.mk : hand-off views of both revisions
# ============================================================================

HANDOFF_DIR       := build/handoff
HANDOFF_REVISIONS := base narrow

# ----------------------------------------------------------------------------
# Layouts of each revision
# ----------------------------------------------------------------------------
base_pusch_carrier_DIR := build/pusch_carrier
base_pusch_top_DIR     := build/pusch_top

# The narrowed top may hold the base partition, whose views then serve both
# revisions.
narrow_pusch_top_DIR     := build/narrow/pusch_top
narrow_pusch_carrier_DIR := $(if $(wildcard build/narrow/pusch_carrier),build/narrow/pusch_carrier,build/pusch_carrier)

# ----------------------------------------------------------------------------
# Modes from the sign-off configurations
# ----------------------------------------------------------------------------
signoff_modes = $(shell $(PYTHON) -c "import tomllib; \
    print(' '.join(mode['name'] for mode in tomllib.load(open('signoff/$(1).toml', 'rb'))['mode']))")
mode_sdc_files = $(shell $(PYTHON) -c "import tomllib; \
    print(' '.join(next(mode['sdc'] for mode in tomllib.load(open('signoff/$(1).toml', 'rb'))['mode'] \
    if mode['name'] == '$(2)')))")

$(foreach level,$(LEVELS),$(eval $(level)_MODES := $(call signoff_modes,$(level))))

# ----------------------------------------------------------------------------
# Level environment
# ----------------------------------------------------------------------------
# $(1) is the level's layout folder, $(2) the folder of the partition that it
# holds.
handoff_env_pusch_carrier = DESIGN=pusch_carrier BUILD_DIR=$(1) SDC_FILES="$(pusch_carrier_SDC)"
handoff_env_pusch_top     = DESIGN=pusch_top BUILD_DIR=$(1) SDC_FILES="$(pusch_top_SDC)" \
    BLACKBOXES=pusch_carrier BLOCK_LEFS=$(2)/views/pusch_carrier.lef \
    $(foreach corner,$(VIEW_CORNERS),BLOCK_LIBS_$(corner)=$(2)/views/pusch_carrier_$(corner).lib)

handoff_block_views_pusch_carrier =
handoff_block_views_pusch_top     = $(1)/views/pusch_carrier.lef $(VIEW_CORNERS:%=$(1)/views/pusch_carrier_%.lib)

# ----------------------------------------------------------------------------
# Views of one level in one revision
# ----------------------------------------------------------------------------
# $(1) revision, $(2) level
define handoff_level
$(1)_$(2)_SOURCE := $$($(1)_$(2)_DIR)
$(1)_$(2)_OUT    := $(HANDOFF_DIR)/$(1)/$(2)
$(1)_$(2)_ENV    := $$(call handoff_env_$(2),$$($(1)_$(2)_DIR),$$($(1)_pusch_carrier_DIR))
$(1)_$(2)_BLOCKS := $$(call handoff_block_views_$(2),$$($(1)_pusch_carrier_DIR))
$(1)_$(2)_LIBS   := $(VIEW_CORNERS:%=$$($(1)_$(2)_OUT)/$(2)_%.lib)
$(1)_$(2)_SDCS   := $$($(2)_MODES:%=$$($(1)_$(2)_OUT)/$(2)_%.sdc)
$(1)_$(2)_FINAL  := $$(addprefix $$($(1)_$(2)_OUT)/$(2),.odb .def .gds .v)
$(1)_$(2)_FILES  := $$($(1)_$(2)_FINAL) $$(addprefix $$($(1)_$(2)_OUT)/$(2),.lef .spef) \
    $$($(1)_$(2)_LIBS) $$($(1)_$(2)_SDCS)

# Database, layout and netlist as the finish wrote them
$$($(1)_$(2)_FINAL): $$($(1)_$(2)_OUT)/$(2).%: $$($(1)_$(2)_SOURCE)/final/final.%
	@mkdir -p $$(@D)
	cp $$< $$@

# ASAP7 has one set of extraction rules, so one SPEF serves SS, TT and FF.
$$($(1)_$(2)_OUT)/$(2).spef: $$($(1)_$(2)_SOURCE)/final/final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

# Abstract and timing views
$$($(1)_$(2)_OUT)/$(2).lef: $$($(1)_$(2)_SOURCE)/views/$(2).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_$(2)_LIBS): $$($(1)_$(2)_OUT)/$(2)_%.lib: $$($(1)_$(2)_SOURCE)/views/$(2)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

# One SDC a mode, as the timer reads it on the routed layout
$$($(1)_$(2)_SDCS): $$($(1)_$(2)_OUT)/$(2)_%.sdc: $$($(1)_$(2)_SOURCE)/final/final.odb \
        $$($(1)_$(2)_SOURCE)/final/final.spef $$($(2)_SDC) $$(FLOW_SCRIPTS) flow/backend.tcl \
        flow/handoff_sdc.tcl $$($(1)_$(2)_BLOCKS)
	@mkdir -p $$(@D) $(HANDOFF_DIR)/$(1)/logs
	$$($(1)_$(2)_ENV) SIGNOFF_MODE=$$* MODE_SDC_FILES="$$(call mode_sdc_files,$(2),$$*)" SDC_OUT=$$@ \
	    $$(LAYOUT) flow/handoff_sdc.tcl > $(HANDOFF_DIR)/$(1)/logs/$(2)_sdc_$$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$(1)/logs/$(2)_sdc_$$*.log; exit 1; }

handoff-$(1): $$($(1)_$(2)_FILES)
endef

# ----------------------------------------------------------------------------
# Top views from its routed layout
# ----------------------------------------------------------------------------
# The partition's views come from its own rule in backend.mk. The top's are
# written the same way, a corner a session, into its layout's views/.
define handoff_top_views
$(1)_TOP_VIEWS := $$($(1)_pusch_top_DIR)/views/pusch_top.lef $(VIEW_CORNERS:%=$$($(1)_pusch_top_DIR)/views/pusch_top_%.lib)

$$($(1)_TOP_VIEWS) &: $$($(1)_pusch_top_DIR)/final/final.odb $$($(1)_pusch_top_DIR)/final/final.spef \
        $(pusch_top_SDC) $(FLOW_SCRIPTS) flow/pusch_top.tcl flow/abstract.tcl $$($(1)_pusch_top_BLOCKS)
	@mkdir -p $(HANDOFF_DIR)/$(1)/logs
	$(foreach corner,$(VIEW_CORNERS),$$($(1)_pusch_top_ENV) TIMING_VIEW=1 VIEW_CORNER=$(corner) \
	    $$(LAYOUT) flow/abstract.tcl > $(HANDOFF_DIR)/$(1)/logs/pusch_top_abstract_$(corner).log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$(1)/logs/pusch_top_abstract_$(corner).log; exit 1; };)
endef

# ----------------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------------
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(revision),$(level)))))
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_top_views,$(revision))))

# Each revision's views are checked for presence and content once written.
HANDOFF_CHECK = $(PYTHON) scripts/check_handoff.py --corners "$(VIEW_CORNERS)"

handoff-base:
	$(HANDOFF_CHECK) $(HANDOFF_DIR)/base $(foreach level,$(LEVELS),--level $(level) --modes "$($(level)_MODES)")

# The narrowed layouts come from their own build, and without them this
# target must fail rather than hand over the base twice.
handoff-narrow: handoff-narrow-layouts
	$(HANDOFF_CHECK) $(HANDOFF_DIR)/narrow $(foreach level,$(LEVELS),--level $(level) --modes "$($(level)_MODES)")

handoff-narrow-layouts:
	@test -f $(narrow_pusch_top_DIR)/final/final.odb \
	    || { echo "handoff: $(narrow_pusch_top_DIR)/final/final.odb is missing"; exit 1; }

# The runs table and the sign-off figures go with every hand-off.
$(HANDOFF_DIR)/runs.rst: runs/runs.rst
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/signoff.csv: runs/signoff.csv
	@mkdir -p $(@D)
	cp $< $@

# The check must fail on a folder with an empty LEF and nothing else.
handoff-check-fails:
	@rm -rf $(HANDOFF_DIR)/bad && mkdir -p $(HANDOFF_DIR)/bad/pusch_carrier
	@touch $(HANDOFF_DIR)/bad/pusch_carrier/pusch_carrier.lef
	@if $(HANDOFF_CHECK) $(HANDOFF_DIR)/bad --level pusch_carrier --modes func > $(HANDOFF_DIR)/bad.log 2>&1; then \
	    cat $(HANDOFF_DIR)/bad.log; echo "check_handoff.py passed a folder without views"; exit 1; fi
	@grep -q "pusch_carrier.lef: empty" $(HANDOFF_DIR)/bad.log \
	    && grep -q "pusch_carrier.gds: missing" $(HANDOFF_DIR)/bad.log \
	    || { cat $(HANDOFF_DIR)/bad.log; echo "check_handoff.py did not name the empty and missing views"; exit 1; }
	@rm -rf $(HANDOFF_DIR)/bad
	@echo "check_handoff.py caught the empty and missing views"

handoff: handoff-check-fails $(HANDOFF_DIR)/runs.rst $(HANDOFF_DIR)/signoff.csv handoff-base handoff-narrow

.PHONY: handoff handoff-base handoff-narrow handoff-narrow-layouts handoff-check-fails

# ----------------------------------------------------------------------------
# Integration tables
# ----------------------------------------------------------------------------
# Rewrites the generated tables of one revision in the integration notes
# from its final DEFs and its Liberty views.
define integration_tables
integration-tables-$(1): handoff-$(1)
	$(PYTHON) scripts/integration_tables.py --doc doc/integration.rst --revision $(1) \
	    $(foreach level,$(LEVELS),--def $(level)=$$($(1)_$(level)_DIR)/final/final.def) \
	    --views $(HANDOFF_DIR)/$(1)

.PHONY: integration-tables-$(1)
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call integration_tables,$(revision))))
