# ============================================================================
# mutants.mk : eqcheck proofs of mutated partition units
# ============================================================================

MUTANT_DESIGN ?= designs/pusch_carrier.json
MUTANT_ROOT   ?= build/checks/mutants
MUTANT_BUDGET ?= 600

MUTANT_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(MUTANT_DESIGN)'))['files']))")
MUTANT_SDC := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(MUTANT_DESIGN)'))['flow']['sdc']))")

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
# Each mutant names the unit that the proof takes as its top, the file and
# the one-line edit that makes the mutant, and the exit that the proof must
# give. The unit has to hold everything that makes the change invisible,
# since its own inputs are left free.
MUTANT_PROOFS := p002 p029

# Partition mutant 2, scale unit idle while an energy is pending
MUTANT_p002_UNIT   := hop_estimator
MUTANT_p002_FILE   := rtl/scale_unit.sv
MUTANT_p002_EDIT   := s/= !pending_valid && \(normalize_state == A_IDLE\)/= (normalize_state == A_IDLE)/
MUTANT_p002_EXPECT := 0

# Partition mutant 29 is caught by the testbench, so its proof must fail.
MUTANT_p029_UNIT   := hop_estimator
MUTANT_p029_FILE   := rtl/scale_unit.sv
MUTANT_p029_EDIT   := s/&& \(multiply_state == B_IDLE\);/&& !(multiply_state == B_IDLE);/
MUTANT_p029_EXPECT := 1

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
# The proofs run one after another, so that THREADS bounds the whole target.
mutant-proofs:
	@for name in $(MUTANT_PROOFS); do $(MAKE) --no-print-directory mutant-proof-$$name || exit 1; done

# The golden is the unit's own RTL and the candidate a synthesis of the
# mutated copy, which is made only inside the build folder.
mutant-proof-%: FORCE
	@test -n "$(MUTANT_$*_UNIT)" || { echo "mutants: no proof is defined for $*"; exit 1; }
	@test -n "$(EQUIV_LIBS)" || { echo "mutants: no Liberty from flow/platform.tcl"; exit 1; }
	@test -n "$(MUTANT_RTL)" || { echo "mutants: $(MUTANT_DESIGN) names no RTL"; exit 1; }
	@rm -rf $(MUTANT_ROOT)/$*
	@mkdir -p $(MUTANT_ROOT)/$*/rtl $(MUTANT_ROOT)/$*/in
	@cp $(MUTANT_RTL) $(MUTANT_ROOT)/$*/rtl/

# Mutated copy
	perl -pi -e '$(MUTANT_$*_EDIT)' $(MUTANT_ROOT)/$*/rtl/$(notdir $(MUTANT_$*_FILE))
	@changed=$$(diff $(MUTANT_$*_FILE) $(MUTANT_ROOT)/$*/rtl/$(notdir $(MUTANT_$*_FILE)) | grep -c '^>'); \
	if [ "$$changed" -ne 1 ]; then echo "mutants: $* changed $$changed lines, 1 expected"; exit 1; fi
	@diff $(MUTANT_$*_FILE) $(MUTANT_ROOT)/$*/rtl/$(notdir $(MUTANT_$*_FILE)) | grep '^[<>]' || true

# Reference of the unchanged unit
	$(SYNTH_TOOL) ref --top $(MUTANT_$*_UNIT) $(EQUIV_LIBS:%=--lib %) \
	    --findings $(MUTANT_ROOT)/$*/in/findings.txt -o $(MUTANT_ROOT)/$*/in/ref.v $(MUTANT_RTL) \
	    > $(MUTANT_ROOT)/$*/ref.log 2>&1 || { tail -20 $(MUTANT_ROOT)/$*/ref.log; exit 1; }
	@if grep -q '^stop' $(MUTANT_ROOT)/$*/in/findings.txt; then grep '^stop' $(MUTANT_ROOT)/$*/in/findings.txt; exit 1; fi

# Synthesis of the mutated unit, with its stages as hints
# The partition's constraints are read so that the unit is built as inside
# the partition. Without a clock the proof of mutant 2 found no relation
# between the registers in 600 s. Lines that name absent ports only warn.
	DESIGN=$(MUTANT_$*_UNIT) SDC_FILES="$(MUTANT_SDC)" SYNTH_DIR=$(MUTANT_ROOT)/$*/synth THREADS=$(THREADS) \
	    RTL_FILES="$(addprefix $(MUTANT_ROOT)/$*/rtl/,$(notdir $(MUTANT_RTL)))" \
	    $(SYNTHESIZE) > $(MUTANT_ROOT)/$*/synth.log 2>&1 || { tail -20 $(MUTANT_ROOT)/$*/synth.log; exit 1; }
	@cp $(MUTANT_ROOT)/$*/synth/synth.v $(MUTANT_ROOT)/$*/in/net.v
	@cp -r $(MUTANT_ROOT)/$*/synth/stages $(MUTANT_ROOT)/$*/in/stages

# Job
	@resets=$$($(PYTHON) -c "import json; r = json.load(open('$(MUTANT_DESIGN)'))['reset']; \
	    print('%s: %d' % (r['port'], r['active'] == 'high'))"); \
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(MUTANT_ROOT)/$*/in/findings.txt; then golden_x=dont_care; fi; \
	constants=""; \
	if grep -qE '^ *input scan_en;' $(MUTANT_ROOT)/$*/in/ref.v; then constants="constants: {scan_en: 0, test_mode: 0}"; fi; \
	sed -e "s|@TOP@|$(MUTANT_$*_UNIT)|" \
	    -e "s|@LIBERTY@|$(call equiv_quoted,$(EQUIV_LIBS))|" \
	    -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e "s|@CONSTANTS@|$$constants|" \
	    -e "s|@RESETS@|$$resets|" \
	    -e "s|@RESET_CYCLES@|$(EQUIV_RESET_CYCLES)|" \
	    -e "s|@THREADS@|$(THREADS)|" \
	    -e "s|@BUDGET@|$(MUTANT_BUDGET)|" tools/mutant_job.yaml.in > $(MUTANT_ROOT)/$*/job.yaml

	@EQUIV_TOOL=$(EQUIV_TOOL) tools/equiv_run.sh $(MUTANT_ROOT)/$* $(MUTANT_$*_EXPECT) \
	    $(call equiv_macros,$(MUTANT_ROOT)/$*)

.PHONY: mutant-proofs
