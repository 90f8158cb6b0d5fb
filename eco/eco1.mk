# ============================================================================
# eco1.mk : release 1.1, a functional ECO on the 1.0 layouts
# ============================================================================
# Included by the Makefile after eco/narrow.mk. The 1.0 sources stay as they
# are; the change is a set of patches applied to a copy in build/eco1/source.

ECO1_BUILD   := build/eco1
ECO1_SOURCE  := $(ECO1_BUILD)/source
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_COPIED  := rtl tb model tests constraints designs flow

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
# Synthesis of the patched partition
# ----------------------------------------------------------------------------
# The whole partition is synthesised again with the 1.0 script. Its netlist
# is what the equivalence check compares the ECO layout with, and it gives
# the fan-in cones that the ECO copies into the 1.0 database.
ECO1_CARRIER     := $(ECO1_BUILD)/pusch_carrier
ECO1_CARRIER_RTL := $(addprefix $(ECO1_SOURCE)/,$(call rtl_files,pusch_carrier))
ECO1_CARRIER_SDC := $(ECO1_SOURCE)/constraints/pusch_carrier.sdc $(ECO1_SOURCE)/constraints/pusch_carrier_scan.sdc

$(ECO1_CARRIER)/synth/inputs.sha256: $(ECO1_SOURCE)/ready FORCE
	$(call content_hash,$(ECO1_CARRIER_RTL) $(ECO1_CARRIER_SDC) tools/synth.tcl flow/platform.tcl)

$(ECO1_CARRIER)/synth/synth.v: $(ECO1_CARRIER)/synth/inputs.sha256
	@mkdir -p $(@D)
	DESIGN=pusch_carrier SDC_FILES="$(ECO1_CARRIER_SDC)" SYNTH_DIR=$(@D) RTL_FILES="$(ECO1_CARRIER_RTL)" \
	    $(SYNTHESIZE) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/vt_share.rpt

eco1-synth: $(ECO1_CARRIER)/synth/synth.v

.PHONY: eco1-synth

# ----------------------------------------------------------------------------
# Partition ECO on the 1.0 final layout
# ----------------------------------------------------------------------------
# splice.tcl copies the changed cones into the 1.0 database, adds the spare
# cells and routes the changed nets (routed.odb); the timing ECO and the
# finish of the 1.0 flow then run on it, and the views are written one
# corner a session as in 1.0.
ECO1_CARRIER_ENV := DESIGN=pusch_carrier BUILD_DIR=$(ECO1_CARRIER) SDC_FILES="$(ECO1_CARRIER_SDC)"
ECO1_SPLICE := eco/eco1/splice.tcl eco/eco1/spares.tcl eco/eco1/netlist.py eco/eco1/splice.py eco/eco1/ends.txt

$(ECO1_CARRIER)/patch.tcl: $(ECO1_CARRIER)/synth/synth.v eco/eco1/splice.py eco/eco1/netlist.py eco/eco1/ends.txt \
    build/pusch_carrier/synth/synth.v
	$(PYTHON) eco/eco1/splice.py $< eco/eco1/ends.txt $@ build/pusch_carrier/synth/synth.v

$(ECO1_CARRIER)/start.odb: build/pusch_carrier/final/final.gds
	@mkdir -p $(@D)/logs
	cp build/pusch_carrier/final/final.odb $@

$(ECO1_CARRIER)/routed.sha256: $(ECO1_CARRIER)/start.odb $(ECO1_CARRIER)/patch.tcl FORCE
	$(call content_hash,build/pusch_carrier/final/final.odb $(ECO1_CARRIER)/patch.tcl $(ECO1_SPLICE) eco/eco1/signoff_timing.tcl eco/eco1/extract.tcl \
	    $(ECO1_CARRIER_SDC) $(BACKEND_SCRIPTS) flow/pusch_carrier.tcl)

$(ECO1_CARRIER)/routed.odb: $(ECO1_CARRIER)/routed.sha256
	@mkdir -p $(ECO1_CARRIER)/logs
	$(ECO1_CARRIER_ENV) ECO_PATCH=$(ECO1_CARRIER)/patch.tcl ECO_SPARES=eco/eco1/spares.tcl \
	    $(LAYOUT) eco/eco1/splice.tcl > $(ECO1_CARRIER)/logs/splice.log 2>&1 \
	    || { tail -20 $(ECO1_CARRIER)/logs/splice.log; exit 1; }
	@cat $(ECO1_CARRIER)/reports/splice_figures.rpt $(ECO1_CARRIER)/reports/splice_drc_summary.rpt

eco1-splice: $(ECO1_CARRIER)/routed.odb

.PHONY: eco1-splice

# Timing ECO and finish of the 1.0 flow, on the spliced layout
# The timing ECO is the 1.0 script with the parasitics read as sign-off
# extracts them (eco/eco1/eco_timer.patch).
$(ECO1_CARRIER)/eco.sha256: $(ECO1_CARRIER)/routed.odb $(ECO1_SOURCE)/ready FORCE
	$(call content_hash,$< $(ECO1_CARRIER_SDC) $(BACKEND_SCRIPTS) flow/pusch_carrier.tcl $(ECO1_SOURCE)/flow/eco.tcl \
	    eco/eco1/signoff_timing.tcl eco/eco1/extract.tcl)

