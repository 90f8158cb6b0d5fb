# ============================================================================
# checks.mk : the project's checks of release 1.2
# ============================================================================
# Included by eco/eco2.mk. Each 1.2 revision folder holds its top with the
# spares and a link to the 1.1 partition; the checks of the narrowed
# revision (scripts/narrow_checks.mk) run on it as they do for 1.1.

ECO2_REVISION_CHECKS := check-narrow-scan check-narrow-xcheck check-narrow-latency check-narrow-flat-timing
ECO2_SPARE_FLOPS     := spare_[0-9]+_sdfh_[0-9]+
ECO2_CELL_LEFS        = $(shell echo 'source flow/platform.tcl; puts [concat $$cell_lefs]' | tclsh)

# Scan shift with the spare flops off the chains, control outputs after
# reset, latency bounds and flat timing at SS and FF in both modes
define eco2_revision_checks
check-eco2-$(1):
	$$(MAKE) --no-print-directory $(ECO2_REVISION_CHECKS) NARROW=$(ECO2_BUILD)/$(1) CHECK_STAGE=final/final \
	    SCAN_SPARE='$(ECO2_SPARE_FLOPS)'

# Mix, ties, clock leaves and share of the spares, and the farthest register
check-eco2-spares-$(1):
	@mkdir -p $(CHECKS)/$(1)
	$(PYTHON) eco/eco2/spare_check.py --def $(ECO2_BUILD)/$(1)/pusch_top/final/final.def \
	    --start $(2)/final/final.def $$(ECO2_CELL_LEFS:%=--lef %) --table $(CHECKS)/$(1)/spares.rst \
	    --listing $(ECO2_BUILD)/$(1)/pusch_top/reports/spares_cells.txt

.PHONY: check-eco2-$(1) check-eco2-spares-$(1)
endef
$(eval $(call eco2_revision_checks,base_spares,$(ECO1_BUILD)/base_top/pusch_top))
$(eval $(call eco2_revision_checks,narrow_spares,$(ECO1_BUILD)/narrow_top/pusch_top))

# The narrowed 1.2 top's pins against the base's
check-eco2-pins:
	$(MAKE) --no-print-directory check-narrow-pins NARROW=$(ECO2_BUILD)/narrow_spares CHECK_STAGE=final/final

# Drop at each top's own cells, from its sign-off run
check-eco2-ir-own:
	$(call ir_own_cells,build/signoff/pusch_top-eco2)
	$(call ir_own_cells,build/signoff/pusch_top-narrow-eco2)

# ----------------------------------------------------------------------------
# Rerouted nets
# ----------------------------------------------------------------------------
# Each net whose routing differs between the 1.1 top and its 1.2 top, and
# the count to set beside the frozen check's nets_rerouted. An analysis aid:
# it fails nothing.
# $(call eco2_rerouted_nets,REVISION FOLDER,1.1 TOP FOLDER,OUTPUT)
define eco2_rerouted_nets
	$(PYTHON) eco/eco2/rerouted_nets.py --start $(2)/final/final.def \
	    --final $(ECO2_BUILD)/$(1)/pusch_top/final/final.def $(ECO2_CELL_LEFS:%=--lef %) --out $(3) > /dev/null
	@tail -1 $(3)
endef

eco2-rerouted-nets:
	$(call eco2_rerouted_nets,base_spares,$(ECO1_BUILD)/base_top/pusch_top,$(ECO2_BUILD)/rerouted_nets_base.txt)
	$(call eco2_rerouted_nets,narrow_spares,$(ECO1_BUILD)/narrow_top/pusch_top,$(ECO2_BUILD)/rerouted_nets_narrow.txt)

# One untouched net of the base's final DEF with two of its wires swapped,
# and with one wire made longer. Each must add that net to the count, the
# first as 'order' and the second as 'wires'.
ECO2_REROUTED_CASES := $(ECO2_BUILD)/rerouted_cases
ECO2_REROUTED_NET   := _00001_

# $(call eco2_rerouted_case,NAME,SED SCRIPT,EXPECTED KIND)
define eco2_rerouted_case
	@sed -E '$(2)' $(ECO2_SPARE_DEF) > $(ECO2_REROUTED_CASES)/$(1).def
	@if cmp -s $(ECO2_SPARE_DEF) $(ECO2_REROUTED_CASES)/$(1).def; then \
	    echo "eco2-rerouted-nets-cases: the $(1) edit changed nothing"; exit 1; fi
	@$(PYTHON) eco/eco2/rerouted_nets.py --start $(ECO1_BUILD)/base_top/pusch_top/final/final.def \
	    --final $(ECO2_REROUTED_CASES)/$(1).def > $(ECO2_REROUTED_CASES)/$(1).txt
	@grep -q '^$(3) $(ECO2_REROUTED_NET) ' $(ECO2_REROUTED_CASES)/$(1).txt \
	    || { echo "eco2-rerouted-nets-cases: $(1) did not list $(ECO2_REROUTED_NET) as $(3)"; exit 1; }
	@if cmp -s <(tail -1 $(ECO2_REROUTED_CASES)/$(1).txt) <(tail -1 $(ECO2_BUILD)/rerouted_nets_base.txt); then \
	    echo "eco2-rerouted-nets-cases: $(1) left the count at $$(tail -1 $(ECO2_BUILD)/rerouted_nets_base.txt)"; exit 1; fi
	@echo "eco2-rerouted-nets-cases: $(1): $$(grep '^$(3) $(ECO2_REROUTED_NET) ' $(ECO2_REROUTED_CASES)/$(1).txt), $$(tail -1 $(ECO2_REROUTED_CASES)/$(1).txt)"
	@rm -f $(ECO2_REROUTED_CASES)/$(1).def
