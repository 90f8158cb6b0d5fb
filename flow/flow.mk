# ============================================================================
# flow.mk : synthesis and layout stages of both levels
# ============================================================================
# Included by the Makefile after tools/tools.mk. A stage runs again only when
# the content of one of its inputs has changed.

LEVELS       := pusch_carrier pusch_top
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
PYTHON       ?= python3

export PLATFORM_DIR THREADS

# RTL file lists come from the design descriptions.
rtl_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")

# Rewrites TARGET with the sums of the files named, and leaves it untouched
# (and its date too) when they are unchanged.
define content_hash
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_SCRIPTS := flow/platform.tcl flow/open.tcl
VIEW_CORNERS := SS TT FF
CARRIER_VIEWS := build/pusch_carrier/views

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------
define level_stages
$(1)_BUILD := build/$(1)
$(1)_SDC   := constraints/$(1).sdc constraints/$(1)_scan.sdc
$(1)_RTL   := $$(call rtl_files,$(1))
$(1)_ENV   := DESIGN=$(1) BUILD_DIR=build/$(1) SDC_FILES="$$($(1)_SDC)" $$($(1)_BLOCK_ENV)

# Synthesis
$$($(1)_BUILD)/synth/inputs.sha256: FORCE
	$$(call content_hash,$$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl flow/platform.tcl)

$$($(1)_BUILD)/synth/synth.v: $$($(1)_BUILD)/synth/inputs.sha256
	@mkdir -p $$(@D)
	DESIGN=$(1) SDC_FILES="$$($(1)_SDC)" $$($(1)_SYNTH_ENV) SYNTH_DIR=$$(@D) RTL_FILES="$$($(1)_RTL)" \
	    $$(SYNTHESIZE) > $$(@D)/synth.log 2>&1 \
	    || { tail -20 $$(@D)/synth.log; exit 1; }
	@cat $$(@D)/vt_share.rpt

# Floorplan, grid, taps and scan flip-flops
$$($(1)_BUILD)/floorplan.sha256: $$($(1)_BUILD)/synth/synth.v $$($(1)_BLOCK_INPUTS) FORCE
	$$(call content_hash,$$< $$($(1)_SDC) $$(FLOW_SCRIPTS) flow/$(1).tcl flow/floorplan_$(1).tcl flow/scan_swap.tcl $$($(1)_BLOCK_INPUTS))

$$($(1)_BUILD)/floorplan.odb: $$($(1)_BUILD)/floorplan.sha256
	@mkdir -p $$($(1)_BUILD)/logs
	$$($(1)_ENV) $$(LAYOUT) flow/floorplan_$(1).tcl > $$($(1)_BUILD)/logs/floorplan.log 2>&1 \
	    || { tail -20 $$($(1)_BUILD)/logs/floorplan.log; exit 1; }

# Global placement and scan stitch
$$($(1)_BUILD)/global.sha256: $$($(1)_BUILD)/floorplan.odb FORCE
	$$(call content_hash,$$< $$($(1)_SDC) $$(FLOW_SCRIPTS) flow/$(1).tcl flow/global_place.tcl flow/scan_stitch.tcl)

$$($(1)_BUILD)/global.odb: $$($(1)_BUILD)/global.sha256
	$$($(1)_ENV) $$(LAYOUT) flow/global_place.tcl > $$($(1)_BUILD)/logs/global.log 2>&1 \
	    || { tail -20 $$($(1)_BUILD)/logs/global.log; exit 1; }

# Repair, detailed placement and the placed timing report
$$($(1)_BUILD)/placed.sha256: $$($(1)_BUILD)/global.odb FORCE
	$$(call content_hash,$$< $$($(1)_SDC) $$(FLOW_SCRIPTS) flow/$(1).tcl flow/place.tcl)

