# ============================================================================
# narrow_checks.mk : the project's checks on the narrowed revision
# ============================================================================

NARROW          ?= build/narrow
NARROW_TOP      := $(NARROW)/pusch_top
NARROW_CHECKS   := $(CHECKS)/$(notdir $(NARROW))
NARROW_NETLISTS := $(NARROW_CHECKS)/netlists/$(subst /,_,$(CHECK_STAGE))

# The partition is checked from the narrowed build only where the revision
# narrows it. Otherwise the top is checked with the base partition.
NARROW_CARRIER  := $(or $(wildcard $(NARROW)/pusch_carrier),build/pusch_carrier)
NARROW_LEVELS   := pusch_top $(if $(wildcard $(NARROW)/pusch_carrier),pusch_carrier)

# ----------------------------------------------------------------------------
# Limits of the narrowed revision
# ----------------------------------------------------------------------------
NARROW_UTILIZATION_MAX := 56
PIN_SETTINGS           := flow/pusch_top.tcl

# $(call need,FILES) fails the recipe on the first missing or empty file
need = @for file in $(1); do test -s $$file || { echo "checks-narrow: FAIL, $$file is missing"; exit 1; }; done

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The narrowed databases are not prerequisites, so that these checks never
# start a layout run. A netlist is written again when its database is newer
# or when the partition switches between the base and the narrowed build.
# $(call narrow_netlist,LEVEL,FOLDER)
define narrow_netlist
$(NARROW_NETLISTS)/$(1).v: FORCE
	$$(call need,$(2)/$(CHECK_STAGE).odb)
	@mkdir -p $$(@D)
	@if [ ! -s $$@ ] || [ $(2)/$(CHECK_STAGE).odb -nt $$@ ] || \
	    [ "$$$$(cat $$@.source 2>/dev/null)" != $(2)/$(CHECK_STAGE).odb ]; then \
	    echo "write_netlist: $(2)/$(CHECK_STAGE).odb"; \
	    NETLIST_ODB=$(2)/$(CHECK_STAGE).odb NETLIST_OUT=$$@ $$(LAYOUT) scripts/write_netlist.tcl \
	        > $$(@:.v=.log) 2>&1 || { rm -f $$@ $$@.source; tail -20 $$(@:.v=.log); exit 1; }; \
	    echo $(2)/$(CHECK_STAGE).odb > $$@.source; fi
endef
$(eval $(call narrow_netlist,pusch_top,$(NARROW_TOP)))
$(eval $(call narrow_netlist,pusch_carrier,$(NARROW_CARRIER)))

# ----------------------------------------------------------------------------
# Pins, utilization and channels
# ----------------------------------------------------------------------------
check-narrow-pins:
	$(call need,build/pusch_top/$(CHECK_STAGE).def $(NARROW_TOP)/$(CHECK_STAGE).def)
	$(PYTHON) scripts/pin_compare.py --level top --settings $(PIN_SETTINGS) \
	    --base build/pusch_top/$(CHECK_STAGE).def --narrow $(NARROW_TOP)/$(CHECK_STAGE).def
ifneq ($(filter pusch_carrier,$(NARROW_LEVELS)),)
	$(PYTHON) scripts/pin_compare.py --level partition \
	    --base build/pusch_carrier/$(CHECK_STAGE).def --narrow $(NARROW_CARRIER)/$(CHECK_STAGE).def
else
	@echo "pin_compare: the partition is not narrowed, its pins are the base's"
endif

check-narrow-utilization:
	$(call need,$(NARROW_CARRIER)/floorplan.def $(NARROW_CARRIER)/$(CHECK_STAGE).def)
	$(PYTHON) scripts/utilization.py --platform $(PLATFORM_DIR) --max $(NARROW_UTILIZATION_MAX) \
	    --floorplan $(NARROW_CARRIER)/floorplan.def --final $(NARROW_CARRIER)/$(CHECK_STAGE).def

check-narrow-channels:
	$(call need,$(NARROW_TOP)/$(CHECK_STAGE).def $(NARROW_CARRIER)/views/pusch_carrier.lef)
	$(PYTHON) scripts/channel_widths.py --platform $(PLATFORM_DIR) --def $(NARROW_TOP)/$(CHECK_STAGE).def \
	    --partition pusch_carrier --lef $(NARROW_CARRIER)/views/pusch_carrier.lef \
	    --max $(CHANNEL_MAX_UM) --count $(PARTITIONS)

