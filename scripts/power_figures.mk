# ============================================================================
# power_figures.mk : power of both levels by source
# ============================================================================
# Included by the Makefile after scripts/checks.mk.

POWER_RUNS_DIR ?= build/signoff
POWER_CONFIGS  ?= pusch_carrier pusch_top pusch_top-narrow pusch_carrier-eco1 pusch_top-eco1 pusch_top-narrow-eco1 \
    pusch_top-eco2 pusch_top-narrow-eco2
POWER_LIMITS   := signoff/pusch_carrier.limits.toml
POWER_OUT      := $(CHECKS)/power_figures.rst
POWER_CASES    := $(CHECKS)/cases/power_figures

power_figures = $(PYTHON) scripts/power_figures.py --limits $(POWER_LIMITS)

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# A top needs the run of its partition among the configurations.
power-figures:
	@mkdir -p $(CHECKS)
	$(power_figures) --out $(POWER_OUT) $(addprefix $(POWER_RUNS_DIR)/,$(POWER_CONFIGS))

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# Both copies come from the partition's run. The second renames the 256x32
# SRAM's master to one that power.macro_mw does not hold.
POWER_SOURCE_RUN := $(POWER_RUNS_DIR)/pusch_carrier
comma            := ,

# $(call power_case,NAME,FOLDER,MESSAGE)
define power_case
	@$(power_figures) $(2) > $(POWER_CASES)/$(1).log 2>&1; status=$$?; cat $(POWER_CASES)/$(1).log; \
	if [ $$status -ne 1 ]; then echo "$(1): exit $$status on a bad input, where 1 is expected"; exit 1; fi; \
	grep -qF '$(3)' $(POWER_CASES)/$(1).log || { echo "$(1): failed without the message '$(3)'"; exit 1; }
	@echo "$(1): the bad input was caught"
endef

check-power-figures-fails:
	@rm -rf $(POWER_CASES) && mkdir -p $(POWER_CASES)/no_table $(POWER_CASES)/unknown_sram/power
	@cp $(POWER_SOURCE_RUN)/report.json $(POWER_CASES)/no_table/
	@cp $(POWER_SOURCE_RUN)/report.json $(POWER_CASES)/unknown_sram/
	@sed 's/\tfakeram7_256x32\t/\tfakeram7_256x48\t/' $(POWER_SOURCE_RUN)/power/instances.tsv \
	    > $(POWER_CASES)/unknown_sram/power/instances.tsv
	@grep -q fakeram7_256x48 $(POWER_CASES)/unknown_sram/power/instances.tsv \
	    || { echo "unknown_sram: no 256x32 SRAM in $(POWER_SOURCE_RUN) to rename"; exit 1; }
	$(call power_case,no_table,$(POWER_CASES)/no_table,no_table/power/instances.tsv is missing)
	$(call power_case,unknown_sram,$(POWER_CASES)/unknown_sram,has master fakeram7_256x48$(comma) which is no standard cell)

.PHONY: power-figures check-power-figures-fails