endef

eco2-rerouted-nets-cases: eco2-rerouted-nets
	@rm -rf $(ECO2_REROUTED_CASES) && mkdir -p $(ECO2_REROUTED_CASES)
	$(call eco2_rerouted_case,swapped,/^ +NEW M2 \( 204795 30555 \) \( 204849 \* \)$$/{h;d}; /^ +NEW M2 \( 204345 30555 \) \( 204795 \* \)$$/G,order)
	$(call eco2_rerouted_case,longer,s/^( +NEW M2 \( 204795 30555 \) \( )204849( \* \))$$/\1204885\2/,wires)

.PHONY: eco2-rerouted-nets eco2-rerouted-nets-cases

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# Chained registers of the top named as spares must be caught by the top's
# scan trace.
ECO2_SCAN_CASE := $(ECO2_BUILD)/scan_spare_case

check-eco2-scan-spare-fails: check-eco2-base_spares
	@rm -rf $(ECO2_SCAN_CASE) && mkdir -p $(ECO2_SCAN_CASE)
	@$(PYTHON) scripts/scan_shift_sim.py prepare --level pusch_top --design designs/pusch_top.json \
	    --netlist $(CHECKS)/base_spares/netlists/final_final/pusch_top.v \
	    --netlist $(CHECKS)/base_spares/netlists/final_final/pusch_carrier.v --cells $(CHECKS)/cells \
	    --work $(ECO2_SCAN_CASE) $(SIM_MODELS:%=--macro-model %) --spare 'u_cfg_fabric\..*' \
	    > $(ECO2_SCAN_CASE)/prepare.log 2>&1
	@grep -q 'spare flop u_cfg_fabric.* is on a chain' $(ECO2_SCAN_CASE)/chains.json \
	    || { echo "check-eco2-scan-spare-fails: chained top flops named as spares were not caught"; exit 1; }
	@echo "check-eco2-scan-spare-fails: chained top flops named as spares were caught"

# A spare input taken off its tie net, and a spare flop's clock moved onto
# the tie net, each in a copy of the base revision's DEF
ECO2_SPARE_CASES := $(ECO2_BUILD)/spare_cases
ECO2_SPARE_DEF   := $(ECO2_BUILD)/base_spares/pusch_top/final/final.def

# $(call eco2_spare_case,NAME,SED SCRIPT,EXPECTED MESSAGE)
define eco2_spare_case
	@sed -E '$(2)' $(ECO2_SPARE_DEF) > $(ECO2_SPARE_CASES)/$(1).def
	@if cmp -s $(ECO2_SPARE_DEF) $(ECO2_SPARE_CASES)/$(1).def; then \
	    echo "check-eco2-spares-fails: the $(1) edit changed nothing"; exit 1; fi
	@if $(PYTHON) eco/eco2/spare_check.py --def $(ECO2_SPARE_CASES)/$(1).def \
	    --start $(ECO1_BUILD)/base_top/pusch_top/final/final.def $(ECO2_CELL_LEFS:%=--lef %) \
	    > $(ECO2_SPARE_CASES)/$(1).log 2>&1; then \
	    echo "check-eco2-spares-fails: $(1) passed"; exit 1; fi
	@grep '^spare_check: FAIL' $(ECO2_SPARE_CASES)/$(1).log
	@grep -q '$(3)' $(ECO2_SPARE_CASES)/$(1).log \
	    || { echo "check-eco2-spares-fails: $(1) failed for another reason"; exit 1; }
	@rm -f $(ECO2_SPARE_CASES)/$(1).def
endef

check-eco2-spares-fails:
	@rm -rf $(ECO2_SPARE_CASES) && mkdir -p $(ECO2_SPARE_CASES)
	$(call eco2_spare_case,untied_input,s/ \( spare_03_nand2_0 A \)//,spare_03_nand2_0/A is on None)
	$(call eco2_spare_case,flop_on_tie,s/ \( spare_00_sdfh_0 CLK \)//; s/^( *- spare_00_low .*)$$/\1 ( spare_00_sdfh_0 CLK )/,spare_00_sdfh_0/CLK is on spare_00_low)
	@echo "check-eco2-spares-fails: an untied spare input and a spare flop off the tree were caught"

.PHONY: check-eco2-pins check-eco2-ir-own check-eco2-scan-spare-fails check-eco2-spares-fails

# ----------------------------------------------------------------------------
# All
# ----------------------------------------------------------------------------
checks-eco2: $(ECO2_REVISIONS:%=check-eco2-spares-%) $(ECO2_REVISIONS:%=check-eco2-%) check-eco2-pins \
    check-eco2-ir-own check-eco2-scan-spare-fails check-eco2-spares-fails checks-eco2-bench

.PHONY: checks-eco2