# Track use and cells of the column channels, base and narrowed, from the
# routed layouts that the strip split was read from
report-channel-use:
	$(call need,build/pusch_top/routed.def $(NARROW_TOP)/routed.def $(NARROW_CARRIER)/views/pusch_carrier.lef)
	$(PYTHON) scripts/channel_use.py --def build/pusch_top/routed.def --lef $(NARROW_CARRIER)/views/pusch_carrier.lef
	$(PYTHON) scripts/channel_use.py --def $(NARROW_TOP)/routed.def --lef $(NARROW_CARRIER)/views/pusch_carrier.lef

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
check-narrow-scan-pusch_carrier: $(NARROW_NETLISTS)/pusch_carrier.v $(CELL_MODELS)
	$(call scan_shift,pusch_carrier,$<,$(NARROW_CHECKS)/scan/pusch_carrier)

check-narrow-scan-pusch_top: $(NARROW_NETLISTS)/pusch_top.v $(NARROW_NETLISTS)/pusch_carrier.v $(CELL_MODELS)
	$(call scan_shift,pusch_top,$(NARROW_NETLISTS)/pusch_top.v $(NARROW_NETLISTS)/pusch_carrier.v,$(NARROW_CHECKS)/scan/pusch_top)

check-narrow-scan: $(NARROW_LEVELS:%=check-narrow-scan-%)

# ----------------------------------------------------------------------------
# Control outputs after reset
# ----------------------------------------------------------------------------
# The RTL is the base's, so only the netlists are simulated.
$(NARROW_CHECKS)/xcheck/pusch_carrier_netlist.f: $(NARROW_NETLISTS)/pusch_carrier.v $(CELL_MODELS)
	@mkdir -p $(@D)
	@printf '%s\n' $< $(SIM_MODELS) $(CHECKS)/cells/*.v scripts/reset_xcheck/pusch_carrier_xcheck.sv > $@

$(NARROW_CHECKS)/xcheck/pusch_top_netlist.f: $(NARROW_NETLISTS)/pusch_top.v $(NARROW_NETLISTS)/pusch_carrier.v $(CELL_MODELS)
	@mkdir -p $(@D)
	@printf '%s\n' $(filter %.v,$(filter-out $(CELL_MODELS),$^)) $(SIM_MODELS) $(CHECKS)/cells/*.v \
	    scripts/reset_xcheck/pusch_top_xcheck.sv > $@

check-narrow-xcheck-pusch_carrier: $(NARROW_CHECKS)/xcheck/pusch_carrier_netlist.f
	$(call reset_xcheck,$<,pusch_carrier_xcheck,$(NARROW_CHECKS)/xcheck/pusch_carrier_netlist.log)

check-narrow-xcheck-pusch_top: $(NARROW_CHECKS)/xcheck/pusch_top_netlist.f
	$(call reset_xcheck,$<,pusch_top_xcheck,$(NARROW_CHECKS)/xcheck/pusch_top_netlist.log)

check-narrow-xcheck: $(NARROW_LEVELS:%=check-narrow-xcheck-%)

# ----------------------------------------------------------------------------
# Latency bounds
# ----------------------------------------------------------------------------
$(NARROW_CHECKS)/latency/netlist.f: $(NARROW_NETLISTS)/pusch_top.v $(NARROW_NETLISTS)/pusch_carrier.v $(CELL_MODELS)
	@mkdir -p $(@D)
	@printf '%s\n' $(NARROW_NETLISTS)/pusch_top.v $(NARROW_NETLISTS)/pusch_carrier.v $(SIM_MODELS) \
	    $(CHECKS)/cells/*.v scripts/latency_bounds/pusch_top_latency.sv > $@

check-narrow-latency: $(NARROW_CHECKS)/latency/netlist.f
	$(call latency,$<,$(NARROW_CHECKS)/latency/netlist.log)

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy
# ----------------------------------------------------------------------------
NARROW_FLAT_LEVELS = FLAT_TOP=pusch_top FLAT_BLOCK=pusch_carrier FLAT_SDC="$(FLAT_SDC)" $\
    FLAT_TOP_NETLIST=$(NARROW_TOP)/$(CHECK_STAGE).v FLAT_TOP_SPEF=$(NARROW_TOP)/$(CHECK_STAGE).spef $\
    FLAT_BLOCK_NETLIST=$(NARROW_CARRIER)/$(CHECK_STAGE).v $\
    FLAT_BLOCK_SPEF=$(NARROW_CARRIER)/$(CHECK_STAGE).spef

$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(eval \
    $(call flat_check,$(corner),$(mode),check-narrow-flat,NARROW_FLAT_LEVELS,$(NARROW_CHECKS)/flat))))

check-narrow-flat-timing: $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),check-narrow-flat-$(corner)-$(mode)))

# Clock arrival at the registers across the hierarchy (scripts/checks.mk)
$(eval $(call clock_arrivals,NARROW_FLAT_LEVELS,$(NARROW_CHECKS)/clock_arrivals,report-narrow-clock-arrivals))

# ----------------------------------------------------------------------------
# Bad pin cases
# ----------------------------------------------------------------------------
# Each case must fail with exit 1 and exactly the checks named, so that a
# case cannot pass for a reason other than its own fault. The good case must
# pass.
PIN_CASES := tests/cases/narrow_pins

# $(call pin_case,NAME,LEVEL,BASE,NARROWED,FAILED_CHECKS)
define pin_case
	@mkdir -p $(NARROW_CHECKS)/cases
	@$(PYTHON) scripts/pin_compare.py --level $(2) --settings $(PIN_SETTINGS) \
	    --base $(PIN_CASES)/$(3).def --narrow $(PIN_CASES)/$(4).def > $(NARROW_CHECKS)/cases/$(1).log 2>&1; \
	status=$$?; grep -E '^(FAIL|pin_compare: (pass|FAIL))' $(NARROW_CHECKS)/cases/$(1).log; \
	failed="$$(sed -nE 's/^FAIL ([a-z_]+):.*/\1/p' $(NARROW_CHECKS)/cases/$(1).log | xargs)"; \
	if [ -z "$(5)" ] && [ $$status -eq 0 ]; then echo "$(1): the good case passed"; \
	elif [ -n "$(5)" ] && [ $$status -eq 1 ] && [ "$$failed" = "$(5)" ]; then echo "$(1): caught by $(5)"; \
	else echo "$(1): exit $$status with failed checks '$$failed', where '$(5)' is expected"; exit 1; fi
