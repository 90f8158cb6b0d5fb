# ============================================================================
# release.mk : checks, sign-off and hand-off of the 1.2 GHz grade
# ============================================================================
# Included by grade/grade.mk outside the copy. The grade's layouts come from
# the copy's make (grade-TARGET); its sign-off runs are those of the three
# grade configurations, under build/signoff.

GRADE_CONFIGS ?= pusch_carrier-1200 pusch_top-1200 pusch_top-narrow-1200
GRADE_CHECKS  := $(CHECKS)/grade
GRADE_RUNS    := build/signoff

# The copy's checks read the grade's own sign-off runs. The clock arrival
# report names the grade's skid and RE link repeater registers too.
GRADE_ARRIVAL_GROUPS := merge_output u_llr_merge.llr_t*/CLK merge_skid u_llr_merge.skid_*/CLK \
    extractor_first g_carrier*.u_extractor.re_word*/CLK link_repeater g_carrier*.part_*/CLK
GRADE_CHECK_VARS = CHECK_STAGE=final/final IR_RUN_TOP=$(abspath $(GRADE_RUNS)/pusch_top-1200) \
    IR_RUN_TOP_NARROW=$(abspath $(GRADE_RUNS)/pusch_top-narrow-1200) SCAN_SPARE='spare_[0-9]+_sdfh_[0-9]+' \
    CLOCK_ARRIVAL_GROUPS='$(GRADE_ARRIVAL_GROUPS)'

# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
grade-layouts:
	$(MAKE) grade-finish-pusch_carrier
	$(MAKE) grade-abstract-pusch_carrier
	$(MAKE) grade-finish-pusch_top
	$(MAKE) grade-narrow

.PHONY: grade-layouts

# ----------------------------------------------------------------------------
# Pins against the 1.0 tops
# ----------------------------------------------------------------------------
# Every signal pin of each grade top has its 1.0 shape, on all four edges,
# and the supply straps keep their 1.0 centres.
grade-check-pins:
	$(PYTHON) grade/pins_unmoved.py --old build/pusch_top/final/final.def --new $(GRADE_OUT)/pusch_top/final/final.def
	$(PYTHON) grade/pins_unmoved.py --old build/narrow/pusch_top/final/final.def \
	    --new $(GRADE_OUT)/narrow/pusch_top/final/final.def

# One pin moved by a track, and one strap made wider off its centre, must fail.
grade-check-pins-fails:
	@mkdir -p $(GRADE_CHECKS)/cases
	@$(PYTHON) grade/pin_cases.py --def build/pusch_top/final/final.def --out $(GRADE_CHECKS)/cases
	@for case in moved_pin off_centre_strap; do \
	    $(PYTHON) grade/pins_unmoved.py --old build/pusch_top/final/final.def \
	        --new $(GRADE_CHECKS)/cases/$$case.def > $(GRADE_CHECKS)/cases/$$case.log 2>&1; status=$$?; \
	    tail -2 $(GRADE_CHECKS)/cases/$$case.log; \
	    if [ $$status -ne 1 ]; then echo "$$case: exit $$status, where 1 is expected"; exit 1; fi; \
	done; echo "pins_unmoved: both bad cases were caught"

.PHONY: grade-check-pins grade-check-pins-fails

# ----------------------------------------------------------------------------
# Checks of the copy
# ----------------------------------------------------------------------------
# Scan shift with the spare flops off the chains, four-state reset, latency
# bounds on the netlists, flat timing at SS and FF, SLVT share, partition
# utilization, channels, the drop at the top's own cells and the bad cases,
# and the clock arrival report, for the base revision and then the narrowed
# one, and the feed points.
grade-checks:
	$(MAKE) grade-checks-base
	$(MAKE) grade-checks-narrow
	$(MAKE) grade-check-feed-points grade-check-feed-points-narrow
	$(MAKE) grade-checks-spares

grade-checks-base:
	$(GRADE_MAKE) checks report-clock-arrivals $(GRADE_CHECK_VARS)

grade-checks-narrow:
	$(GRADE_MAKE) checks-narrow report-narrow-clock-arrivals $(GRADE_CHECK_VARS)

.PHONY: grade-checks grade-checks-base grade-checks-narrow

# ----------------------------------------------------------------------------
# M7 share of the tops' drop (design review finding H1)
# ----------------------------------------------------------------------------
# A copy of each top's configuration without its feed, so that every M7
# strap is an ideal source, runs the power and IR checks on the same layout.
# The share is the drop of the fed sign-off run less that of the ideal one.
# A share above the plan's estimate fails the target; the release call of
# 2.1 reports it as a listed miss, and fails only where the share cannot be
# measured.
GRADE_M7     := $(GRADE_CHECKS)/m7
GRADE_M7_MAX := 0.82

grade-m7-share-%:
	@mkdir -p $(GRADE_M7)
	sed -E 's#, "signoff/pusch_top(-narrow)?\.feed\.toml"##' signoff/$*.toml > $(GRADE_M7)/$*-ideal.toml
	@! grep -q 'feed\.toml' $(GRADE_M7)/$*-ideal.toml || { echo "$*: the feed is still included"; exit 1; }
	$(SIGNOFF) $(GRADE_M7)/$*-ideal.toml --only ir -j $(SIGNOFF_JOBS) --out $(GRADE_M7)/$*-ideal \
	    > $(GRADE_M7)/$*-ideal.log 2>&1 || { tail -5 $(GRADE_M7)/$*-ideal.log; exit 1; }
	@$(PYTHON) grade/m7_share.py --fed $(GRADE_RUNS)/$* --ideal $(GRADE_M7)/$*-ideal --max $(GRADE_M7_MAX) \
	    > $(GRADE_M7)/$*.rpt; status=$$?; cat $(GRADE_M7)/$*.rpt; exit $$status