$$($(1)_BUILD)/placed.odb: $$($(1)_BUILD)/placed.sha256
	$$($(1)_ENV) $$(LAYOUT) flow/place.tcl > $$($(1)_BUILD)/logs/place.log 2>&1 \
	    || { tail -20 $$($(1)_BUILD)/logs/place.log; exit 1; }
	@cat $$($(1)_BUILD)/reports/place_summary.rpt

# Constraints and supplies of the globally placed design
ci-check-$(1): $$($(1)_BUILD)/global.odb
	$$($(1)_ENV) $$(LAYOUT) flow/ci_check.tcl > $$($(1)_BUILD)/logs/ci_check.log 2>&1 \
	    || { cat $$($(1)_BUILD)/logs/ci_check.log | grep -E "^(check|Error)"; exit 1; }
	@grep -E "^check" $$($(1)_BUILD)/logs/ci_check.log

# Floorplan and scan targets of the placed design
check-floorplan-$(1): $$($(1)_BUILD)/placed.odb
	$$(PYTHON) scripts/check_floorplan.py --level $(1) --settings flow/$(1).tcl \
	    --limits signoff/$(1).limits.toml --platform $$(PLATFORM_DIR) $$($(1)_CHECK_LEFS) \
	    --floorplan $$($(1)_BUILD)/floorplan.def --placed $$($(1)_BUILD)/placed.def

synth-$(1):     $$($(1)_BUILD)/synth/synth.v
floorplan-$(1): $$($(1)_BUILD)/floorplan.odb
global-$(1):    $$($(1)_BUILD)/global.odb
place-$(1):     $$($(1)_BUILD)/placed.odb

.PHONY: synth-$(1) floorplan-$(1) global-$(1) place-$(1) ci-check-$(1) check-floorplan-$(1)
endef

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------
# The top is synthesized against the partition's RTL ports alone, so that its
# netlist does not follow each new layout of the partition. Its layout stages
# read the LEF and the timing views that backend.mk writes from the
# partition's final layout.
CARRIER_VIEW_FILES := $(CARRIER_VIEWS)/pusch_carrier.lef $(VIEW_CORNERS:%=$(CARRIER_VIEWS)/pusch_carrier_%.lib)

pusch_top_SYNTH_ENV    := BLACKBOXES=pusch_carrier
pusch_top_BLOCK_INPUTS := $(CARRIER_VIEW_FILES)
pusch_top_BLOCK_ENV    := BLACKBOXES=pusch_carrier \
    BLOCK_LEFS=$(CARRIER_VIEWS)/pusch_carrier.lef \
    $(foreach corner,$(VIEW_CORNERS),BLOCK_LIBS_$(corner)=$(CARRIER_VIEWS)/pusch_carrier_$(corner).lib)
pusch_top_CHECK_LEFS   := --lef $(CARRIER_VIEWS)/pusch_carrier.lef

$(foreach level,$(LEVELS),$(eval $(call level_stages,$(level))))

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
# The partition through global placement, held to its constraints and
# supplies, its placed floorplan and scan chains, and the floorplan check on a
# case that must fail.
ci-flow: ci-check-pusch_carrier check-floorplan-pusch_carrier check-floorplan-fails

check-floorplan-fails:
	@mkdir -p build/flow
	@$(PYTHON) scripts/check_floorplan.py --case tests/cases/bad_floorplan --platform $(PLATFORM_DIR) \
	    > build/flow/bad_floorplan.log 2>&1; status=$$?; cat build/flow/bad_floorplan.log; \
	if [ $$status -ne 1 ]; then echo "the bad floorplan gave exit $$status, not 1"; exit 1; fi; \
	for check in macro_orientation pin_sides scan_chains; do \
	    grep -q "^FAIL $$check:" build/flow/bad_floorplan.log || { echo "the bad floorplan passed $$check"; exit 1; }; \
	done; echo "check_floorplan.py caught the bad floorplan"

FORCE:

.PHONY: FORCE ci-flow check-floorplan-fails
