# ============================================================================
# tools_checks.mk : simulator command of the project's own checks
# ============================================================================

SIM_TOOL ?= poppy
THREADS  ?= 4

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------
# $(call FOUR_STATE_SIM,FILE_LIST,TOP,PLUSARGS) runs one bench from x, with
# the kit's timing paths off and exit 1 on $error.
#
# The design's own assertions are left out with --no-assert. The bench runs
# them, while these runs drive x on every input that a qualifier leaves
# unread (PWDATA of an APB read, say), which a strict assertion takes for a
# fault and which would hide the verdict on the outputs.
FOUR_STATE_SIM = $(SIM_TOOL) sim -nospecify --no-assert --seed 1 --threads $(THREADS) -f $(1) --top $(2) $(3)

# ----------------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------------
# $(call BENCH_SIM,FILE_LIST,TOP,PLUSARGS) runs a bench with the design's own
# assertions on, and exit 1 on $error. The file list carries the include
# folders and defines.
BENCH_SIM = $(SIM_TOOL) sim -nospecify --seed 1 --threads $(THREADS) -f $(1) --top $(2) $(3)