$(ECO1_CARRIER)/eco.odb: $(ECO1_CARRIER)/eco.sha256
	$(ECO1_CARRIER_ENV) $(LAYOUT) $(ECO1_SOURCE)/flow/eco.tcl > $(ECO1_CARRIER)/logs/eco.log 2>&1 \
	    || { tail -20 $(ECO1_CARRIER)/logs/eco.log; exit 1; }
	@cat $(ECO1_CARRIER)/reports/eco_summary.rpt

$(ECO1_CARRIER)/final.sha256: $(ECO1_CARRIER)/eco.odb FORCE
	$(call content_hash,$< $(ECO1_CARRIER_SDC) $(BACKEND_SCRIPTS) flow/pusch_carrier.tcl flow/finish.tcl \
	    flow/stream_gds.py flow/picture.tcl)

$(ECO1_CARRIER)/final/final.gds: $(ECO1_CARRIER)/final.sha256
	$(ECO1_CARRIER_ENV) $(LAYOUT) flow/finish.tcl > $(ECO1_CARRIER)/logs/finish.log 2>&1 \
	    || { tail -20 $(ECO1_CARRIER)/logs/finish.log; exit 1; }
	@cat $(ECO1_CARRIER)/reports/final_summary.rpt

$(ECO1_CARRIER)/final/final.def $(ECO1_CARRIER)/final/final.odb: $(ECO1_CARRIER)/final/final.gds

# Picture with the ECO's cells marked
$(ECO1_CARRIER)/final/pusch_carrier_eco1.png: $(ECO1_CARRIER)/final/final.gds eco/eco1/picture.py
	$(PYTHON) eco/eco1/picture.py $(ECO1_CARRIER)/final/final.def $@ \
	    $$(echo 'source flow/platform.tcl; puts [concat $$cell_lefs $$macro_lefs]' | tclsh)

# Views, one corner a session
ECO1_VIEWS      := $(ECO1_CARRIER)/views
ECO1_VIEW_FILES := $(ECO1_VIEWS)/pusch_carrier.lef $(VIEW_CORNERS:%=$(ECO1_VIEWS)/pusch_carrier_%.lib)

$(ECO1_VIEWS)/final.sha256: $(ECO1_CARRIER)/final/final.gds FORCE
	$(call content_hash,$(ECO1_CARRIER)/final/final.odb $(ECO1_CARRIER)/final/final.spef \
	    $(ECO1_CARRIER_SDC) $(FLOW_SCRIPTS) flow/pusch_carrier.tcl flow/abstract.tcl)

$(ECO1_VIEW_FILES) &: $(ECO1_VIEWS)/final.sha256
	$(foreach corner,$(VIEW_CORNERS),$(ECO1_CARRIER_ENV) TIMING_VIEW=1 VIEW_CORNER=$(corner) \
	    $(LAYOUT) flow/abstract.tcl > $(ECO1_CARRIER)/logs/abstract_$(corner).log 2>&1 \
	    || { tail -20 $(ECO1_CARRIER)/logs/abstract_$(corner).log; exit 1; };)

eco1-carrier: $(ECO1_VIEW_FILES) $(ECO1_CARRIER)/synth/synth.v $(ECO1_CARRIER)/final/pusch_carrier_eco1.png \
    $(ECO1_SOURCE)/cases.done

include eco/eco1/timing.mk
include eco/eco1/checks.mk

.PHONY: eco1-carrier

# ----------------------------------------------------------------------------
# Tops of release 1.1: the 1.0 layouts with the ECO partition
# ----------------------------------------------------------------------------
# Each 1.0 top's final DEF, netlist and parasitics are kept as they are; its
# database is read again with the ECO partition's abstract, and its GDS is
# merged again with the ECO partition's layout.
# Each revision's folder holds its top and a link to the ECO partition, as
# the checks of the narrowed revision expect (scripts/narrow_checks.mk).
# $(call eco1_top,REVISION,1.0 FINAL FOLDER)
define eco1_top
$(ECO1_BUILD)/$(1)/pusch_top/final/final.sha256: $(2)/final.gds $(ECO1_CARRIER)/final/final.gds $(ECO1_VIEW_FILES) FORCE
	$$(call content_hash,$(2)/final.def $(2)/final.v $(2)/final.spef $(ECO1_CARRIER)/final/final.gds \
	    $(ECO1_VIEWS)/pusch_carrier.lef eco/eco1/top_db.tcl eco/eco1/merge_gds.tcl flow/stream_gds.py flow/platform.tcl)

