# ============================================================================
# eco2.mk : release 1.2, spare cells at the top and the open bench items
# ============================================================================
# Included by the Makefile after eco/eco1.mk. Each 1.1 top gets spare
# clusters in free sites as a scripted stage on its 1.1 database; the 1.1
# partition stays as it is. The bench and model changes are patches of
# release 1.2 on a copy in build/eco2/source (eco/eco2/source.mk).

ECO2_BUILD := build/eco2
ECO2_REVISIONS := base_spares narrow_spares

include eco/eco2/source.mk
include eco/eco2/bench_checks.mk
include eco/eco2/checks.mk

# ----------------------------------------------------------------------------
# Spare cells on each 1.1 top
# ----------------------------------------------------------------------------
# $(call eco2_top,REVISION,1.1 TOP FOLDER,FLOW FOLDER)
# The flow folder is the one whose flow scripts finish the revision: the
# project root for the base, the narrowed revision's patched copy for it.
ECO2_SPARES := eco/eco2/top_spares.tcl
ECO2_TOP_ENV = DESIGN=pusch_top SDC_FILES="$(abspath $(pusch_top_SDC))" THREADS=8 \
    BLOCK_LEFS=$(abspath $(ECO1_VIEWS))/pusch_carrier.lef \
    $(foreach corner,$(VIEW_CORNERS),BLOCK_LIBS_$(corner)=$(abspath $(ECO1_VIEWS))/pusch_carrier_$(corner).lib)

define eco2_top
ECO2_$(1) := $(ECO2_BUILD)/$(1)/pusch_top

$$(ECO2_$(1))/start.odb: $(2)/final/final.gds
	@mkdir -p $$(@D)/logs
	cp $(2)/final/final.odb $$@
	ln -sfn ../../eco1/pusch_carrier $(ECO2_BUILD)/$(1)/pusch_carrier

$$(ECO2_$(1))/eco.sha256: $$(ECO2_$(1))/start.odb FORCE
	$$(call content_hash,$(2)/final/final.odb $(ECO2_SPARES) $(pusch_top_SDC) $(BACKEND_SCRIPTS) \
	    $(ECO1_VIEW_FILES) flow/pusch_top.tcl)

$$(ECO2_$(1))/eco.odb: $$(ECO2_$(1))/eco.sha256
	$(ECO2_TOP_ENV) BUILD_DIR=$$(abspath $$(@D)) $$(LAYOUT) $(ECO2_SPARES) > $$(@D)/logs/spares.log 2>&1 \
	    || { tail -20 $$(@D)/logs/spares.log; exit 1; }
	@cat $$(@D)/reports/spares_figures.rpt

$$(ECO2_$(1))/final.sha256: $$(ECO2_$(1))/eco.odb $(ECO1_CARRIER)/final/final.gds FORCE
	$$(call content_hash,$$< $(ECO1_CARRIER)/final/final.gds $(3)/flow/finish.tcl $(3)/flow/pusch_top.tcl \
	    flow/stream_gds.py flow/picture.tcl)

$$(ECO2_$(1))/final/final.gds: $$(ECO2_$(1))/final.sha256
	cd $(3) && $(ECO2_TOP_ENV) BUILD_DIR=$$(abspath $$(ECO2_$(1))) BLOCK_GDS=$$(abspath $(ECO1_CARRIER)/final/final.gds) \
	    $$(LAYOUT) flow/finish.tcl > $$(abspath $$(ECO2_$(1)))/logs/finish.log 2>&1 \
	    || { tail -20 $$(abspath $$(ECO2_$(1)))/logs/finish.log; exit 1; }

$$(ECO2_$(1))/final/final.def $$(ECO2_$(1))/final/final.odb: $$(ECO2_$(1))/final/final.gds

eco2-$(1): $$(ECO2_$(1))/final/final.gds

.PHONY: eco2-$(1)
endef

$(eval $(call eco2_top,base_spares,$(ECO1_BUILD)/base_top/pusch_top,.))
$(eval $(call eco2_top,narrow_spares,$(ECO1_BUILD)/narrow_top/pusch_top,$(ECO_SOURCE)))

$(ECO2_narrow_spares)/final.sha256: $(ECO_SOURCE)/ready

