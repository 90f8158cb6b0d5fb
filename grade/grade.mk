# ============================================================================
# grade.mk : the 1.2 GHz grade, built in a patched copy of release 1.2
# ============================================================================
# Included by the Makefile after eco/eco2.mk. Releases 1.0 to 1.2 build from
# the project's files as they are. The grade copies the project into
# build/grade/source, applies the patches of 1.1, 1.2, 1.3 and then its own, and
# runs the copy's own make there, so that every stage of the flow runs on the
# grade's RTL, constraints and settings. The copy's build folder is
# build/grade/out.

GRADE_BUILD   := build/grade
GRADE_SOURCE  := $(GRADE_BUILD)/source
GRADE_OUT     := $(GRADE_BUILD)/out
GRADE_PATCHES := $(sort $(wildcard grade/*.patch))
GRADE_COPIED  := Makefile rtl tb model tests constraints designs flow scripts tools eco signoff grade runs
GRADE_PINS    := $(GRADE_BUILD)/pins_1.0.txt
GRADE_MAKE     = $(MAKE) -C $(GRADE_SOURCE) THREADS=$(THREADS) GRADE_COPY=1 GRADE_PINS=$(abspath $(GRADE_PINS))

# The copy holds this file too; its own make, called with GRADE_COPY=1,
# takes none of the rules below.
ifeq ($(GRADE_COPY),)

# ----------------------------------------------------------------------------
# Patched copy and its design descriptions
# ----------------------------------------------------------------------------
$(GRADE_SOURCE)/inputs.sha256: FORCE
	$(call content_hash,$(foreach item,$(GRADE_COPIED),$(shell find $(item) -type f | sort)) \
	    $(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(GRADE_PATCHES) eco/eco1/design_json.py)

$(GRADE_SOURCE)/ready: $(GRADE_SOURCE)/inputs.sha256
	rm -rf $(GRADE_BUILD)/next && mkdir -p $(GRADE_BUILD)/next
	cp -r $(GRADE_COPIED) $(GRADE_BUILD)/next/
	$(foreach patch,$(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(GRADE_PATCHES),patch -s -d $(GRADE_BUILD)/next -p1 < $(patch) &&) true
	@# The cases are written again by the patched generator and model before
	@# the copy is refreshed, so that the copy never holds the 1.0 cases.
	$(PYTHON) $(GRADE_BUILD)/next/tests/cases/gen_cases.py --out $(GRADE_BUILD)/next/tests/cases > $(GRADE_BUILD)/cases.log
	@# Only files whose content changed are replaced, so that a run reading the
	@# copy meanwhile sees no file go missing.
	rsync -rlc --delete $(foreach item,$(GRADE_COPIED),$(GRADE_BUILD)/next/$(item)) $(GRADE_SOURCE)/
	rm -rf $(GRADE_BUILD)/next
	mkdir -p $(GRADE_OUT)
	ln -sfn ../out $(GRADE_SOURCE)/build
	$(foreach level,pusch_carrier pusch_top,$(PYTHON) eco/eco1/design_json.py $(GRADE_SOURCE)/designs/$(level).json \
	    $(GRADE_SOURCE) $(GRADE_BUILD)/$(level).json &&) true
	touch $@

# The cases come with the copy (above).
$(GRADE_SOURCE)/cases.done: $(GRADE_SOURCE)/ready
	touch $@

grade-source: $(GRADE_SOURCE)/ready $(GRADE_SOURCE)/cases.done

.PHONY: grade-source

# ----------------------------------------------------------------------------
# Stages in the copy
# ----------------------------------------------------------------------------
# The grade's tops keep the signal pins of the 1.0 tops, taken from the 1.0
# base top's final layout; the narrowed top derives its own from them as the
# narrowed 1.0 top does.
$(GRADE_PINS).sha256: build/pusch_top/final/final.gds FORCE
	$(call content_hash,build/pusch_top/final/final.def grade/pins_file.py scripts/pin_compare.py)

$(GRADE_PINS): $(GRADE_PINS).sha256
	$(PYTHON) grade/pins_file.py --def build/pusch_top/final/final.def --out $@

# grade-TARGET runs TARGET of the copy's make, for example grade-place-pusch_carrier.
# Targets of the top need the 1.0 pins first.
grade_needs_pins = $(filter-out %pusch_carrier grade-source,$(1))

grade-%: $(GRADE_SOURCE)/ready
	$(if $(call grade_needs_pins,grade-$*),$(MAKE) $(GRADE_PINS))
	$(GRADE_MAKE) $*

include grade/release.mk
include grade/checks.mk

endif
