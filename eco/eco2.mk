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
