# ============================================================================
# equiv.mk : eqcheck of the CI netlist against the RTL
# ============================================================================

SYNTH_TOOL   ?= gatesyn
EQUIV_TOOL   ?= eqcheck
LAYOUT       ?= laypnr -exit
PYTHON       ?= python3
THREADS      ?= 4
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7

# ----------------------------------------------------------------------------
# Level and inputs
# ----------------------------------------------------------------------------
# The last netlist of the CI flow is the partition after scan swap, global
# placement and stitch.
EQUIV_LEVEL        ?= pusch_carrier
EQUIV_BUILD        ?= build/$(EQUIV_LEVEL)
EQUIV_DESIGN       := designs/$(EQUIV_LEVEL).json
EQUIV_BUDGET       ?= 600
EQUIV_RESET_CYCLES ?= 4
EQUIV_DIR          ?= build/checks/equiv/$(EQUIV_LEVEL)
EQUIV_BROKEN       ?= $(EQUIV_DIR)_broken

equiv_design   = $(shell $(PYTHON) -c "import json; d = json.load(open('$(EQUIV_DESIGN)')); print(' '.join($(1)))")
EQUIV_RTL          ?= $(call equiv_design,d['files'])
EQUIV_CLOCKS       := $(call equiv_design,c['port'] for c in d['clocks'])

equiv_platform = $(shell echo 'source flow/platform.tcl; puts [concat $(1)]' | PLATFORM_DIR=$(PLATFORM_DIR) tclsh)
EQUIV_LIBS         := $(call equiv_platform,[corner_libs SS] $$macro_libs)
EQUIV_MACROS       := $(call equiv_platform,$$macro_masters)

equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,
equiv_quoted = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(foreach word,$(1),'$(word)')))

# ----------------------------------------------------------------------------
# Reference, netlist, hints and job
# ----------------------------------------------------------------------------
# The file list and contents are hashed, so that a file taken out of the
# design also writes the reference again.
$(EQUIV_DIR)/ref.sha256: FORCE
	@mkdir -p $(@D)
	@{ echo $(EQUIV_RTL) $(EQUIV_LIBS); sha256sum $(EQUIV_RTL) $(EQUIV_DESIGN) flow/platform.tcl; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The RTL ties the scan outputs low and the netlist drives them from the
# chains, so both sides leave them out.
$(EQUIV_DIR)/in/ref.v: $(EQUIV_DIR)/ref.sha256
	@mkdir -p $(@D)
	@test -n "$(EQUIV_LIBS)" || { echo "equivalence: no Liberty from flow/platform.tcl"; exit 1; }
	$(SYNTH_TOOL) ref --top $(EQUIV_LEVEL) $(EQUIV_LIBS:%=--lib %) --remove-port scan_out \
	    --findings $(@D)/findings.txt -o $@ $(EQUIV_RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || { rm -f $@; tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	@if grep -q '^stop' $(@D)/findings.txt; then rm -f $@; grep '^stop' $(@D)/findings.txt; exit 1; fi

$(EQUIV_DIR)/in/net.v: $(EQUIV_BUILD)/global.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_ODB=$< NETLIST_OUT=$(EQUIV_DIR)/global.v NETLIST_STRIPPED=$@ STRIP_PORTS='scan_out*' \
	    $(LAYOUT) scripts/write_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
	    || { rm -f $@; tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }

# Synthesis keeps its stage netlists with --stages, and the proof takes them
# as hints. A copy is made because eqcheck follows no link.
$(EQUIV_DIR)/in/stages: $(EQUIV_BUILD)/synth/synth.v
	@mkdir -p $(@D)
	@test -d $(EQUIV_BUILD)/synth/stages || { echo "equivalence: synthesis wrote no stages"; exit 1; }
	rm -rf $@
	cp -r $(EQUIV_BUILD)/synth/stages $@

# An x or an undriven net in the RTL may take any value in the netlist.
$(EQUIV_DIR)/job.yaml: tools/equiv_job.yaml.in tools/equiv.mk $(EQUIV_DIR)/in/ref.v
	@resets=$$($(PYTHON) -c "import json; d = json.load(open('$(EQUIV_DESIGN)')); \
	    print(', '.join('%s: %d' % (r['port'], r['active'] == 'high') for r in [d['reset']] + d.get('more_resets', []) if r))"); \
	test -n "$$resets" || { echo "equivalence: $(EQUIV_DESIGN) names no reset"; exit 1; }; \
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/findings.txt; then \
	    golden_x=dont_care; grep -E '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/findings.txt; \
	fi; \
	control_rule=""; \
	if [ $(words $(EQUIV_CLOCKS)) -gt 1 ]; then control_rule="control_rule: off"; fi; \
	sed -e "s|@TOP@|$(EQUIV_LEVEL)|" \
	    -e "s|@LIBERTY@|$(call equiv_quoted,$(EQUIV_LIBS))|" \
	    -e "s|@CLOCKS@|$(call equiv_quoted,$(EQUIV_CLOCKS))|" \
	    -e "s|@CONTROL_RULE@|$$control_rule|" \
	    -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e "s|@RESETS@|$$resets|" \
	    -e "s|@RESET_CYCLES@|$(EQUIV_RESET_CYCLES)|" \
	    -e "s|@THREADS@|$(THREADS)|" \
	    -e "s|@BUDGET@|$(EQUIV_BUDGET)|" $< > $@

EQUIV_INPUTS := $(addprefix $(EQUIV_DIR)/,in/ref.v in/net.v in/stages job.yaml)

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
# Only exit 0 passes. An exit of 2 (no answer) can hide a real fault.
equiv_macros = $$(grep -cE '^ *($(subst $(equiv_space),|,$(strip $(EQUIV_MACROS)))) ' $(1)/in/net.v)

ci-equiv: $(EQUIV_INPUTS)
	@EQUIV_TOOL=$(EQUIV_TOOL) tools/equiv_run.sh $(EQUIV_DIR) 0 $(call equiv_macros,$(EQUIV_DIR))

# ----------------------------------------------------------------------------
# Broken netlist
# ----------------------------------------------------------------------------
# In a copy, the buffer that drives one output becomes an inverter. The
# proof must then end with exit 1 (not equivalent). A change deep in the
# logic is found as surely, but takes minutes in place of seconds.
EQUIV_BROKEN_PORT ?= llr_valid

$(EQUIV_BROKEN)/in/net.v: $(EQUIV_INPUTS)
	@mkdir -p $(@D)
	rm -rf $(@D)/stages
	cp -r $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/ref.v.boxes $(EQUIV_DIR)/in/stages $(@D)/
	cp $(EQUIV_DIR)/job.yaml $(EQUIV_BROKEN)/job.yaml
	perl -0pe 's/ BUF\w+_ASAP7_75t_\w+( \S+ \(\.A\([^)]*\),\s*\.Y\($(EQUIV_BROKEN_PORT)\)\))/ INVx2_ASAP7_75t_R$$1/' \
	    $(EQUIV_DIR)/in/net.v > $@
	@if cmp -s $(EQUIV_DIR)/in/net.v $@; then \
	    echo "equivalence: no buffer drives $(EQUIV_BROKEN_PORT)"; rm -f $@; exit 1; fi
	@diff $(EQUIV_DIR)/in/net.v $@ | grep '^>'

ci-equiv-fails: $(EQUIV_BROKEN)/in/net.v
	@EQUIV_TOOL=$(EQUIV_TOOL) tools/equiv_run.sh $(EQUIV_BROKEN) 1 $(call equiv_macros,$(EQUIV_BROKEN))

FORCE:

.PHONY: FORCE ci-equiv ci-equiv-fails