# The narrowed top first, which carries the same current on fewer straps.
grade-m7-share: grade-m7-share-pusch_top-narrow-1200 grade-m7-share-pusch_top-1200

# A fed run whose drop is the ideal one's plus 0.9% must fail.
grade-check-m7-share-fails:
	@mkdir -p $(GRADE_M7)/cases/fed
	$(PYTHON) -c "import json,re,sys; r=json.load(open('$(GRADE_M7)/pusch_top-narrow-1200-ideal/report.json')); \
	    [i.update(text=re.sub(r'^(-?[0-9.]+) %', lambda m: '%.4f %%' % (float(m.group(1)) + 0.9), i['text'])) \
	     for i in r['checks']['ir']['items']]; json.dump(r, open('$(GRADE_M7)/cases/fed/report.json', 'w'))"
	@$(PYTHON) grade/m7_share.py --fed $(GRADE_M7)/cases/fed --ideal $(GRADE_M7)/pusch_top-narrow-1200-ideal \
	    --max $(GRADE_M7_MAX) > $(GRADE_M7)/cases/fed.log 2>&1; status=$$?; tail -1 $(GRADE_M7)/cases/fed.log; \
	if [ $$status -ne 1 ]; then echo "m7_share: exit $$status on a bad input, where 1 is expected"; exit 1; fi
	@echo "m7_share: the bad input was caught"

.PHONY: grade-m7-share grade-check-m7-share-fails

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Three figures a level and for the block, with the grade's SRAM power.
GRADE_POWER_OUT := $(GRADE_CHECKS)/power_figures.rst

grade-power-figures:
	@mkdir -p $(GRADE_CHECKS)
	$(PYTHON) scripts/power_figures.py --limits signoff/pusch_carrier-1200.limits.toml --out $(GRADE_POWER_OUT) \
	    $(addprefix $(GRADE_RUNS)/,$(GRADE_CONFIGS))

.PHONY: grade-power-figures

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
grade-handoff:
	$(GRADE_MAKE) handoff

.PHONY: grade-handoff

# ----------------------------------------------------------------------------
# Clean rebuild and sign-off of the grade
# ----------------------------------------------------------------------------
# The 1.0 tops give the pins and the pin comparison, so their layouts are
# built first when missing. A failing step does not stop the later ones.
signoff-2.1:
	rm -rf $(GRADE_BUILD) $(addprefix $(GRADE_RUNS)/,$(GRADE_CONFIGS))
	@status=0; started=$$(date +%s); \
	$(MAKE) finish-pusch_top narrow || status=1; \
	if $(MAKE) grade-source grade-finish-pusch_carrier grade-abstract-pusch_carrier; then \
	    $(SIGNOFF) signoff/pusch_carrier-1200.toml $(SIGNOFF_FLAGS) || status=1; \
	    if $(MAKE) grade-finish-pusch_top; then \
	        $(SIGNOFF) signoff/pusch_top-1200.toml $(SIGNOFF_FLAGS) || status=1; \
	        $(MAKE) grade-checks-base || status=1; \
	        if $(MAKE) grade-narrow; then \
	            $(SIGNOFF) signoff/pusch_top-narrow-1200.toml $(SIGNOFF_FLAGS) || status=1; \
	            $(MAKE) grade-checks-narrow grade-check-feed-points grade-check-feed-points-narrow || status=1; \
	            $(MAKE) grade-check-pins grade-check-pins-fails || status=1; \
	            $(MAKE) grade-checks-spares || status=1; \
	            if ! $(MAKE) -k grade-m7-share; then \
	                if grep -q '^m7_share: FAIL, M7 share above' $(GRADE_M7)/*.rpt \
	                    && ! grep -q '^m7_share: FAIL, [^M]' $(GRADE_M7)/*.rpt; then \
	                    echo "signoff-2.1: the M7 share misses the plan's estimate, a listed miss (design review H1)"; \
	                else status=1; fi; \
	            fi; \
	            $(MAKE) grade-check-m7-share-fails || status=1; \
	            $(MAKE) grade-power-figures || status=1; \
	            $(MAKE) grade-handoff || status=1; \
	        else status=1; fi; \
	    else status=1; fi; \
	else status=1; fi; \
	echo "signoff-2.1: $$(( ($$(date +%s) - started) / 60 )) minutes"; \
	if [ $$status -ne 0 ]; then echo "signoff-2.1: a build, a sign-off run or a check failed"; fi; \
	exit $$status

.PHONY: signoff-2.1

# Insertion delay and clock arrival tables of the integration notes' section
# on the grade, from the hand-off views and the clock arrival reports of the
# copy's checks
grade-integration-tables: grade-handoff
	$(PYTHON) grade/release_tables.py --doc doc/integration.rst --handoff $(GRADE_OUT)/handoff \
	    --arrivals base=$(GRADE_OUT)/checks/clock_arrivals --arrivals narrow=$(GRADE_OUT)/checks/narrow/clock_arrivals \
	    --revision base --revision narrow

.PHONY: grade-integration-tables

# Pictures of the grade's partition and top for runs/, from the finish
# step's pictures, reduced to a few colours
grade-pictures:
	convert $(GRADE_OUT)/pusch_carrier/final/pusch_carrier.png -resize 75% -colors 32 runs/pusch_carrier_1200.png
	convert $(GRADE_OUT)/pusch_top/final/pusch_top.png -colors 32 runs/pusch_top_1200.png

.PHONY: grade-pictures
