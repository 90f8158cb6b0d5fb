# ============================================================================
# timing.mk : ECO timer, held to sign-off on the 1.0 tops
# ============================================================================

# ECO1_TIMER_FROM is the build folder that holds the 1.0 final databases,
# the partition's views and the 1.0 sign-off runs.
ECO1_TIMER_FROM     ?= build
ECO1_TIMER          := $(ECO1_BUILD)/timer/1.0
ECO1_TIMER_PORT     := llr_tready
ECO1_TIMER_LIMIT_PS := 2
ECO1_TIMER_VIEWS    := $(ECO1_TIMER_FROM)/pusch_carrier/views

ECO1_TIMER_ENV := SDC_FILES="$(pusch_top_SDC)" TIMER_PORT=$(ECO1_TIMER_PORT) \
    BLOCK_LEFS=$(ECO1_TIMER_VIEWS)/pusch_carrier.lef \
    $(foreach corner,SS FF,BLOCK_LIBS_$(corner)=$(ECO1_TIMER_VIEWS)/pusch_carrier_$(corner).lib)

# ----------------------------------------------------------------------------
# Sessions and comparison
# ----------------------------------------------------------------------------
# $(call eco1_timer_session,DATABASE,CORNERS,FOLDER,LOG,EXTRA_ENV)
define eco1_timer_session
	$(ECO1_TIMER_ENV) TIMER_DB=$(1) TIMER_CORNERS="$(2)" TIMER_DIR=$(3) $(5) \
	    $(LAYOUT) eco/eco1/final_timing.tcl > $(3)/$(4).log 2>&1 \
	    || { tail -20 $(3)/$(4).log; echo "final_timing: FAIL, $(3) $(2)"; exit 1; }
	@grep '^final_timing:' $(3)/$(4).log
endef

# $(call eco1_timer_compare,NAME,FOLDER,FIGURES,SIGNOFF_RUN)
eco1_timer_compare = $(PYTHON) eco/eco1/timer_agrees.py --name $(1) \
    --figures $(foreach file,$(3),$(2)/$(file).figures) --signoff $(4) \
    --port $(ECO1_TIMER_PORT) --corner FF --limit-ps $(ECO1_TIMER_LIMIT_PS)

# ----------------------------------------------------------------------------
# The two 1.0 tops
# ----------------------------------------------------------------------------
# FF extracts the layout, and SS reads the same SPEF.
# $(call eco1_timer_top,NAME,FINAL_FOLDER)
define eco1_timer_top
eco1-timer-1.0-$(1):
	@rm -rf $(ECO1_TIMER)/$(1) && mkdir -p $(ECO1_TIMER)/$(1)
	$(call eco1_timer_session,$(2)/final.odb,FF,$(ECO1_TIMER)/$(1),FF)
	$(call eco1_timer_session,$(2)/final.odb,SS,$(ECO1_TIMER)/$(1),SS,TIMER_SPEF=$(ECO1_TIMER)/$(1)/signoff.spef)
	$(call eco1_timer_compare,$(1),$(ECO1_TIMER)/$(1),FF SS,$(ECO1_TIMER_FROM)/signoff/$(1))

.PHONY: eco1-timer-1.0-$(1)
endef

$(eval $(call eco1_timer_top,pusch_top,$(ECO1_TIMER_FROM)/pusch_top/final))
$(eval $(call eco1_timer_top,pusch_top-narrow,$(ECO1_TIMER_FROM)/narrow/pusch_top/final))

eco1-timer-1.0: eco1-timer-1.0-pusch_top eco1-timer-1.0-pusch_top-narrow

# ----------------------------------------------------------------------------
# Bad case
# ----------------------------------------------------------------------------
# The narrowed top read as the 1.0 flow's final report reads it: its own
# SPEF, both corners in one session and the scan enables free. The
# comparison must fail on the 8 ps offset.
ECO1_TIMER_CASE := $(ECO1_TIMER)/case

eco1-timer-1.0-case:
	@rm -rf $(ECO1_TIMER_CASE) && mkdir -p $(ECO1_TIMER_CASE)
	$(call eco1_timer_session,$(ECO1_TIMER_FROM)/narrow/pusch_top/final/final.odb,SS FF,$(ECO1_TIMER_CASE),flow,\
	    TIMER_SPEF=$(ECO1_TIMER_FROM)/narrow/pusch_top/final/final.spef TIMER_MODE=)
	@$(call eco1_timer_compare,pusch_top-narrow,$(ECO1_TIMER_CASE),SS_FF,$(ECO1_TIMER_FROM)/signoff/pusch_top-narrow) \
	    > $(ECO1_TIMER_CASE)/compare.log 2>&1; status=$$?; cat $(ECO1_TIMER_CASE)/compare.log; \
	if [ $$status -ne 1 ] || ! grep -q '^timer_agrees: FAIL' $(ECO1_TIMER_CASE)/compare.log; then \
	    echo "eco1-timer-1.0-case: exit $$status on the flow's parasitic reading, where 1 is expected"; exit 1; fi
	@echo "eco1-timer-1.0-case: the flow's parasitic reading was caught"

.PHONY: eco1-timer-1.0 eco1-timer-1.0-case
