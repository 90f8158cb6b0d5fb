# ============================================================================
# backend.mk : clock tree, routing, ECO and finish of both levels
# ============================================================================
# Included by the Makefile after flow/flow.mk, whose level variables, hashes
# and layout command it uses.

BACKEND_SCRIPTS := $(FLOW_SCRIPTS) flow/backend.tcl

# The top's finish merges the partition's layout into its GDS.
pusch_top_FINISH_INPUTS := build/pusch_carrier/final/final.gds
pusch_top_FINISH_ENV    := BLOCK_GDS=build/pusch_carrier/final/final.gds

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------
define backend_stages

# Clock tree and repair behind it
$$($(1)_BUILD)/cts.sha256: $$($(1)_BUILD)/placed.odb FORCE
	$$(call content_hash,$$< $$($(1)_SDC) $$(BACKEND_SCRIPTS) flow/$(1).tcl flow/cts.tcl $$(LAYOUT_HOOKS))

$$($(1)_BUILD)/cts.odb: $$($(1)_BUILD)/cts.sha256
	$$($(1)_ENV) $$(LAYOUT) flow/cts.tcl > $$($(1)_BUILD)/logs/cts.log 2>&1 \
	    || { tail -20 $$($(1)_BUILD)/logs/cts.log; exit 1; }
	@cat $$($(1)_BUILD)/reports/cts_summary.rpt

# Global route, repair, antennas and detailed route
$$($(1)_BUILD)/routed.sha256: $$($(1)_BUILD)/cts.odb FORCE
	$$(call content_hash,$$< $$($(1)_SDC) $$(BACKEND_SCRIPTS) flow/$(1).tcl flow/route.tcl)

$$($(1)_BUILD)/routed.odb: $$($(1)_BUILD)/routed.sha256
	$$($(1)_ENV) $$(LAYOUT) flow/route.tcl > $$($(1)_BUILD)/logs/route.log 2>&1 \
	    || { tail -20 $$($(1)_BUILD)/logs/route.log; exit 1; }
	@cat $$($(1)_BUILD)/reports/route_drc_summary.rpt $$($(1)_BUILD)/reports/routed_summary.rpt

# Timing ECO on the routed layout
$$($(1)_BUILD)/eco.sha256: $$($(1)_BUILD)/routed.odb FORCE
	$$(call content_hash,$$< $$($(1)_SDC) $$(BACKEND_SCRIPTS) flow/$(1).tcl flow/eco.tcl)

$$($(1)_BUILD)/eco.odb: $$($(1)_BUILD)/eco.sha256
	$$($(1)_ENV) $$(LAYOUT) flow/eco.tcl > $$($(1)_BUILD)/logs/eco.log 2>&1 \
	    || { tail -20 $$($(1)_BUILD)/logs/eco.log; exit 1; }
	@cat $$($(1)_BUILD)/reports/eco_summary.rpt

# Fill, final database, parasitics, GDS and picture
$$($(1)_BUILD)/final.sha256: $$($(1)_BUILD)/eco.odb $$($(1)_FINISH_INPUTS) FORCE
	$$(call content_hash,$$< $$($(1)_SDC) $$(BACKEND_SCRIPTS) flow/$(1).tcl flow/finish.tcl \
	    flow/stream_gds.py flow/picture.tcl $$($(1)_FINISH_INPUTS))

$$($(1)_BUILD)/final/final.gds: $$($(1)_BUILD)/final.sha256
	$$($(1)_ENV) $$($(1)_FINISH_ENV) $$(LAYOUT) flow/finish.tcl > $$($(1)_BUILD)/logs/finish.log 2>&1 \
	    || { tail -20 $$($(1)_BUILD)/logs/finish.log; exit 1; }
	@cat $$($(1)_BUILD)/reports/final_summary.rpt

$$($(1)_BUILD)/final/final.def $$($(1)_BUILD)/final/final.odb: $$($(1)_BUILD)/final/final.gds

cts-$(1):    $$($(1)_BUILD)/cts.odb
route-$(1):  $$($(1)_BUILD)/routed.odb
eco-$(1):    $$($(1)_BUILD)/eco.odb
finish-$(1): $$($(1)_BUILD)/final/final.gds

.PHONY: cts-$(1) route-$(1) eco-$(1) finish-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call backend_stages,$(level))))

# ----------------------------------------------------------------------------
# Partition views from the final layout
# ----------------------------------------------------------------------------
# This rule alone writes build/pusch_carrier/views/, so that the top is
# balanced to the routed partition's insertion delay. Each corner's Liberty
# is written in a session of its own, from the constraints without the
# driving cell, with the extracted parasitics.
$(CARRIER_VIEWS)/final.sha256: build/pusch_carrier/final/final.gds FORCE
	$(call content_hash,build/pusch_carrier/final/final.odb build/pusch_carrier/final/final.spef \
	    $(pusch_carrier_SDC) $(FLOW_SCRIPTS) flow/pusch_carrier.tcl flow/abstract.tcl)

$(CARRIER_VIEW_FILES) &: $(CARRIER_VIEWS)/final.sha256
	$(foreach corner,$(VIEW_CORNERS),$(pusch_carrier_ENV) TIMING_VIEW=1 VIEW_CORNER=$(corner) \
	    $(LAYOUT) flow/abstract.tcl > build/pusch_carrier/logs/abstract_$(corner).log 2>&1 \
	    || { tail -20 build/pusch_carrier/logs/abstract_$(corner).log; exit 1; };)

abstract-pusch_carrier: $(CARRIER_VIEW_FILES)

.PHONY: abstract-pusch_carrier
