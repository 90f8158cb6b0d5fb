# ============================================================================
# eco3.mk : release 1.3, partition mends and scan lock-up latches
# ============================================================================
# Included by the Makefile after eco/eco2.mk. The mends are patches applied
# after those of 1.1 and 1.2. They are laid out once, in the grade's copy
# (grade/grade.mk applies them ahead of its own patches), and that layout is
# signed off at 1.125 GHz as release 1.3 and at 1.2 GHz as release 2.1.
# The copy here gives release 1.3 its 1.125 GHz constraints and design
# descriptions, and runs its bench on the 1.2 RTL.

ECO3_BUILD   := build/eco3
ECO3_SOURCE  := $(ECO3_BUILD)/source
ECO3_PATCHES := $(sort $(wildcard eco/eco3/*.patch))
ECO3_COPIED  := rtl tb model tests constraints designs flow scripts

# ----------------------------------------------------------------------------
# Patched copy and its design descriptions
# ----------------------------------------------------------------------------
$(ECO3_SOURCE)/inputs.sha256: FORCE
	$(call content_hash,$(foreach dir,$(ECO3_COPIED),$(shell find $(dir) -type f | sort)) \
	    $(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) eco/eco3/design_json.py)

$(ECO3_SOURCE)/ready: $(ECO3_SOURCE)/inputs.sha256
	rm -rf $(foreach dir,$(ECO3_COPIED),$(ECO3_SOURCE)/$(dir))
	cp -r $(ECO3_COPIED) $(ECO3_SOURCE)/
	$(foreach patch,$(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES),patch -s -d $(ECO3_SOURCE) -p1 < $(patch) &&) true
	$(PYTHON) $(ECO3_SOURCE)/tests/cases/gen_cases.py --out $(ECO3_SOURCE)/tests/cases > $(ECO3_BUILD)/cases.log
	$(foreach level,pusch_carrier pusch_top,$(PYTHON) eco/eco3/design_json.py \
	    --design $(ECO3_SOURCE)/designs/$(level).json --rtl $(GRADE_SOURCE) --constraints $(ECO3_SOURCE) \
	    --out $(ECO3_BUILD)/$(level).json &&) true
	touch $@

eco3-source: $(ECO3_SOURCE)/ready

.PHONY: eco3-source

# ----------------------------------------------------------------------------
# Bench of 1.3
# ----------------------------------------------------------------------------
# Every run of the 1.3 bench on the mended RTL of the copy, and each run
# whose cases 1.3 changes on the 1.2 RTL, where it must fail. The bench keeps
# its twelve runs, so each mend's scenario is appended to one of them.
ECO3_BENCH     := $(ECO3_BUILD)/bench
ECO3_BENCH_MAX := 40
ECO3_CHANGED_RUNS = $(shell $(PYTHON) eco/eco3/changed_runs.py --design designs/pusch_top.json \
                      --old $(ECO2_SOURCE)/tests/cases --new $(ECO3_SOURCE)/tests/cases)

eco3_json = $(shell $(PYTHON) -c "import json; d = json.load(open('$(ECO3_SOURCE)/designs/pusch_top.json')); print(' '.join($(1)))")

# $(call eco3_bench_list,RTL FOLDER,FILE LIST)
define eco3_bench_list
	@mkdir -p $(dir $(2))
	@printf '%s\n' $(addprefix +incdir+$(ECO3_SOURCE)/,$(call eco3_json,d['bench']['inc'])) \
	    $(addprefix $(1)/,$(patsubst rtl/%,%,$(call eco3_json,d['files']))) \
	    $(addprefix $(ECO3_SOURCE)/,$(call eco3_json,d['bench']['files'])) $(SIM_MODELS) $(CELL_MODELS) > $(2)
endef

# $(call eco3_bench_runs,FILE LIST,LOG FOLDER,RUNS FILE,EXPECTED)
define eco3_bench_runs
	@status=0; index=0; \
	while read -r args; do \
	    index=$$((index + 1)); log=$(2)/run$$index.log; started=$$(date +%s.%N); \
	    $(call BENCH_SIM,$(1),pusch_tb,$$args +cases=$(ECO3_SOURCE)/tests/cases) < /dev/null > $$log 2>&1; code=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$started" | bc); \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL [0-9]+ errors)' $$log | tail -1); \
	    printf '%-44s %-20s %6.1f s\n' "$$args" "$${verdict:-no verdict}" $$seconds; \
	    if [ "$(4)" = pass ]; then \
	        if [ $$code != 0 ] || [ "$$verdict" != "BENCH PASS" ] \
	            || [ "$$(echo "$$seconds > $(ECO3_BENCH_MAX)" | bc)" = 1 ]; then status=1; fi; \
	    else \
	        case "$$verdict" in "BENCH FAIL "*) ;; *) echo "  expected BENCH FAIL"; status=1;; esac; \
	    fi; \
	done < $(3); \
	exit $$status
endef

eco3-bench: $(ECO3_SOURCE)/ready
	@$(MAKE) --no-print-directory $(CELL_MODELS)
	$(call eco3_bench_list,$(ECO3_SOURCE)/rtl,$(ECO3_BENCH)/mended/files.f)
	@$(PYTHON) -c "import json; print('\n'.join(json.load(open('$(ECO3_SOURCE)/designs/pusch_top.json'))['bench']['plusargs']))" \
	    > $(ECO3_BENCH)/mended/runs.txt
	$(call eco3_bench_runs,$(ECO3_BENCH)/mended/files.f,$(ECO3_BENCH)/mended,$(ECO3_BENCH)/mended/runs.txt,pass)
	@echo "eco3-bench: every run BENCH PASS on the mended RTL"

# The 1.2 RTL and cases are those of the 1.2 copy.
check-eco3-bench-fails: $(ECO3_SOURCE)/ready $(ECO2_SOURCE)/ready $(ECO2_SOURCE)/cases.done
	$(call eco3_bench_list,$(ECO2_SOURCE)/rtl,$(ECO3_BENCH)/old/files.f)
	@printf '%s\n' $(ECO3_CHANGED_RUNS) | sed 's/@/ /g' | grep . > $(ECO3_BENCH)/old/runs.txt \
	    || { echo "check-eco3-bench-fails: no run whose cases 1.3 changes"; exit 1; }
	$(call eco3_bench_runs,$(ECO3_BENCH)/old/files.f,$(ECO3_BENCH)/old,$(ECO3_BENCH)/old/runs.txt,fail)
	@echo "check-eco3-bench-fails: every run whose cases 1.3 changes fails on the 1.2 RTL"

.PHONY: eco3-bench check-eco3-bench-fails

# ----------------------------------------------------------------------------
# Sign-off of 1.3
# ----------------------------------------------------------------------------
# The grade's layouts at 1.125 GHz, partition first. The 1.0 tops give the
# grade its pins, so they are built first when missing. A failing step does
# not stop the later ones.
signoff-1.3:
	rm -rf $(addprefix build/signoff/,$(ECO3_CONFIGS))
	@status=0; started=$$(date +%s); \
	$(MAKE) eco3-bench check-eco3-bench-fails check-eco3-set-release-hops check-eco3-set-release-hops-tight || status=1; \
	if $(MAKE) finish-pusch_top narrow && $(MAKE) grade-layouts; then \
	    for config in $(ECO3_CONFIGS); do \
	        $(SIGNOFF) signoff/$$config.toml $(SIGNOFF_FLAGS) || status=1; \
	    done; \
	else status=1; fi; \
	echo "signoff-1.3: $$(( ($$(date +%s) - started) / 60 )) minutes"; \
	if [ $$status -ne 0 ]; then echo "signoff-1.3: a build, a sign-off run or a check failed"; fi; \
	exit $$status

.PHONY: signoff-1.3

# ----------------------------------------------------------------------------
# Set release of the latest swap RE with hopping loads
# ----------------------------------------------------------------------------
# The latest swap RE of a slot with hop 1 of the load at every P2, on the
# mended RTL with the bench's set-release probe, each within the window from
# the dropping marker; a bound 2 cycles under the worst measured release
# (3,689 cycles, run record 027) must fail.
ECO3_RELEASE       := $(ECO3_BUILD)/set_release
ECO3_RELEASE_TIGHT := 3687

$(ECO3_RELEASE)/rtl.f: $(ECO3_SOURCE)/ready
	@mkdir -p $(@D)
	@printf '%s\n' +incdir+$(ECO3_SOURCE)/tb +incdir+scripts/set_release +define+SET_RELEASE_PROBE \
	    $(addprefix $(ECO3_SOURCE)/,$(call eco3_json,d['files'])) $(ECO3_SOURCE)/tb/pusch_tb.sv \
	    $(SIM_MODELS) $(CELL_MODELS) > $@

$(ECO3_RELEASE)/cases.done: $(ECO3_SOURCE)/ready eco/eco3/late_hop_cases.py
	@mkdir -p $(ECO3_RELEASE)/cases
	$(PYTHON) eco/eco3/late_hop_cases.py --cases $(ECO3_SOURCE)/tests/cases --out $(ECO3_RELEASE)/cases \
	    > $(ECO3_RELEASE)/cases.txt
	@touch $@

check-eco3-set-release-hops: $(ECO3_RELEASE)/rtl.f $(ECO3_RELEASE)/cases.done $(CELL_MODELS)
	@status=0; worst=0; \
	while read -r name; do \
	    log=$(ECO3_RELEASE)/$$name.log; \
	    $(call BENCH_SIM,$<,pusch_tb,+test=$$name +cases=$(ECO3_RELEASE)/cases) > $$log 2>&1; code=$$?; \
	    cycles=$$(grep -oE '^SET RELEASE .*: free [0-9]+' $$log | grep -oE '[0-9]+$$'); \
	    if [ $$code != 0 ] || [ -z "$$cycles" ] || grep -q '^BENCH FAIL' $$log || ! grep -q '^BENCH PASS' $$log; then \
	        echo "set_release: FAIL, $$log"; status=1; \
	    else \
	        printf 'set_release: %-22s %5d cycles from the marker\n' $$name $$cycles; \
	        if [ $$cycles -gt $$worst ]; then worst=$$cycles; fi; \
	    fi; \
	done < $(ECO3_RELEASE)/cases.txt; \
	echo "set_release: worst $$worst cycles from the marker, window 3690"; \
	exit $$status

check-eco3-set-release-hops-tight: $(ECO3_RELEASE)/rtl.f $(ECO3_RELEASE)/cases.done $(CELL_MODELS)
	$(call BENCH_SIM,$<,pusch_tb,+test=late_hop_p5_d11_12 +cases=$(ECO3_RELEASE)/cases \
	    +set_release_bound=$(ECO3_RELEASE_TIGHT)) > $(ECO3_RELEASE)/tight.log 2>&1 || true
	@if ! grep -q 'over the bound of $(ECO3_RELEASE_TIGHT)$$' $(ECO3_RELEASE)/tight.log \
	    || grep -q '^BENCH PASS' $(ECO3_RELEASE)/tight.log; then \
	    echo "set_release: a bound of $(ECO3_RELEASE_TIGHT) was not caught"; exit 1; fi
	@echo "set_release: the bound of $(ECO3_RELEASE_TIGHT) was caught"

.PHONY: check-eco3-set-release-hops check-eco3-set-release-hops-tight