endef

check-pin-cases:
	$(call pin_case,good_top,top,base,narrow,)
	$(call pin_case,moved_pin,top,base,moved_pin,kept_pins)
	$(call pin_case,east_order,top,base,east_order,east_pins east_order)
	$(call pin_case,west_half,top,west_half_base,west_half,south_west_half)
	$(call pin_case,partition_order,partition,partition_base,partition_order,north_order)

# ----------------------------------------------------------------------------
# All
# ----------------------------------------------------------------------------
check-narrow-ir-own:
	$(call ir_own_cells,build/signoff/pusch_top-narrow)

# SLVT share of the narrowed top's own cells, with the partition
check-narrow-slvt:
	$(PYTHON) scripts/slvt_share.py --platform $(PLATFORM_DIR) --max $(SLVT_MAX_PCT) --lef $(CARRIER_LEF) \
	    --level pusch_top=$(NARROW_TOP)/$(CHECK_STAGE).def \
	    --level pusch_carrier=$(NARROW_CARRIER)/$(CHECK_STAGE).def

checks-narrow: check-narrow-ir-own check-narrow-slvt check-narrow-pins check-narrow-utilization check-narrow-channels check-narrow-scan \
    check-narrow-xcheck check-narrow-latency check-narrow-flat-timing check-pin-cases

.PRECIOUS: $(NARROW_NETLISTS)/%.v

.PHONY: report-channel-use checks-narrow check-narrow-ir-own check-narrow-slvt check-narrow-pins check-narrow-utilization check-narrow-channels check-narrow-scan \
    $(NARROW_LEVELS:%=check-narrow-scan-%) check-narrow-xcheck $(NARROW_LEVELS:%=check-narrow-xcheck-%) \
    check-narrow-latency check-narrow-flat-timing check-pin-cases
