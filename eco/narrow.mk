# ============================================================================
# narrow.mk : narrowed top from the base layout's netlist
# ============================================================================
# Included by the Makefile after flow/backend.mk. The narrowed top holds the
# base partition unchanged and is placed again from the base top's final
# netlist, with a patched copy of the flow in build/narrow/source.

ECO_BUILD  := build/narrow
ECO_SOURCE := $(ECO_BUILD)/source
ECO_TOP    := $(ECO_BUILD)/pusch_top
ECO_BASE   := $(ECO_TOP)/base

ECO_PATCHES := eco/floorplan_pusch_top.patch eco/global_place.patch eco/repair_keeps_logic.patch \
    eco/repair_price.patch
ECO_SCRIPTS := eco/pins_from_base.tcl eco/scan_kept.tcl eco/pusch_top_narrow.tcl
ECO_FLOW    := $(wildcard flow/*.tcl) flow/stream_gds.py $(pusch_top_SDC) $(LAYOUT_HOOKS)

ECO_ENV := DESIGN=pusch_top BUILD_DIR=$(abspath $(ECO_TOP)) SDC_FILES="$(pusch_top_SDC)" \
    BASE_QUERY_DIR=$(abspath $(ECO_BASE)) BLACKBOXES=pusch_carrier \
    BLOCK_LEFS=$(abspath $(CARRIER_VIEWS))/pusch_carrier.lef \
    $(foreach corner,$(VIEW_CORNERS),BLOCK_LIBS_$(corner)=$(abspath $(CARRIER_VIEWS))/pusch_carrier_$(corner).lib)

# ----------------------------------------------------------------------------
# Patched flow
# ----------------------------------------------------------------------------
$(ECO_SOURCE)/inputs.sha256: FORCE
	$(call content_hash,$(ECO_FLOW) $(ECO_PATCHES) $(ECO_SCRIPTS))

$(ECO_SOURCE)/ready: $(ECO_SOURCE)/inputs.sha256
	rm -rf $(ECO_SOURCE)/flow $(ECO_SOURCE)/constraints $(ECO_SOURCE)/tools
	mkdir -p $(ECO_SOURCE)/tools
	cp -r flow constraints $(ECO_SOURCE)/
	cp $(LAYOUT_HOOKS) $(ECO_SOURCE)/tools/
	$(foreach patch,$(ECO_PATCHES),patch -s -d $(ECO_SOURCE) -p1 < $(patch) &&) true
	cp eco/pins_from_base.tcl eco/scan_kept.tcl $(ECO_SOURCE)/flow/
	cat eco/pusch_top_narrow.tcl >> $(ECO_SOURCE)/flow/pusch_top.tcl
	touch $@

# ----------------------------------------------------------------------------
# Base netlist and pins
# ----------------------------------------------------------------------------
$(ECO_BASE)/inputs.sha256: build/pusch_top/final/final.gds FORCE
	$(call content_hash,build/pusch_top/final/final.odb eco/base_query.tcl $(CARRIER_VIEW_FILES))

$(ECO_BASE)/netlist.v: $(ECO_BASE)/inputs.sha256
	@mkdir -p $(ECO_TOP)/logs
	BASE_DB=build/pusch_top/final/final.odb BASE_QUERY_DIR=$(ECO_BASE) BLOCK_LIBS_SS=$(CARRIER_VIEWS)/pusch_carrier_SS.lib \
	    $(LAYOUT) eco/base_query.tcl > $(ECO_TOP)/logs/base_query.log 2>&1 \
	    || { tail -20 $(ECO_TOP)/logs/base_query.log; exit 1; }
	@grep "^base query" $(ECO_TOP)/logs/base_query.log

# The equivalence check reads the base's synthesis netlist.
$(ECO_TOP)/synth/synth.v: build/pusch_top/synth/synth.v
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# $(call eco_stage,STAGE,SCRIPT,INPUT,REPORT)
define eco_stage
$(ECO_TOP)/$(1).sha256: $(3) $(ECO_SOURCE)/ready FORCE
	$$(call content_hash,$(3) $(ECO_SOURCE)/inputs.sha256)

$(ECO_TOP)/$(1).odb: $(ECO_TOP)/$(1).sha256
	@mkdir -p $(ECO_TOP)/logs
	cd $(ECO_SOURCE) && $(ECO_ENV) $(5) $$(LAYOUT) flow/$(2).tcl > $(abspath $(ECO_TOP))/logs/$(2).log 2>&1 \
	    || { tail -20 $(abspath $(ECO_TOP))/logs/$(2).log; exit 1; }
	$(if $(4),@cat $(ECO_TOP)/reports/$(4))
endef

$(eval $(call eco_stage,floorplan,floorplan_pusch_top,$(ECO_BASE)/netlist.v $(CARRIER_VIEW_FILES)))
$(eval $(call eco_stage,global,global_place,$(ECO_TOP)/floorplan.odb))
$(eval $(call eco_stage,placed,place,$(ECO_TOP)/global.odb,place_summary.rpt))
$(eval $(call eco_stage,cts,cts,$(ECO_TOP)/placed.odb,cts_summary.rpt))
$(eval $(call eco_stage,routed,route,$(ECO_TOP)/cts.odb,routed_summary.rpt))
$(eval $(call eco_stage,eco,eco,$(ECO_TOP)/routed.odb,eco_summary.rpt))
$(eval $(call eco_stage,final/final,finish,$(ECO_TOP)/eco.odb build/pusch_carrier/final/final.gds,final_summary.rpt,\
    BLOCK_GDS=$(abspath build/pusch_carrier/final/final.gds)))

narrow-place: $(ECO_TOP)/placed.odb
narrow-route: $(ECO_TOP)/routed.odb
narrow: $(ECO_TOP)/final/final.odb $(ECO_TOP)/synth/synth.v

.PHONY: narrow narrow-place narrow-route
