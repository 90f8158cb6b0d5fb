# ============================================================================
# eco1.mk : release 1.1, a functional ECO on the 1.0 layouts
# ============================================================================
# Included by the Makefile after eco/narrow.mk. The 1.0 sources stay as they
# are; the change is a set of patches applied to a copy in build/eco1/source.

ECO1_BUILD   := build/eco1
ECO1_SOURCE  := $(ECO1_BUILD)/source
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_COPIED  := rtl tb model tests constraints designs

# ----------------------------------------------------------------------------
# Patched copy and its design descriptions
# ----------------------------------------------------------------------------
$(ECO1_SOURCE)/inputs.sha256: FORCE
	$(call content_hash,$(foreach dir,$(ECO1_COPIED),$(shell find $(dir) -type f | sort)) \
	    $(ECO1_PATCHES) eco/eco1/design_json.py)

$(ECO1_SOURCE)/ready: $(ECO1_SOURCE)/inputs.sha256
	rm -rf $(foreach dir,$(ECO1_COPIED),$(ECO1_SOURCE)/$(dir))
	cp -r $(ECO1_COPIED) $(ECO1_SOURCE)/
	$(foreach patch,$(ECO1_PATCHES),patch -s -d $(ECO1_SOURCE) -p1 < $(patch) &&) true
	$(foreach level,pusch_carrier pusch_top,$(PYTHON) eco/eco1/design_json.py designs/$(level).json \
	    $(ECO1_SOURCE) $(ECO1_BUILD)/$(level).json &&) true
	touch $@

# Cases written again by the patched generator and model, over the copied ones
$(ECO1_SOURCE)/cases.done: $(ECO1_SOURCE)/ready
	$(PYTHON) $(ECO1_SOURCE)/tests/cases/gen_cases.py --out $(ECO1_SOURCE)/tests/cases > $(ECO1_BUILD)/cases.log
	touch $@

eco1-source: $(ECO1_SOURCE)/ready $(ECO1_SOURCE)/cases.done

.PHONY: eco1-source

# ----------------------------------------------------------------------------
# Bad case: the release 1.1 bench on the release 1.0 RTL
# ----------------------------------------------------------------------------
# The copy's bench and cases with the unpatched RTL of the project root. The
# grants run must fail on the partition ID and on the discarded-slot flag and
# count, and on nothing else.
ECO1_BAD      := $(ECO1_BUILD)/bench_on_1.0
ECO1_BAD_LOG  := $(ECO1_BAD)/grants.log
ECO1_BAD_READ := APB read of (2c00|1040|1054) gave
ECO1_BAD_SEEN := 'APB read of 2c00 gave 50430001, expected 50430002' \
                 'APB read of 1040 gave 00000000, expected 00000008' \
                 'APB read of 1054 gave 00000000, expected 00000001'

check-eco1-bench-fails: $(ECO1_SOURCE)/ready $(ECO1_SOURCE)/cases.done
	@$(MAKE) --no-print-directory $(CELL_MODELS)
	@mkdir -p $(ECO1_BAD)
	@printf '%s\n' +incdir+$(ECO1_SOURCE)/tb $(call design_files,pusch_top) $(ECO1_SOURCE)/tb/pusch_tb.sv \
	    $(SIM_MODELS) $(CELL_MODELS) > $(ECO1_BAD)/files.f
	$(call BENCH_SIM,$(ECO1_BAD)/files.f,pusch_tb,+test=grants +cases=$(ECO1_SOURCE)/tests/cases) \
	    > $(ECO1_BAD_LOG) 2>&1; echo $$? > $(ECO1_BAD_LOG).exit
	@grep -E '^BENCH' $(ECO1_BAD_LOG) || true
	@if [ "$$(cat $(ECO1_BAD_LOG).exit)" != 0 ] || grep -q '^BENCH PASS' $(ECO1_BAD_LOG) \
	    || ! grep -q '^BENCH FAIL [0-9]* errors in test grants' $(ECO1_BAD_LOG); then \
	    echo "check-eco1-bench-fails: the grants run did not end in BENCH FAIL, $(ECO1_BAD_LOG)"; exit 1; fi
	@for line in $(ECO1_BAD_SEEN); do grep -q "$$line" $(ECO1_BAD_LOG) \
	    || { echo "check-eco1-bench-fails: missing '$$line'"; exit 1; }; done
	@if grep '^BENCH FAIL at' $(ECO1_BAD_LOG) | grep -vqE '$(ECO1_BAD_READ)'; then \
	    echo "check-eco1-bench-fails: the grants run failed on other checks as well"; exit 1; fi
	@echo "check-eco1-bench-fails: the 1.1 bench fails on the 1.0 RTL at the new checks"

.PHONY: check-eco1-bench-fails
