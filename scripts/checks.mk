# ============================================================================
# checks.mk : the project's own checks of netlists and layouts
# ============================================================================

PYTHON       ?= python3
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
CHECKS       := build/checks

# Database stem under build/LEVEL/ that the checks read. CI can point it at
# global, sign-off leaves it at the routed design.
CHECK_STAGE  ?= final/final
CARRIER_LEF  ?= build/pusch_carrier/views/pusch_carrier.lef
NETLISTS     := $(CHECKS)/netlists/$(subst /,_,$(CHECK_STAGE))

# ----------------------------------------------------------------------------
# Limits of the specification
# ----------------------------------------------------------------------------
SLVT_MAX_PCT        := 32
UTILIZATION_PCT     := 53
CHANNEL_MAX_UM      := 10
PARTITIONS          := 8
WEST_TO_BUFFER_MAX  := 6
READ_TO_LLR_MAX     := 12

SIM_MODELS  := $(sort $(wildcard scripts/sim_models/*.v))
CELL_MODELS := $(CHECKS)/cells/asap7_sequential.v

design_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")

# ----------------------------------------------------------------------------
# Netlists and models
# ----------------------------------------------------------------------------
$(NETLISTS)/%.v: build/%/$(CHECK_STAGE).odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_ODB=$< NETLIST_OUT=$@ $(LAYOUT) scripts/write_netlist.tcl > $(@:.v=.log) 2>&1 \
	    || { rm -f $@; tail -20 $(@:.v=.log); exit 1; }

$(CELL_MODELS): scripts/cell_models.py scripts/design_files.py
	$(PYTHON) scripts/cell_models.py --platform $(PLATFORM_DIR) --out $(@D) > /dev/null

# $(call four_state,FILE_LIST,TOP,LOG,PLUSARGS) keeps the exit in LOG.exit
define four_state
	@test -n '$(FOUR_STATE_SIM)' || { echo "no simulator command: include tools/tools_checks.mk"; exit 1; }
	$(call FOUR_STATE_SIM,$(1),$(2),$(4)) > $(3) 2>&1; echo $$? > $(3).exit
endef

# ----------------------------------------------------------------------------
# Cell shares, utilization and channels
# ----------------------------------------------------------------------------
check-slvt:
	$(PYTHON) scripts/slvt_share.py --platform $(PLATFORM_DIR) --max $(SLVT_MAX_PCT) --lef $(CARRIER_LEF) \
	    --level pusch_top=build/pusch_top/$(CHECK_STAGE).def \
	    --level pusch_carrier=build/pusch_carrier/$(CHECK_STAGE).def

check-utilization:
	$(PYTHON) scripts/utilization.py --platform $(PLATFORM_DIR) --target $(UTILIZATION_PCT) \
	    --floorplan build/pusch_carrier/floorplan.def --final build/pusch_carrier/$(CHECK_STAGE).def

# Synthesized cells by unit, with no unread or constant register
check-unit-cells:
	$(PYTHON) scripts/unit_cells.py --platform $(PLATFORM_DIR) --netlist build/pusch_carrier/synth/synth.v
	$(PYTHON) scripts/unit_cells.py --platform $(PLATFORM_DIR) --netlist build/pusch_top/synth/synth.v \
	    --block pusch_carrier

# Drop at the top's own cells, against the top's share
IR_MAX_PCT := 2.0
# $(call ir_own_cells,SIGNOFF_RUN_FOLDER)
ir_own_cells = $(PYTHON) scripts/ir_own_cells.py --ir $(1)/ir --max $(IR_MAX_PCT) --exclude 'g_carrier*u_carrier'

check-ir-own:
	$(call ir_own_cells,build/signoff/pusch_top)

check-channels:
	$(PYTHON) scripts/channel_widths.py --platform $(PLATFORM_DIR) --def build/pusch_top/$(CHECK_STAGE).def \
	    --partition pusch_carrier --lef $(CARRIER_LEF) --max $(CHANNEL_MAX_UM) --count $(PARTITIONS)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# $(call scan_shift,LEVEL,NETLISTS,WORK)
# SCAN_SPARE names spare flip-flops, which must be on no chain.
SCAN_SPARE ?=
define scan_shift
	$(PYTHON) scripts/scan_shift_sim.py prepare --level $(1) --design designs/$(1).json \
	    $(2:%=--netlist %) --cells $(CHECKS)/cells --work $(3) $(SIM_MODELS:%=--macro-model %) \
	    $(if $(SCAN_SPARE),--spare '$(SCAN_SPARE)')
	$(call four_state,$(3)/files.f,scan_shift_tb,$(3)/simulate.log)
	@$(PYTHON) scripts/scan_shift_sim.py judge --work $(3) --simulation-exit $(3)/simulate.log.exit
endef

check-scan-pusch_carrier: $(NETLISTS)/pusch_carrier.v $(CELL_MODELS)
	$(call scan_shift,pusch_carrier,$<,$(CHECKS)/scan/pusch_carrier)

check-scan-pusch_top: $(NETLISTS)/pusch_top.v $(NETLISTS)/pusch_carrier.v $(CELL_MODELS)
	$(call scan_shift,pusch_top,$(NETLISTS)/pusch_top.v $(NETLISTS)/pusch_carrier.v,$(CHECKS)/scan/pusch_top)

check-scan: check-scan-pusch_carrier check-scan-pusch_top

# ----------------------------------------------------------------------------
# Control outputs after reset
# ----------------------------------------------------------------------------
define reset_xcheck
	$(call four_state,$(1),$(2),$(3))
	@sed -nE '/reset +output/,/^XCHECK/p' $(3) | grep -vE '^(ERROR|  +Time:)'
	@if [ "$$(cat $(3).exit)" != 0 ] || ! grep -q '^XCHECK PASS' $(3); then \
	    echo "reset_xcheck: FAIL, $(3) (exit $$(cat $(3).exit))"; exit 1; fi
endef

$(CHECKS)/xcheck/%_rtl.f: designs/%.json $(CELL_MODELS)
	@mkdir -p $(@D)
	@printf '%s\n' $(call design_files,$*) $(SIM_MODELS) $(CELL_MODELS) scripts/reset_xcheck/$*_xcheck.sv > $@

$(CHECKS)/xcheck/pusch_carrier_netlist.f: $(NETLISTS)/pusch_carrier.v $(CELL_MODELS)
	@mkdir -p $(@D)
	@printf '%s\n' $< $(SIM_MODELS) $(CHECKS)/cells/*.v scripts/reset_xcheck/pusch_carrier_xcheck.sv > $@

$(CHECKS)/xcheck/pusch_top_netlist.f: $(NETLISTS)/pusch_top.v $(NETLISTS)/pusch_carrier.v $(CELL_MODELS)
	@mkdir -p $(@D)
	@printf '%s\n' $(filter %.v,$(filter-out $(CELL_MODELS),$^)) $(SIM_MODELS) $(CHECKS)/cells/*.v \
	    scripts/reset_xcheck/pusch_top_xcheck.sv > $@

check-xcheck-pusch_carrier: $(CHECKS)/xcheck/pusch_carrier_rtl.f $(CHECKS)/xcheck/pusch_carrier_netlist.f
	$(call reset_xcheck,$(word 1,$^),pusch_carrier_xcheck,$(CHECKS)/xcheck/pusch_carrier_rtl.log)
	$(call reset_xcheck,$(word 2,$^),pusch_carrier_xcheck,$(CHECKS)/xcheck/pusch_carrier_netlist.log)

check-xcheck-pusch_top: $(CHECKS)/xcheck/pusch_top_rtl.f $(CHECKS)/xcheck/pusch_top_netlist.f
	$(call reset_xcheck,$(word 1,$^),pusch_top_xcheck,$(CHECKS)/xcheck/pusch_top_rtl.log)
	$(call reset_xcheck,$(word 2,$^),pusch_top_xcheck,$(CHECKS)/xcheck/pusch_top_netlist.log)

check-xcheck: check-xcheck-pusch_carrier check-xcheck-pusch_top

# ----------------------------------------------------------------------------
# Latency bounds
# ----------------------------------------------------------------------------
# One granted slot on carrier 0 through the netlists, with every macro
# access logged at the macro's pins.
$(CHECKS)/latency/netlist.f: $(NETLISTS)/pusch_top.v $(NETLISTS)/pusch_carrier.v $(CELL_MODELS)
	@mkdir -p $(@D)
	@printf '%s\n' $(NETLISTS)/pusch_top.v $(NETLISTS)/pusch_carrier.v $(SIM_MODELS) $(CHECKS)/cells/*.v \
	    scripts/latency_bounds/pusch_top_latency.sv > $@

$(CHECKS)/latency/rtl.f: designs/pusch_top.json $(CELL_MODELS)
	@mkdir -p $(@D)
	@printf '%s\n' $(call design_files,pusch_top) $(SIM_MODELS) $(CELL_MODELS) \
	    scripts/latency_bounds/pusch_top_latency.sv > $@

# $(call latency,FILE_LIST,LOG)
define latency
	$(call four_state,$(1),pusch_top_latency,$(2),+macro_log)
	@if [ "$$(cat $(2).exit)" != 0 ]; then grep -vE '^(BEAT|MACRO)' $(2) | tail -20; \
	    echo "latency_bounds: FAIL, the workload ended with exit $$(cat $(2).exit)"; exit 1; fi
	$(PYTHON) scripts/latency_bounds.py --log $(2) --west-max $(WEST_TO_BUFFER_MAX) --llr-max $(READ_TO_LLR_MAX)
endef

check-latency: $(CHECKS)/latency/netlist.f
	$(call latency,$<,$(CHECKS)/latency/netlist.log)

check-latency-rtl: $(CHECKS)/latency/rtl.f
	$(call latency,$<,$(CHECKS)/latency/rtl.log)

# ----------------------------------------------------------------------------
# Set release after a repetition mismatch
# ----------------------------------------------------------------------------
# The grants run of the bench with its set probe, which counts clk cycles
# from the swap RE to the fall of the dropped bundle's busy flag inside the
# partition. The sign-off bench is built without the probe, because it may
# not reach inside the design. The netlist run takes every partition from
# the synthesized netlist.
SET_RELEASE         := $(CHECKS)/set_release
SET_RELEASE_NETLIST ?= build/pusch_carrier/synth/synth.v
SET_RELEASE_FLAGS   := +incdir+tb +incdir+scripts/set_release +define+SET_RELEASE_PROBE

# The clear pass alone takes 512 cycles for 4096 LLRs, so a bound of 512
# must fail.
SET_RELEASE_TIGHT   := 512

$(SET_RELEASE)/rtl.f: designs/pusch_top.json scripts/set_release/set_release_probe.svh $(CELL_MODELS)
	@mkdir -p $(@D)
	@printf '%s\n' $(SET_RELEASE_FLAGS) $(call design_files,pusch_top) tb/pusch_tb.sv $(SIM_MODELS) \
	    $(CELL_MODELS) > $@

$(SET_RELEASE)/netlist.f: designs/pusch_top.json scripts/set_release/set_release_probe.svh $(SET_RELEASE_NETLIST) \
    $(CELL_MODELS)
	@mkdir -p $(@D)
	@printf '%s\n' $(SET_RELEASE_FLAGS) +define+SET_RELEASE_NETLIST rtl/pusch_pkg.sv \
	    $(filter-out $(call design_files,pusch_carrier),$(call design_files,pusch_top)) tb/pusch_tb.sv \
	    $(SET_RELEASE_NETLIST) $(SIM_MODELS) $(CHECKS)/cells/*.v > $@

# $(call set_release,FILE_LIST,LOG,PLUSARGS,TEST) keeps the exit in LOG.exit
define set_release
	@test -n '$(value BENCH_SIM)' || { echo "no simulator command: include tools/tools_checks.mk"; exit 1; }
	$(call BENCH_SIM,$(1),pusch_tb,+test=$(or $(4),grants) $(3)) > $(2) 2>&1; echo $$? > $(2).exit
	@grep -E '^(SET RELEASE|BENCH)' $(2) || true
endef

# $(call set_release_pass,LOG)
define set_release_pass
	@if [ "$$(cat $(1).exit)" != 0 ] || ! grep -q '^SET RELEASE' $(1) || grep -q '^BENCH FAIL' $(1) \
	    || ! grep -q '^BENCH PASS' $(1); then echo "set_release: FAIL, $(1)"; exit 1; fi
	@echo "set_release: pass, $(1)"
endef

check-set-release: $(SET_RELEASE)/rtl.f
	$(call set_release,$<,$(SET_RELEASE)/rtl.log)
	$(call set_release_pass,$(SET_RELEASE)/rtl.log)

check-set-release-netlist: $(SET_RELEASE)/netlist.f
	$(call set_release,$<,$(SET_RELEASE)/netlist.log)
	$(call set_release_pass,$(SET_RELEASE)/netlist.log)

# The STATUS reads keep the real bound, so only the probe can fail this run.
check-set-release-tight: $(SET_RELEASE)/rtl.f
	$(call set_release,$<,$(SET_RELEASE)/tight.log,+set_release_bound=$(SET_RELEASE_TIGHT))
	@if ! grep -q 'over the bound of $(SET_RELEASE_TIGHT)$$' $(SET_RELEASE)/tight.log \
	    || grep -q '^BENCH PASS' $(SET_RELEASE)/tight.log; then \
	    echo "set_release: a bound of $(SET_RELEASE_TIGHT) was not caught"; exit 1; fi
	@echo "set_release: the tightened bound was caught"

# The other set combines a 16QAM bundle through most of the clear, with all
# four rows writing the bank that the clear waits for.
check-set-release-load: $(SET_RELEASE)/rtl.f
	$(call set_release,$<,$(SET_RELEASE)/load.log,,release_load)
	$(call set_release_pass,$(SET_RELEASE)/load.log)

# Shapes of the sustained rate on the shortest slot, each followed by a swap
# at the start of the next slot, on the RTL and with synthesized partitions.
# The count runs from the dropping slot's marker at the top's RE port.
SET_RELEASE_SHAPES := release_qam2 release_qam4 release_bursts release_late

# The loaded clear of release_qam2 must fail the unloaded figure from the
# marker, 122 cycles to the swap RE at P1 = 5, 2 to the partition and 517.
SET_RELEASE_UNLOADED := 641

# $(call set_release_shapes,FILE_LIST,LOG_PREFIX)
define set_release_shapes
	@for shape in $(SET_RELEASE_SHAPES); do \
	    $(call BENCH_SIM,$(1),pusch_tb,+test=$$shape) > $(2)_$$shape.log 2>&1; \
	    status=$$?; grep -E '^(SET RELEASE|BENCH)' $(2)_$$shape.log; \
	    if [ $$status != 0 ] || ! grep -q '^SET RELEASE' $(2)_$$shape.log \
	        || ! grep -q '^BENCH PASS' $(2)_$$shape.log; then echo "set_release: FAIL, $(2)_$$shape.log"; exit 1; fi; \
	    echo "set_release: pass, $$shape"; \
	done
endef

check-set-release-shapes: $(SET_RELEASE)/rtl.f
	$(call set_release_shapes,$<,$(SET_RELEASE)/rtl)

check-set-release-shapes-netlist: $(SET_RELEASE)/netlist.f
	$(call set_release_shapes,$<,$(SET_RELEASE)/netlist)

check-set-release-shapes-tight: $(SET_RELEASE)/rtl.f
	$(call set_release,$<,$(SET_RELEASE)/shapes_tight.log,+set_release_bound=$(SET_RELEASE_UNLOADED),release_qam2)
	@if ! grep -q 'over the bound of $(SET_RELEASE_UNLOADED)$$' $(SET_RELEASE)/shapes_tight.log \
	    || grep -q '^BENCH PASS' $(SET_RELEASE)/shapes_tight.log; then \
	    echo "set_release: the unloaded bound of $(SET_RELEASE_UNLOADED) was not caught"; exit 1; fi
	@echo "set_release: the unloaded bound was caught under load"

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy
# ----------------------------------------------------------------------------
# Each corner and mode in a session of its own: both levels' final netlists,
# the top's parasitics, and the partition's once for each copy.
FLAT_CORNERS := SS FF
FLAT_MODES   := func shift
FLAT_SDC     := constraints/pusch_top.sdc constraints/pusch_top_scan.sdc
FLAT_CASE    := tests/cases/flat_hold

# The files of each run, as the script's environment
FLAT_LEVELS   = FLAT_TOP=pusch_top FLAT_BLOCK=pusch_carrier FLAT_SDC="$(FLAT_SDC)" $\
    FLAT_TOP_NETLIST=build/pusch_top/$(CHECK_STAGE).v FLAT_TOP_SPEF=build/pusch_top/$(CHECK_STAGE).spef $\
    FLAT_BLOCK_NETLIST=build/pusch_carrier/$(CHECK_STAGE).v $\
    FLAT_BLOCK_SPEF=build/pusch_carrier/$(CHECK_STAGE).spef
FLAT_BAD      = FLAT_TOP=flat_top FLAT_BLOCK=flat_block FLAT_SDC=$(FLAT_CASE)/clocks.sdc $\
    FLAT_TOP_NETLIST=$(FLAT_CASE)/top.v FLAT_TOP_SPEF=$(FLAT_CASE)/top.spef $\
    FLAT_BLOCK_NETLIST=$(FLAT_CASE)/block.v FLAT_BLOCK_SPEF=$(FLAT_CASE)/block.spef

# $(call flat_timing,FILES,CORNER,MODE,REPORT)
flat_timing = $(1) FLAT_CORNER=$(2) SIGNOFF_MODE=$(3) FLAT_REPORT=$(4) $(LAYOUT) scripts/flat_timing.tcl

# $(call flat_check,CORNER,MODE,TARGET_PREFIX,FILES_VARIABLE,FOLDER)
define flat_check
$(3)-$(1)-$(2):
	@mkdir -p $(5)
	@$$(call flat_timing,$$($(4)),$(1),$(2),$(5)/$(1)_$(2).rpt) \
	    > $(5)/$(1)_$(2).log 2>&1; \
	status=$$$$?; grep -E '^(flat_timing:|parasitics:|setup |hold )' $(5)/$(1)_$(2).log; \
	if [ $$$$status -ne 0 ] || ! grep -q '^flat_timing: pass' $(5)/$(1)_$(2).log; then \
	    tail -5 $(5)/$(1)_$(2).log; echo "flat_timing: FAIL, $(1) $(2) (exit $$$$status)"; exit 1; fi

.PHONY: $(3)-$(1)-$(2)
endef
$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(eval \
    $(call flat_check,$(corner),$(mode),check-flat,FLAT_LEVELS,$(CHECKS)/flat))))

check-flat-timing: $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),check-flat-$(corner)-$(mode)))

# Clock arrival at the registers across the hierarchy, at SS and FF in mode
# func (clock_arrivals.tcl): the block's mean against the top's own, its
# port registers and the groups named here, as label and pattern pairs. A
# report: it fails where it cannot read the design or a group matches no
# register.
CLOCK_ARRIVAL_GROUPS ?= merge_output u_llr_merge.llr_t*/CLK extractor_first g_carrier*.u_extractor.re_word*/CLK

# $(call clock_arrivals,FILES_VARIABLE,FOLDER,TARGET)
define clock_arrivals
$(3): $(foreach corner,$(FLAT_CORNERS),$(3)-$(corner))

$(foreach corner,$(FLAT_CORNERS),$(3)-$(corner)):
	@mkdir -p $(2)
	@$$($(1)) FLAT_CORNER=$$(subst $(3)-,,$$@) SIGNOFF_MODE=func FLAT_REPORT=$(2)/$$(subst $(3)-,,$$@).rpt \
	    CLOCK_ARRIVAL_GROUPS='$$(CLOCK_ARRIVAL_GROUPS)' $$(LAYOUT) scripts/clock_arrivals.tcl \
	    > $(2)/$$(subst $(3)-,,$$@).log 2>&1 || { tail -5 $(2)/$$(subst $(3)-,,$$@).log; exit 1; }
	@grep -q '^clock_arrivals: done' $(2)/$$(subst $(3)-,,$$@).log || { tail -5 $(2)/$$(subst $(3)-,,$$@).log; exit 1; }
	@cat $(2)/$$(subst $(3)-,,$$@).rpt

.PHONY: $(3) $(foreach corner,$(FLAT_CORNERS),$(3)-$(corner))
endef
$(eval $(call clock_arrivals,FLAT_LEVELS,$(CHECKS)/clock_arrivals,report-clock-arrivals))

# A group that matches no register must stop the report, on the small case
# of the flat timing check.
check-clock-arrivals-fails:
	$(call expect_failure,clock_arrivals,$(FLAT_BAD) FLAT_CORNER=SS SIGNOFF_MODE=func \
	    FLAT_REPORT=$(CHECKS)/cases/clock_arrivals.rpt CLOCK_ARRIVAL_GROUPS='capture capture/CLK missing no_such_register*/CLK' \
	    $(LAYOUT) scripts/clock_arrivals.tcl)
	@grep -q 'FAIL, missing: no register' $(CHECKS)/cases/clock_arrivals.log || \
	    { echo "clock_arrivals: the bad case failed for another reason"; exit 1; }

.PHONY: check-clock-arrivals-fails

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each script must reject a case that breaks its rule, with exit 1.
# $(call expect_failure,NAME,COMMAND)
define expect_failure
	@mkdir -p $(CHECKS)/cases
	@$(2) > $(CHECKS)/cases/$(1).log 2>&1; status=$$?; cat $(CHECKS)/cases/$(1).log; \
	if [ $$status -ne 1 ]; then echo "$(1): exit $$status on a bad input, where 1 is expected"; exit 1; fi
	@echo "$(1): the bad input was caught"
endef

check-cases: $(CELL_MODELS) check-set-release-tight check-set-release-shapes-tight
	$(call expect_failure,slvt_share,$(PYTHON) scripts/slvt_share.py --platform $(PLATFORM_DIR) \
	    --level pusch_carrier=tests/cases/slvt_heavy/pusch_carrier.v --max $(SLVT_MAX_PCT))
	$(call expect_failure,utilization,$(PYTHON) scripts/utilization.py --platform $(PLATFORM_DIR) \
	    --floorplan tests/cases/over_utilization/floorplan.def --target $(UTILIZATION_PCT))
	$(call expect_failure,channel_widths,$(PYTHON) scripts/channel_widths.py --platform $(PLATFORM_DIR) \
	    --def tests/cases/wide_channel/pusch_top.def --partition pusch_carrier \
	    --lef tests/cases/wide_channel/pusch_carrier.lef --max $(CHANNEL_MAX_UM) --count $(PARTITIONS))
	$(PYTHON) scripts/scan_shift_sim.py prepare --level broken_scan --design designs/pusch_carrier.json \
	    --netlist tests/cases/broken_scan/netlist.v --cells $(CHECKS)/cells --work $(CHECKS)/cases/broken_scan
	$(call four_state,$(CHECKS)/cases/broken_scan/files.f,scan_shift_tb,$(CHECKS)/cases/broken_scan/simulate.log)
	$(call expect_failure,scan_shift_sim,$(PYTHON) scripts/scan_shift_sim.py judge --work $(CHECKS)/cases/broken_scan \
	    --simulation-exit $(CHECKS)/cases/broken_scan/simulate.log.exit)
	@printf '%s\n' tests/cases/unreset_valid/pusch_carrier.sv scripts/reset_xcheck/pusch_carrier_xcheck.sv \
	    > $(CHECKS)/cases/unreset_valid.f
	$(call four_state,$(CHECKS)/cases/unreset_valid.f,pusch_carrier_xcheck,$(CHECKS)/cases/unreset_valid.log)
	@sed -nE '/reset +output/,/^XCHECK/p' $(CHECKS)/cases/unreset_valid.log | grep -vE '^(ERROR|  +Time:)'
	@if [ "$$(cat $(CHECKS)/cases/unreset_valid.log.exit)" != 1 ] || ! grep -q '^XCHECK FAIL' $(CHECKS)/cases/unreset_valid.log; then \
	    echo "reset_xcheck: the unreset valid was not caught"; exit 1; fi
	@echo "reset_xcheck: the bad input was caught"
	$(call expect_failure,flat_timing,$(call flat_timing,$(FLAT_BAD),FF,func,$(CHECKS)/cases/flat_hold.rpt))
	$(call expect_failure,unit_cells,$(PYTHON) scripts/unit_cells.py --platform $(PLATFORM_DIR) \
	    --netlist tests/cases/unread_register/synth.v)
	$(call expect_failure,ir_own_cells,$(PYTHON) scripts/ir_own_cells.py --ir tests/cases/ir_hot_cell --max $(IR_MAX_PCT))
	$(call expect_failure,latency_bounds,$(PYTHON) scripts/latency_bounds.py \
	    --log tests/cases/late_llr/latency.log --west-max $(WEST_TO_BUFFER_MAX) --llr-max $(READ_TO_LLR_MAX))

# ----------------------------------------------------------------------------
# All
# ----------------------------------------------------------------------------
checks: check-slvt check-utilization check-unit-cells check-ir-own check-channels check-scan check-xcheck check-latency check-flat-timing \
    check-set-release check-set-release-netlist check-set-release-load check-set-release-shapes \
    check-set-release-shapes-netlist check-cases

.PRECIOUS: $(NETLISTS)/%.v

.PHONY: checks check-slvt check-utilization check-unit-cells check-ir-own check-channels check-scan check-scan-pusch_carrier \
    check-scan-pusch_top check-xcheck check-xcheck-pusch_carrier check-xcheck-pusch_top check-latency \
    check-latency-rtl check-flat-timing check-set-release check-set-release-netlist check-set-release-tight \
    check-set-release-load check-set-release-shapes check-set-release-shapes-netlist check-set-release-shapes-tight \
    check-cases
