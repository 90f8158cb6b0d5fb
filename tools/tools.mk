# ============================================================================
# tools.mk : commands of the team's synthesis, layout and proof tools
# ============================================================================

THREADS ?= 4

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
SYNTH_TOOL  ?= gatesyn
LAYOUT_TOOL ?= laypnr
SIM_TOOL    ?= poppy
EQUIV_TOOL  ?= eqcheck

# ----------------------------------------------------------------------------
# Commands used by the flow
# ----------------------------------------------------------------------------
# SYNTHESIZE runs tools/synth.tcl with DESIGN, SYNTH_DIR, RTL_FILES and
# SDC_FILES in the environment. LAYOUT runs one OpenROAD Tcl script and ends;
# LAYOUT_HOOKS holds the options that only laypnr takes.
SYNTHESIZE   = $(SYNTH_TOOL) tools/synth.tcl
LAYOUT_HOOKS = tools/layout_hooks.tcl
LAYOUT       = LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT_TOOL) -exit

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(LAYOUT_TOOL) -version
	@$(SIM_TOOL) --version
	@$(EQUIV_TOOL) --version

.PHONY: tool-versions
