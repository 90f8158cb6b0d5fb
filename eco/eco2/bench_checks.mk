# ============================================================================
# bench_checks.mk : bench checks of release 1.2
# ============================================================================

ECO2_BENCH      := $(ECO2_BUILD)/bench
ECO2_BENCH_MAX  := 40
ECO2_DESIGN     := $(ECO2_BUILD)/pusch_top.json
ECO2_COLLISION  := $(ECO2_BUILD)/collision

eco2_json = $(shell $(PYTHON) -c "import json; d = json.load(open('$(ECO2_DESIGN)')); print(' '.join($(1)))")

# $(call eco2_bench_list,RTL FOLDER,FILE LIST) writes the bench's file list
# with the copy's RTL taken from RTL FOLDER
define eco2_bench_list
	@mkdir -p $(dir $(2))
	@printf '%s\n' $(addprefix +incdir+,$(call eco2_json,d['bench']['inc'])) \
	    $(patsubst $(ECO2_SOURCE)/rtl/%,$(1)/%,$(call eco2_json,d['files'])) \
	    $(call eco2_json,d['bench']['files']) $(SIM_MODELS) $(CELL_MODELS) > $(2)
endef

# ----------------------------------------------------------------------------
# Sign-off runs on the 1.1 RTL
# ----------------------------------------------------------------------------
# The twelve runs of the design description, each with its wall time
# against the sign-off bound.
eco2-bench: $(ECO2_SOURCE)/ready $(ECO2_SOURCE)/cases.done
	@$(MAKE) --no-print-directory $(CELL_MODELS)
	$(call eco2_bench_list,$(ECO2_SOURCE)/rtl,$(ECO2_BENCH)/files.f)
	@$(PYTHON) -c "import json; print('\n'.join(json.load(open('$(ECO2_DESIGN)'))['bench']['plusargs']))" \
	    > $(ECO2_BENCH)/runs.txt
	@test "$$(wc -l < $(ECO2_BENCH)/runs.txt)" = 12 || { echo "eco2-bench: the design has not 12 runs"; exit 1; }
	@status=0; index=0; \
	while read -r args; do \
	    index=$$((index + 1)); log=$(ECO2_BENCH)/run$$index.log; started=$$(date +%s.%N); \
	    $(call BENCH_SIM,$(ECO2_BENCH)/files.f,pusch_tb,$$args) < /dev/null > $$log 2>&1; code=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$started" | bc); \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL [0-9]+ errors)' $$log | tail -1); \
	    ends=$$(grep -oE 'ends at cycle [0-9]+' $$log | grep -oE '[0-9]+$$'); \
	    printf 'eco2-bench: %-48s %-12s %6.1f s %8s cycles\n' "$${args%% +cases=*}" "$${verdict:-no verdict}" \
	        $$seconds "$${ends:--}"; \
	    if [ $$code != 0 ] || [ "$$verdict" != "BENCH PASS" ] \
	        || [ "$$(echo "$$seconds > $(ECO2_BENCH_MAX)" | bc)" = 1 ]; then status=1; fi; \
	done < $(ECO2_BENCH)/runs.txt; \
	if [ $$status != 0 ]; then echo "eco2-bench: FAIL, logs in $(ECO2_BENCH)"; exit 1; fi
	@echo "eco2-bench: 12 runs BENCH PASS"

.PHONY: eco2-bench

# ----------------------------------------------------------------------------
# Event against its W1C clear on one edge
# ----------------------------------------------------------------------------
# Over APB the clear crosses from pclk, so the bench cannot put it on the
# event's own edge. This check drives the ports of the synthesized 1.1
# partition in clk. It times each flag's event and clear alone, then places
# the clear one edge before, on and after the event's edge.
ECO2_COLLISION_TB  := eco/eco2/flag_collision_tb.sv
ECO2_COLLISION_SEEN := SWAP_REFUSED BUNDLE_DROPPED SET_REFUSED SLOT_DISCARDED

# $(call eco2_collision,FILE LIST,LOG)
define eco2_collision
	$(call BENCH_SIM,$(1),flag_collision_tb,) > $(2) 2>&1; echo $$? > $(2).exit
	@grep -E '^(COLLISION|[A-Z_]+: (clear at )?event)' $(2) || true
endef

