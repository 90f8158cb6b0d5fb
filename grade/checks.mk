# ============================================================================
# checks.mk : spare cell checks of the 1.2 GHz grade
# ============================================================================

GRADE_SPARE_FLOPS  := spare_[0-9]+_sdfh_[0-9]+
GRADE_SPARE_TABLES := $(GRADE_BUILD)/spares
GRADE_COPY_CHECKS  := $(GRADE_OUT)/checks

# ----------------------------------------------------------------------------
# Spare clusters in the final layouts
# ----------------------------------------------------------------------------
# Mix, tie nets, clock leaves and share of each layout's spares. The flow
# adds them before repair, so the share is taken of the other cells of the
# same final layout.
# The tops' farthest own register may be no farther from a cluster than in
# release 1.2: 68.1 um in the base top, 62.3 um in the narrowed one
# (specification, section 10.5).
# $(call grade_spare_check,NAME,LEVEL FOLDER IN build/grade/out,FARTHEST BOUND OR EMPTY)
define grade_spare_check
grade-check-spares-$(1):
	@mkdir -p $(GRADE_SPARE_TABLES)
	$(PYTHON) eco/eco2/spare_check.py --def $(GRADE_OUT)/$(2)/final/final.def \
	    --start $(GRADE_OUT)/$(2)/final/final.def $$(ECO2_CELL_LEFS:%=--lef %) \
	    --listing $(GRADE_OUT)/$(2)/reports/spares_cells.txt --table $(GRADE_SPARE_TABLES)/$(1).rst \
	    $(if $(3),--max-farthest $(3))

.PHONY: grade-check-spares-$(1)
endef
$(eval $(call grade_spare_check,pusch_carrier,pusch_carrier,))
$(eval $(call grade_spare_check,pusch_top,pusch_top,68.1))
$(eval $(call grade_spare_check,narrow,narrow/pusch_top,62.3))


# A spare input taken off its tie net, and the first spare flop's clock
# moved onto its cluster's tie net, each in a copy of the partition's final
# DEF
GRADE_SPARE_CASES := $(GRADE_SPARE_TABLES)/cases
GRADE_SPARE_DEF   := $(GRADE_OUT)/pusch_carrier/final/final.def
GRADE_SPARE_FLOP   = $(shell grep -o -m1 'spare_[0-9]*_sdfh_0' $(GRADE_SPARE_DEF))

# $(call grade_spare_case,NAME,SED SCRIPT,EXPECTED MESSAGE)
define grade_spare_case
	@sed -E '$(2)' $(GRADE_SPARE_DEF) > $(GRADE_SPARE_CASES)/$(1).def
	@if cmp -s $(GRADE_SPARE_DEF) $(GRADE_SPARE_CASES)/$(1).def; then \
	    echo "grade-check-spares-fails: the $(1) edit changed nothing"; exit 1; fi
	@if $(PYTHON) eco/eco2/spare_check.py --def $(GRADE_SPARE_CASES)/$(1).def --start $(GRADE_SPARE_DEF) \
	    $(ECO2_CELL_LEFS:%=--lef %) > $(GRADE_SPARE_CASES)/$(1).log 2>&1; then \
	    echo "grade-check-spares-fails: $(1) passed"; exit 1; fi
	@grep '^spare_check: FAIL' $(GRADE_SPARE_CASES)/$(1).log
	@grep -q '$(3)' $(GRADE_SPARE_CASES)/$(1).log \
	    || { echo "grade-check-spares-fails: $(1) failed for another reason"; exit 1; }
	@rm -f $(GRADE_SPARE_CASES)/$(1).def
endef

grade-check-spares-fails:
	@rm -rf $(GRADE_SPARE_CASES) && mkdir -p $(GRADE_SPARE_CASES)
	$(call grade_spare_case,untied_input,s/ \( spare_03_nand2_0 A \)//,spare_03_nand2_0/A is on None)
	$(call grade_spare_case,flop_on_tie,s/ \( $(GRADE_SPARE_FLOP) CLK \)//; s/^( *- $(GRADE_SPARE_FLOP:%_sdfh_0=%)_low .*)$$/\1 ( $(GRADE_SPARE_FLOP) CLK )/,$(GRADE_SPARE_FLOP)/CLK is on $(GRADE_SPARE_FLOP:%_sdfh_0=%)_low)
	@if $(PYTHON) eco/eco2/spare_check.py --def $(GRADE_OUT)/pusch_top/final/final.def \
	    --start $(GRADE_OUT)/pusch_top/final/final.def $(ECO2_CELL_LEFS:%=--lef %) --max-farthest 10 \
	    > $(GRADE_SPARE_CASES)/farthest.log 2>&1; then \
	    echo "grade-check-spares-fails: a bound of 10 um on the farthest register passed"; exit 1; fi
	@grep -q 'over 10 um' $(GRADE_SPARE_CASES)/farthest.log \
	    || { echo "grade-check-spares-fails: the bound of 10 um failed for another reason"; exit 1; }
	@echo "grade-check-spares-fails: an untied spare input, a spare flop off the tree and a farthest register over its bound were caught"

.PHONY: grade-check-spares grade-check-spares-fails

# ----------------------------------------------------------------------------
# Scan shift with the spare flops off the chains
# ----------------------------------------------------------------------------
# The copy's own scan checks, which fail on any scan flop off a chain unless
# it is named as a spare
grade-check-scan-spares: $(GRADE_SOURCE)/ready
	$(GRADE_MAKE) --no-print-directory check-scan-pusch_carrier check-scan-pusch_top CHECK_STAGE=final/final \
	    SCAN_SPARE='$(GRADE_SPARE_FLOPS)'
	$(GRADE_MAKE) --no-print-directory check-narrow-scan-pusch_top NARROW=build/narrow CHECK_STAGE=final/final \
	    SCAN_SPARE='$(GRADE_SPARE_FLOPS)'

# Chained registers named as spares must be caught by the partition's scan
# trace.
GRADE_SCAN_CASE := $(GRADE_COPY_CHECKS)/scan_spare_case

grade-check-scan-spare-fails: grade-check-scan-spares
	@rm -rf $(GRADE_SCAN_CASE) && mkdir -p $(GRADE_SCAN_CASE)
	@cd $(GRADE_SOURCE) && $(PYTHON) scripts/scan_shift_sim.py prepare --level pusch_carrier \
	    --design designs/pusch_carrier.json --netlist build/checks/netlists/final_final/pusch_carrier.v \
	    --cells build/checks/cells --work build/checks/scan_spare_case $(SIM_MODELS:%=--macro-model %) \
	    --spare 'u_regs\.discarded_count.*' > build/checks/scan_spare_case/prepare.log 2>&1
	@grep -q 'spare flop u_regs.discarded_count.* is on a chain' $(GRADE_SCAN_CASE)/chains.json \
	    || { echo "grade-check-scan-spare-fails: chained flops named as spares were not caught"; exit 1; }
	@echo "grade-check-scan-spare-fails: chained flops named as spares were caught"

.PHONY: grade-check-scan-spares grade-check-scan-spare-fails

# ----------------------------------------------------------------------------
# All
# ----------------------------------------------------------------------------
grade-check-spares: grade-check-spares-pusch_carrier grade-check-spares-pusch_top grade-check-spares-narrow \
    grade-check-scan-spares

grade-checks-spares: grade-check-spares grade-check-spares-fails grade-check-scan-spare-fails

.PHONY: grade-checks-spares