eco2-tops: $(ECO2_REVISIONS:%=eco2-%)

.PHONY: eco2-tops

# Picture of each 1.2 top with the spare clusters marked
$(ECO2_BUILD)/%/pusch_top/final/pusch_top_spares.png: $(ECO2_BUILD)/%/pusch_top/final/final.gds eco/eco2/picture.py \
    eco/eco1/picture.py
	$(PYTHON) eco/eco2/picture.py $(ECO2_BUILD)/$*/pusch_top/final/final.def $@ \
	    $$(echo 'source flow/platform.tcl; puts [concat $$cell_lefs $$macro_lefs]' | tclsh) $(ECO1_VIEWS)/pusch_carrier.lef

eco2-pictures: $(ECO2_REVISIONS:%=$(ECO2_BUILD)/%/pusch_top/final/pusch_top_spares.png)

.PHONY: eco2-pictures

# ----------------------------------------------------------------------------
# Hand-off views of release 1.2
# ----------------------------------------------------------------------------
# The 1.1 partition's views with each 1.2 top.
base-1.2_pusch_carrier_DIR   := $(ECO1_CARRIER)
base-1.2_pusch_top_DIR       := $(ECO2_base_spares)
narrow-1.2_pusch_carrier_DIR := $(ECO1_CARRIER)
narrow-1.2_pusch_top_DIR     := $(ECO2_narrow_spares)
ECO2_HANDOFF_REVISIONS       := base-1.2 narrow-1.2

$(foreach revision,$(ECO2_HANDOFF_REVISIONS),$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(revision),$(level)))))
$(foreach revision,$(ECO2_HANDOFF_REVISIONS),$(eval $(call handoff_top_views,$(revision))))
$(foreach revision,$(ECO2_HANDOFF_REVISIONS),$(eval $(call eco1_handoff,$(revision))))

handoff-1.2: handoff-check-fails $(HANDOFF_DIR)/runs.rst $(HANDOFF_DIR)/signoff.csv \
    $(ECO2_HANDOFF_REVISIONS:%=handoff-%-check)

# Insertion delay and spare-cell tables of the integration notes' release
# 1.2 section
integration-tables-1.2: handoff-1.2
	$(PYTHON) eco/eco2/release_tables.py --doc doc/integration.rst --handoff $(HANDOFF_DIR)
	$(PYTHON) eco/eco2/spare_check.py --def $(ECO2_base_spares)/final/final.def \
	    --start $(ECO1_BUILD)/base_top/pusch_top/final/final.def $(ECO2_CELL_LEFS:%=--lef %) \
	    --listing $(ECO2_base_spares)/reports/spares_cells.txt --doc doc/integration.rst --block base
	$(PYTHON) eco/eco2/spare_check.py --def $(ECO2_narrow_spares)/final/final.def \
	    --start $(ECO1_BUILD)/narrow_top/pusch_top/final/final.def $(ECO2_CELL_LEFS:%=--lef %) \
	    --listing $(ECO2_narrow_spares)/reports/spares_cells.txt --doc doc/integration.rst --block narrow

.PHONY: handoff-1.2 integration-tables-1.2

# ----------------------------------------------------------------------------
# Sign-off of release 1.2
# ----------------------------------------------------------------------------
# The 1.2 part of make signoff, after release 1.1, which also runs alone on
# a build folder that holds release 1.1. Its checks read the 1.2 tops' runs,
# and the power figures read the runs of every release.
signoff-1.2:
	@status=0; started=$$(date +%s); \
	if $(MAKE) eco2-tops eco2-pictures eco2-source; then \
	    for config in $(ECO2_CONFIGS); do \
	        $(SIGNOFF) signoff/$$config.toml $(SIGNOFF_FLAGS) || status=1; \
	    done; \
	    $(MAKE) checks-eco2 || status=1; \
	    $(MAKE) power-figures check-power-figures-fails || status=1; \
	    $(MAKE) handoff-1.2 || status=1; \
	else status=1; fi; \
	echo "signoff-1.2: $$(( ($$(date +%s) - started) / 60 )) minutes"; \
	if [ $$status -ne 0 ]; then echo "signoff-1.2: a build, a sign-off run or a check failed"; fi; \
	exit $$status

.PHONY: signoff-1.2
