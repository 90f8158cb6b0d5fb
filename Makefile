# ============================================================================
# Makefile : Sanukite-PUSCH build, checks and sign-off
# ============================================================================

SHELL  := /bin/bash
PYTHON ?= python3

include tools/tools.mk
include tools/equiv.mk
include tools/mutants.mk
include tools/tools_checks.mk
include flow/flow.mk
include flow/backend.mk
include eco/narrow.mk
include flow/handoff.mk
include scripts/checks.mk
include scripts/narrow_checks.mk
include scripts/power_feed.mk
include scripts/power_figures.mk
include eco/eco1.mk
include eco/eco2.mk
include eco/eco3.mk
include grade/grade.mk
include flow/signoff.mk

SIGNOFF := signoff run

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci: ci-function ci-model ci-flow ci-equiv ci-early check-floorplan-pusch_carrier check-set-release \
    check-set-release-shapes check-set-release-shapes-netlist \
    check-set-release-netlist check-cases check-pin-cases ci-eco1 ci-eco2 ci-grade ci-eco3
	@echo "ci: every check passed"

# Lock, design description and bench of both levels
ci-function:
	$(SIGNOFF) signoff/pusch_carrier.toml --only lock,design,bench,coverage,mutants --out build/ci/pusch_carrier
	$(SIGNOFF) signoff/pusch_top.toml --only lock,design,bench,coverage,mutants --out build/ci/pusch_top

# Reference model self-test and the LLR schedule sweep
ci-model: sweep sweep-fails
	$(PYTHON) tests/test_model.py

sweep:
	$(PYTHON) tests/sweep_llr_schedule.py

# One word register per row must fail the sweep
sweep-fails:
	@mkdir -p build/ci
	@if $(PYTHON) tests/sweep_llr_schedule.py --single-register --mcs 10 > build/ci/sweep_single.log 2>&1; then \
	    echo "sweep passed one register per row"; exit 1; fi
	@grep -q "RESULT FAIL" build/ci/sweep_single.log && echo "sweep caught one register per row"

# Constraints of every level before routing
ci-early: build/pusch_carrier/global.odb build/pusch_top/synth/synth.v
	$(SIGNOFF) signoff/pusch_carrier.toml --early build/pusch_carrier/global.def --out build/ci/pusch_carrier.early
	$(SIGNOFF) signoff/pusch_top.toml --early build/pusch_top/synth/synth.v --out build/ci/pusch_top.early

# Release 1.1: the patched copy's bench, the cones of its synthesis, and
# the 1.1 bench failing on the 1.0 RTL
ci-eco1: $(ECO1_CARRIER)/patch.tcl check-eco1-bench-fails
	$(SIGNOFF) signoff/pusch_carrier-eco1.toml --only lock,design,bench --out build/ci/pusch_carrier-eco1

# Release 1.2: the bench runs on the 1.1 RTL, the flag collision check on
# the 1.1 partition's synthesis and their bad cases
ci-eco2: checks-eco2-bench

# Release 2.1: the grade's patched copy, and the 1.3 bench on its RTL at both
# levels
ci-grade: grade-source
	$(SIGNOFF) signoff/pusch_carrier-1200.toml --only lock,design,bench --out build/ci/pusch_carrier-1200
	$(SIGNOFF) signoff/pusch_top-1200.toml --only lock,design,bench --out build/ci/pusch_top-1200

# Release 1.3: its bench on the mended RTL, the runs that it adds failing on
# the 1.2 RTL, and the 1.3 description of the grade's RTL at 1.125 GHz
ci-eco3: eco3-bench check-eco3-bench-fails grade-source
	$(SIGNOFF) signoff/pusch_carrier-1125.toml --only lock,design,bench --out build/ci/pusch_carrier-1125

.PHONY: ci ci-function ci-model ci-early ci-eco1 ci-eco2 ci-grade ci-eco3 sweep sweep-fails
