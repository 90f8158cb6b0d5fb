# ============================================================================
# checks.mk : the project's checks of release 1.1
# ============================================================================
# Included by eco/eco1.mk. The revisions' checks reuse those of the narrowed
# revision (scripts/narrow_checks.mk), run on each release 1.1 folder: the
# 1.0 top beside the ECO partition.

ECO1_REVISIONS := base_top narrow_top
ECO1_REVISION_CHECKS := check-narrow-scan check-narrow-xcheck check-narrow-latency check-narrow-flat-timing
ECO1_SPARE_FLOPS     := spare_[0-9]+_sdfh_[0-9]+

# Scan shift, control outputs after reset, latency bounds and flat timing at
# SS and FF, in both modes
define eco1_revision_checks
check-eco1-$(1):
	$$(MAKE) --no-print-directory $(ECO1_REVISION_CHECKS) NARROW=$(ECO1_BUILD)/$(1) CHECK_STAGE=final/final \
	    SCAN_SPARE='$(ECO1_SPARE_FLOPS)'

.PHONY: check-eco1-$(1)
endef
$(foreach revision,$(ECO1_REVISIONS),$(eval $(call eco1_revision_checks,$(revision))))

# The spare flip-flops must be on no chain: the new registers, which are
# chained, named as spares must be caught by the partition's scan trace.
ECO1_SCAN_CASE := $(ECO1_BUILD)/scan_spare_case

check-eco1-scan-spare-fails: check-eco1-base_top
	@rm -rf $(ECO1_SCAN_CASE) && mkdir -p $(ECO1_SCAN_CASE)
	@$(PYTHON) scripts/scan_shift_sim.py prepare --level pusch_carrier --design designs/pusch_carrier.json \
	    --netlist $(CHECKS)/base_top/netlists/final_final/pusch_carrier.v --cells $(CHECKS)/cells \
	    --work $(ECO1_SCAN_CASE) $(SIM_MODELS:%=--macro-model %) --spare 'u_regs\.discarded_count.*' \
	    > $(ECO1_SCAN_CASE)/prepare.log 2>&1
	@grep -q 'spare flop u_regs.discarded_count.* is on a chain' $(ECO1_SCAN_CASE)/chains.json \
	    || { echo "check-eco1-scan-spare-fails: chained flops named as spares were not caught"; exit 1; }
	@echo "check-eco1-scan-spare-fails: chained flops named as spares were caught"

# Drop at each top's own cells, from its sign-off run
check-eco1-ir-own:
	$(call ir_own_cells,build/signoff/pusch_top-eco1)
	$(call ir_own_cells,build/signoff/pusch_top-narrow-eco1)

# ----------------------------------------------------------------------------
# Set release on the ECO partition's netlist
# ----------------------------------------------------------------------------
# The shapes of the set-release check with the copy's bench and cases and
# the patched partition's synthesis netlist in every copy.
ECO1_SET_RELEASE := $(ECO1_BUILD)/set_release

$(ECO1_SET_RELEASE)/netlist.f: $(ECO1_SOURCE)/cases.done $(ECO1_CARRIER)/synth/synth.v $(CELL_MODELS)
	@mkdir -p $(@D)
	@printf '%s\n' +incdir+$(ECO1_SOURCE)/tb +incdir+scripts/set_release +define+SET_RELEASE_PROBE \
	    +define+SET_RELEASE_NETLIST rtl/pusch_pkg.sv \
	    $(filter-out $(call design_files,pusch_carrier),$(call design_files,pusch_top)) $(ECO1_SOURCE)/tb/pusch_tb.sv \
	    $(ECO1_CARRIER)/synth/synth.v $(SIM_MODELS) $(CHECKS)/cells/*.v > $@

check-eco1-set-release: $(ECO1_SET_RELEASE)/netlist.f
	@for shape in $(SET_RELEASE_SHAPES); do \
	    $(call BENCH_SIM,$<,pusch_tb,+test=$$shape +cases=$(ECO1_SOURCE)/tests/cases) > $(ECO1_SET_RELEASE)/$$shape.log 2>&1; \
	    status=$$?; grep -E '^(SET RELEASE|BENCH)' $(ECO1_SET_RELEASE)/$$shape.log; \
	    if [ $$status != 0 ] || ! grep -q '^SET RELEASE' $(ECO1_SET_RELEASE)/$$shape.log \
	        || ! grep -q '^BENCH PASS' $(ECO1_SET_RELEASE)/$$shape.log; then \
	        echo "set_release: FAIL, $(ECO1_SET_RELEASE)/$$shape.log"; exit 1; fi; \
	    echo "set_release: pass, $$shape on the ECO netlist"; \
	done

# ----------------------------------------------------------------------------
# All
# ----------------------------------------------------------------------------
# The timer's agreement with sign-off on the 1.0 tops reads their sign-off
# runs, so it follows them in the same call.
checks-eco1: $(ECO1_REVISIONS:%=check-eco1-%) check-eco1-scan-spare-fails check-eco1-ir-own check-eco1-set-release check-eco1-bench-fails \
    eco1-timer-1.0 eco1-timer-1.0-case

.PHONY: checks-eco1 check-eco1-ir-own check-eco1-set-release check-eco1-scan-spare-fails
