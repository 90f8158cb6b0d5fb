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

