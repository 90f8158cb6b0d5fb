# ============================================================================
# source.mk : patched copy of release 1.2
# ============================================================================

ECO2_BUILD   := build/eco2
ECO2_SOURCE  := $(ECO2_BUILD)/source
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))

# ----------------------------------------------------------------------------
# Patched copy and its design description
# ----------------------------------------------------------------------------
# The patches of 1.1 go first, those of 1.2 on top of them.
$(ECO2_SOURCE)/inputs.sha256: FORCE
	$(call content_hash,$(foreach dir,$(ECO1_COPIED),$(shell find $(dir) -type f | sort)) \
	    $(ECO1_PATCHES) $(ECO2_PATCHES) eco/eco1/design_json.py)

$(ECO2_SOURCE)/ready: $(ECO2_SOURCE)/inputs.sha256
	rm -rf $(foreach dir,$(ECO1_COPIED),$(ECO2_SOURCE)/$(dir))
	cp -r $(ECO1_COPIED) $(ECO2_SOURCE)/
	$(foreach patch,$(ECO1_PATCHES) $(ECO2_PATCHES),patch -s -d $(ECO2_SOURCE) -p1 < $(patch) &&) true
	$(PYTHON) eco/eco1/design_json.py designs/pusch_top.json $(ECO2_SOURCE) $(ECO2_BUILD)/pusch_top.json
	touch $@

# Cases written again by the patched generator and model, over the copied ones
$(ECO2_SOURCE)/cases.done: $(ECO2_SOURCE)/ready
	$(PYTHON) $(ECO2_SOURCE)/tests/cases/gen_cases.py --out $(ECO2_SOURCE)/tests/cases > $(ECO2_BUILD)/cases.log
	touch $@

eco2-source: $(ECO2_SOURCE)/ready $(ECO2_SOURCE)/cases.done

.PHONY: eco2-source