$(ECO2_COLLISION)/netlist.f: $(ECO1_CARRIER)/synth/synth.v $(ECO2_SOURCE)/ready $(ECO2_COLLISION_TB) $(CELL_MODELS)
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO2_SOURCE)/rtl/pusch_pkg.sv $< $(ECO2_COLLISION_TB) $(SIM_MODELS) $(CHECKS)/cells/*.v > $@

check-eco2-flag-collision: $(ECO2_COLLISION)/netlist.f
	$(call eco2_collision,$<,$(ECO2_COLLISION)/netlist.log)
	@if [ "$$(cat $(ECO2_COLLISION)/netlist.log.exit)" != 0 ] || ! grep -q '^COLLISION PASS' $(ECO2_COLLISION)/netlist.log; then \
	    echo "check-eco2-flag-collision: FAIL, $(ECO2_COLLISION)/netlist.log"; exit 1; fi
	@for flag in $(ECO2_COLLISION_SEEN); do grep -q "^$$flag: clear at event 0: " $(ECO2_COLLISION)/netlist.log \
	    || { echo "check-eco2-flag-collision: $$flag was not tried"; exit 1; }; done
	@echo "check-eco2-flag-collision: every STATUS flag keeps its event against a clear on the same edge"

# Bad case: the four flags' clear given priority in a copy of the partition
# RTL. Each flag must fail on the shared edge.
ECO2_CLEAR_WINS := $(ECO2_COLLISION)/clear_wins

check-eco2-flag-collision-fails: $(ECO2_SOURCE)/ready $(ECO2_COLLISION_TB) $(CELL_MODELS)
	@rm -rf $(ECO2_CLEAR_WINS) && mkdir -p $(ECO2_CLEAR_WINS)
	@cp -r $(ECO2_SOURCE)/rtl $(ECO2_CLEAR_WINS)/
	@sed -i -E 's/_flag( *)<= ([a-z_]+) \|\| \(([a-z_]+_flag) && !(clear_[a-z_]+)\);/_flag\1<= (\2 || \3) \&\& !\4;/' \
	    $(ECO2_CLEAR_WINS)/rtl/carrier_regs.sv
	@test "$$(grep -cE '_flag +<= \([a-z_]+ \|\| [a-z_]+_flag\) && !clear_' $(ECO2_CLEAR_WINS)/rtl/carrier_regs.sv)" = 4 \
	    || { echo "check-eco2-flag-collision-fails: the mutation did not reach the four flags"; exit 1; }
	@printf '%s\n' $(addprefix $(ECO2_CLEAR_WINS)/,$(call design_files,pusch_carrier)) $(ECO2_COLLISION_TB) \
	    $(SIM_MODELS) $(CELL_MODELS) > $(ECO2_CLEAR_WINS)/files.f
	$(call eco2_collision,$(ECO2_CLEAR_WINS)/files.f,$(ECO2_CLEAR_WINS)/collision.log)
	@if grep -q '^COLLISION PASS' $(ECO2_CLEAR_WINS)/collision.log \
	    || ! grep -q '^COLLISION FAIL [0-9]* errors' $(ECO2_CLEAR_WINS)/collision.log; then \
	    echo "check-eco2-flag-collision-fails: the clear-wins copy did not fail"; exit 1; fi
	@for flag in $(ECO2_COLLISION_SEEN); do \
	    grep -q "^COLLISION FAIL: $$flag: STATUS\[[0-3]\] reads 0 after a clear at event 0, expected 1" \
	        $(ECO2_CLEAR_WINS)/collision.log \
	    || { echo "check-eco2-flag-collision-fails: $$flag did not fail on the shared edge"; exit 1; }; done
	@if grep '^COLLISION FAIL:' $(ECO2_CLEAR_WINS)/collision.log | grep -vq 'at event 0'; then \
	    echo "check-eco2-flag-collision-fails: the copy failed at other offsets as well"; exit 1; fi
	@echo "check-eco2-flag-collision-fails: a clear that wins is caught on each of the four flags"

.PHONY: check-eco2-flag-collision check-eco2-flag-collision-fails

# ----------------------------------------------------------------------------
# Bad cases of the refused run
# ----------------------------------------------------------------------------
# $(call eco2_refused_fails,TARGET,FOLDER,RTL FOLDER,CASES,FAILED READS,SEEN)
# runs the refused run and wants BENCH FAIL at the reads FAILED READS only,
# with each line of SEEN.
define eco2_refused_fails
	$(call eco2_bench_list,$(3),$(2)/files.f)
	$(call BENCH_SIM,$(2)/files.f,pusch_tb,+test=refused +cases=$(strip $(4))) > $(2)/refused.log 2>&1; \
	    echo $$? > $(2)/refused.log.exit
	@grep -E '^BENCH' $(2)/refused.log || true
	@if grep -q '^BENCH PASS' $(2)/refused.log || ! grep -q '^BENCH FAIL [0-9]* errors in test refused' $(2)/refused.log; then \
	    echo "$(1): the refused run did not end in BENCH FAIL, $(2)/refused.log"; exit 1; fi
	@for line in $(6); do grep -q "$$line" $(2)/refused.log || { echo "$(1): missing '$$line'"; exit 1; }; done
	@if grep '^BENCH FAIL at' $(2)/refused.log | grep -vqE '$(strip $(5))'; then \
	    echo "$(1): the refused run failed on other checks as well"; exit 1; fi
endef

# The model counts the swap slot of a refused bundle as a discard. The
# expected counts of the refused run must follow it and fail.
ECO2_MODEL_BAD := $(ECO2_BENCH)/count_model
ECO2_MODEL_SEEN := 'APB read of 1454 gave 00000001, expected 00000002' \
                   'APB read of 2c54 gave 00000001, expected 00000002'

check-eco2-count-model-fails: $(ECO2_SOURCE)/ready $(ECO2_SOURCE)/cases.done
	@$(MAKE) --no-print-directory $(CELL_MODELS)
	@rm -rf $(ECO2_MODEL_BAD) && mkdir -p $(ECO2_MODEL_BAD)/cases
	@cp -r $(ECO2_SOURCE)/model $(ECO2_SOURCE)/tests $(ECO2_MODEL_BAD)/
	@sed -i 's/^            if rep > 0:$$/            if rep >= 0:/' $(ECO2_MODEL_BAD)/model/pusch_model.py
	@test "$$(grep -c '^            if rep >= 0:$$' $(ECO2_MODEL_BAD)/model/pusch_model.py)" = 1 \
	    || { echo "check-eco2-count-model-fails: the model mutation did not apply"; exit 1; }
	$(PYTHON) $(ECO2_MODEL_BAD)/tests/cases/gen_cases.py --out $(ECO2_MODEL_BAD)/cases refused > $(ECO2_MODEL_BAD)/cases.log
	$(call eco2_refused_fails,check-eco2-count-model-fails,$(ECO2_MODEL_BAD),$(ECO2_SOURCE)/rtl,\
	    $(ECO2_MODEL_BAD)/cases,APB read of [0-9a-f]{2}54 gave,$(ECO2_MODEL_SEEN))
	@echo "check-eco2-count-model-fails: the refused run takes its discard counts from the model"

# The count stops at 255 in a copy of the RTL, which the wrap must catch.
ECO2_WRAP_BAD  := $(ECO2_BENCH)/count_saturates
ECO2_WRAP_SEEN := 'APB read of 1c54 gave 000000ff, expected 00000000'

check-eco2-wrap-fails: $(ECO2_SOURCE)/ready $(ECO2_SOURCE)/cases.done
	@$(MAKE) --no-print-directory $(CELL_MODELS)
	@rm -rf $(ECO2_WRAP_BAD) && mkdir -p $(ECO2_WRAP_BAD)
	@cp -r $(ECO2_SOURCE)/rtl $(ECO2_WRAP_BAD)/
	@sed -i "s/discarded_count <= discarded_count + 8'd1;/discarded_count <= discarded_count + 8'(discarded_count != 8'hFF);/" \
	    $(ECO2_WRAP_BAD)/rtl/carrier_regs.sv
	@grep -q "8'(discarded_count != 8'hFF)" $(ECO2_WRAP_BAD)/rtl/carrier_regs.sv \
	    || { echo "check-eco2-wrap-fails: the RTL mutation did not apply"; exit 1; }
	$(call eco2_refused_fails,check-eco2-wrap-fails,$(ECO2_WRAP_BAD),$(ECO2_WRAP_BAD)/rtl,\
	    $(ECO2_SOURCE)/tests/cases,APB read of 1c54 gave,$(ECO2_WRAP_SEEN))
	@echo "check-eco2-wrap-fails: a count that saturates at 255 fails the refused run"

.PHONY: check-eco2-count-model-fails check-eco2-wrap-fails

# ----------------------------------------------------------------------------
# All
# ----------------------------------------------------------------------------
checks-eco2-bench: eco2-bench check-eco2-flag-collision check-eco2-flag-collision-fails \
    check-eco2-count-model-fails check-eco2-wrap-fails

.PHONY: checks-eco2-bench
