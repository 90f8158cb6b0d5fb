# ============================================================================
# signoff.mk : clean rebuild of both revisions and their sign-off
# ============================================================================
# Included by the Makefile after flow/backend.mk, eco/narrow.mk and
# scripts/checks.mk.

SIGNOFF        ?= signoff run
SIGNOFF_JOBS   ?= 8
# SIGNOFF_RECORD=--record renews runs/signoff.csv from these runs, and
# SIGNOFF_RELEASE=--release holds every configuration to the release bars.
SIGNOFF_RECORD  ?=
SIGNOFF_RELEASE ?=
SIGNOFF_FLAGS   = -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE)

# Configurations of the narrowed revision, partition first; with none, the
# call builds and signs off the base revision alone. The narrowed revision
# keeps the base partition, so only its top has a configuration.
NARROW_CONFIGS ?= pusch_top-narrow

# Configurations of release 1.1, the functional ECO on the 1.0 layouts of
# both revisions (eco/eco1.mk), partition first; with none, the call builds
# and signs off release 1.0 alone.
ECO1_CONFIGS ?= pusch_carrier-eco1 pusch_top-eco1 pusch_top-narrow-eco1

# Configurations of release 1.2, the spare cells on the 1.1 tops (eco/eco2.mk),
# run after release 1.1; with none, the call ends with 1.1.
ECO2_CONFIGS ?= pusch_top-eco2 pusch_top-narrow-eco2

# Configurations of release 2.1, the 1.2 GHz grade with the mends of 1.3
# (grade/grade.mk), run after release 1.2; with none, the call ends with 1.2.
GRADE_CONFIGS ?= pusch_carrier-1200 pusch_top-1200 pusch_top-narrow-1200

# Configurations of release 1.3, the grade's layouts at 1.125 GHz
# (eco/eco3.mk), run after release 2.1; with none, the call ends with 2.1.
ECO3_CONFIGS ?= pusch_carrier-1125 pusch_top-1125 pusch_top-narrow-1125

# ----------------------------------------------------------------------------
# Clean rebuild and sign-off
# ----------------------------------------------------------------------------
# Each partition is built and signed off before its top, because the top's
# level check reads the partition's run. A failing step does not stop the
# later ones, so that one run shows every miss, and the target fails at the
# end. A failed build stops the revision that needs it.
signoff:
	rm -rf build/pusch_carrier build/pusch_top build/narrow build/eco1 build/eco2 build/eco3 build/grade build/handoff $(CHECKS)
	@status=0; started=$$(date +%s); \
	if $(MAKE) finish-pusch_carrier; then \
	    $(SIGNOFF) signoff/pusch_carrier.toml $(SIGNOFF_FLAGS) || status=1; \
	    if $(MAKE) abstract-pusch_carrier finish-pusch_top; then \
	        $(SIGNOFF) signoff/pusch_top.toml $(SIGNOFF_FLAGS) || status=1; \
	        $(MAKE) checks check-feed-points CHECK_STAGE=final/final || status=1; \
	        if [ -n "$(NARROW_CONFIGS)" ]; then \
	            if $(MAKE) narrow; then \
	                for config in $(NARROW_CONFIGS); do \
	                    $(SIGNOFF) signoff/$$config.toml $(SIGNOFF_FLAGS) || status=1; \
	                done; \
	                $(MAKE) checks-narrow check-feed-points-narrow || status=1; \
	                $(MAKE) handoff || status=1; \
	            else status=1; fi; \
	        else \
	            $(MAKE) handoff-base || status=1; \
	        fi; \
	        if [ -n "$(ECO1_CONFIGS)" ]; then $(MAKE) signoff-1.1 || status=1; fi; \
	        if [ -n "$(ECO2_CONFIGS)" ]; then $(MAKE) signoff-1.2 || status=1; fi; \
	        if [ -n "$(GRADE_CONFIGS)" ]; then $(MAKE) signoff-2.1 || status=1; fi; \
	        if [ -n "$(GRADE_CONFIGS)" ] && [ -n "$(ECO3_CONFIGS)" ]; then $(MAKE) signoff-1.3 || status=1; fi; \
	    else status=1; fi; \
	else status=1; fi; \
	echo "signoff: $$(( ($$(date +%s) - started) / 60 )) minutes"; \
	if [ $$status -ne 0 ]; then echo "signoff: a build, a sign-off run or a check failed"; fi; \
	exit $$status

.PHONY: signoff