$(ECO1_BUILD)/$(1)/pusch_top/final/final.gds: $(ECO1_BUILD)/$(1)/pusch_top/final/final.sha256
	cp $(2)/final.def $(2)/final.v $(2)/final.spef $$(@D)/
	ln -sfn ../pusch_carrier $(ECO1_BUILD)/$(1)/pusch_carrier
	TOP_DEF=$$(@D)/final.def BLOCK_LEFS=$(ECO1_VIEWS)/pusch_carrier.lef OUT_DB=$$(@D)/final.odb \
	    $(LAYOUT) eco/eco1/top_db.tcl > $$(@D)/top_db.log 2>&1 || { tail -20 $$(@D)/top_db.log; exit 1; }
	TOP_DEF=$$(@D)/final.def BLOCK_LEFS=$(ECO1_VIEWS)/pusch_carrier.lef OUT_DB=$$(@D)/signoff.odb \
	    openroad -no_splash -no_init -exit eco/eco1/top_db.tcl > $$(@D)/signoff_db.log 2>&1 \
	    || { tail -20 $$(@D)/signoff_db.log; exit 1; }
	TOP_DEF=$$(@D)/final.def OUT_GDS=$$@ BLOCK_LEFS=$(ECO1_VIEWS)/pusch_carrier.lef \
	    BLOCK_GDS=$(ECO1_CARRIER)/final/final.gds tclsh eco/eco1/merge_gds.tcl > $$(@D)/merge.log 2>&1 \
	    || { tail -20 $$(@D)/merge.log; exit 1; }

$(ECO1_BUILD)/$(1)/pusch_top/final/final.def: $(ECO1_BUILD)/$(1)/pusch_top/final/final.gds
endef

$(eval $(call eco1_top,base_top,build/pusch_top/final))
$(eval $(call eco1_top,narrow_top,$(ECO_TOP)/final))

eco1-tops: $(ECO1_BUILD)/base_top/pusch_top/final/final.gds $(ECO1_BUILD)/narrow_top/pusch_top/final/final.gds

.PHONY: eco1-tops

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

# ----------------------------------------------------------------------------
# Hand-off views of release 1.1
# ----------------------------------------------------------------------------
# The macros of flow/handoff.mk, for each revision of release 1.1.
base-1.1_pusch_carrier_DIR   := $(ECO1_CARRIER)
base-1.1_pusch_top_DIR       := $(ECO1_BUILD)/base_top/pusch_top
narrow-1.1_pusch_carrier_DIR := $(ECO1_CARRIER)
narrow-1.1_pusch_top_DIR     := $(ECO1_BUILD)/narrow_top/pusch_top
ECO1_HANDOFF_REVISIONS       := base-1.1 narrow-1.1

$(foreach revision,$(ECO1_HANDOFF_REVISIONS),$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(revision),$(level)))))
$(foreach revision,$(ECO1_HANDOFF_REVISIONS),$(eval $(call handoff_top_views,$(revision))))

define eco1_handoff
handoff-$(1)-check: handoff-$(1)
	@test -f $$($(1)_pusch_top_DIR)/final/final.odb \
	    || { echo "handoff: $$($(1)_pusch_top_DIR)/final/final.odb is missing"; exit 1; }
	$$(HANDOFF_CHECK) $(HANDOFF_DIR)/$(1) $$(foreach level,$$(LEVELS),--level $$(level) --modes "$$($$(level)_MODES)")

.PHONY: handoff-$(1)-check
endef
$(foreach revision,$(ECO1_HANDOFF_REVISIONS),$(eval $(call eco1_handoff,$(revision))))

handoff-1.1: handoff-check-fails $(HANDOFF_DIR)/runs.rst $(HANDOFF_DIR)/signoff.csv \
    $(ECO1_HANDOFF_REVISIONS:%=handoff-%-check)

# Insertion delay and spare-cell tables of the integration notes' release
# 1.1 section
integration-tables-1.1: handoff-1.1
	$(PYTHON) eco/eco1/release_tables.py --doc doc/integration.rst --handoff $(HANDOFF_DIR) \
	    --def $(ECO1_CARRIER)/final/final.def

.PHONY: handoff-1.1 integration-tables-1.1

# ----------------------------------------------------------------------------
# Sign-off of release 1.1
# ----------------------------------------------------------------------------
# The 1.1 part of make signoff, which also runs alone on a build folder that
# holds release 1.0: it builds the 1.0 databases where they are missing, and
# its timer check reads the 1.0 tops' sign-off runs. The bench's cases are
# those that the patched generator wrote into the copy (cases.done).
signoff-1.1:
	@status=0; started=$$(date +%s); \
	if $(MAKE) eco1-carrier; then \
	    $(SIGNOFF) signoff/$(firstword $(ECO1_CONFIGS)).toml $(SIGNOFF_FLAGS) || status=1; \
	    if $(MAKE) eco1-tops; then \
	        for config in $(wordlist 2,$(words $(ECO1_CONFIGS)),$(ECO1_CONFIGS)); do \
	            $(SIGNOFF) signoff/$$config.toml $(SIGNOFF_FLAGS) || status=1; \
	        done; \
	        $(MAKE) checks-eco1 || status=1; \
	        $(MAKE) handoff-1.1 || status=1; \
	    else status=1; fi; \
	else status=1; fi; \
	echo "signoff-1.1: $$(( ($$(date +%s) - started) / 60 )) minutes"; \
	if [ $$status -ne 0 ]; then echo "signoff-1.1: a build, a sign-off run or a check failed"; fi; \
	exit $$status

.PHONY: signoff-1.1
