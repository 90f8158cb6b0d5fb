# ============================================================================
# signoff.mk : clean rebuild of both levels and their sign-off
# ============================================================================
# Included by the Makefile after flow/backend.mk and scripts/checks.mk.

SIGNOFF        ?= signoff run
SIGNOFF_JOBS   ?= 8
# SIGNOFF_RECORD=--record renews runs/signoff.csv from these runs.
SIGNOFF_RECORD ?=

# ----------------------------------------------------------------------------
# Clean rebuild and sign-off
# ----------------------------------------------------------------------------
# The partition is built and signed off first, because the top's level check
# reads its run. A failing step does not stop the later ones, so that one
# run shows every miss, and the target fails at the end.
signoff:
	rm -rf build/pusch_carrier build/pusch_top $(CHECKS)
	@status=0; \
	$(MAKE) finish-pusch_carrier || exit 1; \
	$(SIGNOFF) signoff/pusch_carrier.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) abstract-pusch_carrier finish-pusch_top || exit 1; \
	$(SIGNOFF) signoff/pusch_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) checks CHECK_STAGE=final/final || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a sign-off run or a check failed"; fi; \
	exit $$status

.PHONY: signoff
