# Kushiro-IQC build: model checks, simulation, synthesis, layout and sign-off for both levels

BUILD_DIR ?= build
PYTHON ?= python3
SIGNOFF ?= signoff
LEVELS := iqc_branch iqc_top

# The change in metal only that puts RU_ID in PC_ID (release 1.3). Its level is release 1.2's top
# with the RTL, bench and model patched in a copy under the build folder (eco/ru_id).
ECO_LEVELS := iqc_top_ru_id
RU_ID_SRC = $(BUILD_DIR)/iqc_top_ru_id/src
iqc_top_ru_id_TOP := iqc_top
iqc_top_ru_id_RTL = $(addprefix $(RU_ID_SRC)/,$(iqc_top_RTL))
iqc_top_ru_id_RTL_INPUTS = $(iqc_top_RTL) eco/ru_id/ru_id.patch
iqc_top_ru_id_FUNC_SDC := eco/ru_id/iqc_top_ru_id.func.sdc
iqc_top_ru_id_BLACKBOXES := iqc_branch
iqc_top_ru_id_CLOCKS := core_clk ring_clk

# Speed grade 983 (release 1.4): both levels again at 1.016 ns. The modules keep their names, and
# the level names, build folders and sign-off configurations carry the grade.
GRADE_LEVELS := iqc_branch_983 iqc_top_983
iqc_branch_983_TOP := iqc_branch
iqc_top_983_TOP := iqc_top
iqc_branch_983_BASE_SETTINGS := flow/iqc_branch.tcl
iqc_top_983_BASE_SETTINGS := flow/iqc_top.tcl
iqc_top_983_PARTITION := iqc_branch_983
iqc_top_983_HANDOFF_CLOCK := 983.04 MHz, timed at 1.016 ns

.DEFAULT_GOAL := all

include flow/stamps.mk
include flow/kit/kit.mk
include tools/tools.mk
include flow/layout.mk
include flow/route.mk
include scripts/checks.mk
include flow/ru_id.mk
include flow/grade983.mk

all: final-iqc_branch final-iqc_top final-iqc_top_ru_id

# Reference model and its vectors
model-test:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/make_cases.py --check

cases:
	$(PYTHON) model/make_cases.py

# Unit benches
UNIT_BENCHES := $(wildcard tb/unit/run_*.sh)

unit:
	for script in $(UNIT_BENCHES); do bash $$script || exit 1; done

# Sign-off of the function: lock, design.json and the testbench on the RTL
function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench --out $(BUILD_DIR)/signoff/$*.function

# Mutant runs are many short simulations, so they take more cores than the layout tools.
MUTANT_JOBS ?= 8

mutants-%:
	$(SIGNOFF) run signoff/$*.toml --only mutants -j $(MUTANT_JOBS) --out $(BUILD_DIR)/signoff/$*.mutants

coverage-%:
	$(SIGNOFF) run signoff/$*.toml --only coverage -j $(THREADS) --out $(BUILD_DIR)/signoff/$*.coverage

# Mutants and coverage of a grade level with the locked bench at release 1.3's period
# Two runs of that bench fail at 1.016 ns by its own timing, and the mutant check then draws
# nothing (run record "Grade 983, first full pass"). These runs take the level's configuration
# with a design file whose core clock is 1.25 ns, under the name LEVEL_1250, so that the level's
# pending rows do not cover them.
$(BUILD_DIR)/signoff/%_1250.toml: signoff/%.toml designs/%_1250.json
	mkdir -p $(@D)
	sed 's#^design = "designs/$*.json"$$#design = "designs/$*_1250.json"#' $< > $@.tmp
	grep -q '^design = "designs/$*_1250.json"$$' $@.tmp || { echo "FAIL  $<: no design line to replace"; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

# Release 1.3's RU_ID tests on the grade's top: the bench and vectors of the patched copy
# (eco/ru_id) run on the grade's RTL, at 1.016 ns and at 1.25 ns
define ru_id_config_rule
$(BUILD_DIR)/signoff/iqc_top_983_ru_id$(1).toml: signoff/iqc_top_983.toml designs/iqc_top_983_ru_id$(1).json
	mkdir -p $$(@D)
	sed 's#^design = "designs/iqc_top_983.json"$$$$#design = "designs/iqc_top_983_ru_id$(1).json"#' $$< > $$@.tmp
	grep -q '^design = "designs/iqc_top_983_ru_id$(1).json"$$$$' $$@.tmp || { echo "FAIL  $$<: no design line to replace"; rm -f $$@.tmp; exit 1; }
	mv $$@.tmp $$@
endef

$(foreach suffix,_1016 _1250,$(eval $(call ru_id_config_rule,$(subst _1016,,$(suffix)))))

ru-id-983: $(RU_ID_SRC)/applied.txt $(BUILD_DIR)/signoff/iqc_top_983_ru_id.toml $(BUILD_DIR)/signoff/iqc_top_983_ru_id_1250.toml
	$(SIGNOFF) run $(BUILD_DIR)/signoff/iqc_top_983_ru_id.toml --only design,bench --out $(BUILD_DIR)/signoff/iqc_top_983_ru_id
	$(SIGNOFF) run $(BUILD_DIR)/signoff/iqc_top_983_ru_id_1250.toml --only design,bench --out $(BUILD_DIR)/signoff/iqc_top_983_ru_id_1250

# Named for each level, since make would otherwise take mutants-% before it makes the configuration
define check_1250_rule
mutants-1250-$(1): $(BUILD_DIR)/signoff/$(1)_1250.toml
	$$(SIGNOFF) run $$< --only mutants -j $$(MUTANT_JOBS) --out $$(BUILD_DIR)/signoff/$(1).mutants_1250

coverage-1250-$(1): $(BUILD_DIR)/signoff/$(1)_1250.toml
	$$(SIGNOFF) run $$< --only coverage -j $$(THREADS) --out $$(BUILD_DIR)/signoff/$(1).coverage_1250

.PHONY: mutants-1250-$(1) coverage-1250-$(1)
endef

$(foreach level,$(GRADE_LEVELS),$(eval $(call check_1250_rule,$(level))))

# Draft revision of the sign-off benches
# tb/revised holds the draft of the benches' next revision. Its runs take a level's configuration
# with a design file written here that names the draft in place of tb/, as trial runs and not as
# sign-off. NAME_1016 runs release 1.3's RTL at the grade's period, and NAME_983_1250 the grade's
# RTL at release 1.3's period. The configuration's file is named draft_NAME, so the open rows of
# signoff/pending, which describe the locked benches, do not apply to the draft.
DRAFT_DIR := $(BUILD_DIR)/draft
DRAFT_CHECKS := bench gatesim mutants coverage

define draft_design_rule
$(DRAFT_DIR)/$(1).json: $(2) scripts/draft_design.py $(wildcard tb/revised/*.sv)
	mkdir -p $$(@D)
	$$(PYTHON) scripts/draft_design.py $(2) $(3) > $$@.tmp
	mv $$@.tmp $$@
endef

define draft_rule
$(DRAFT_DIR)/draft_$(1).toml: $(2) $(DRAFT_DIR)/$(1).json
	sed 's#^design = "$(3)"$$$$#design = "$(DRAFT_DIR)/$(1).json"#' $(2) > $$@.tmp
	grep -q '^design = "$(DRAFT_DIR)/$(1).json"$$$$' $$@.tmp || { echo "FAIL  $(2): no design line to replace"; rm -f $$@.tmp; exit 1; }
	mv $$@.tmp $$@

$(foreach check,$(DRAFT_CHECKS),draft-$(check)-$(1)): draft-%-$(1): $(DRAFT_DIR)/draft_$(1).toml
	$$(SIGNOFF) run $$< --only $$* -j $$(if $$(filter mutants,$$*),$$(MUTANT_JOBS),$$(THREADS)) --out $(DRAFT_DIR)/$(1).$$*

.PHONY: $(foreach check,$(DRAFT_CHECKS),draft-$(check)-$(1))
endef

$(eval $(call draft_design_rule,iqc_branch,designs/iqc_branch.json,))
$(eval $(call draft_rule,iqc_branch,signoff/iqc_branch.toml,designs/iqc_branch.json))
$(eval $(call draft_design_rule,iqc_top,designs/iqc_top.json,))
$(eval $(call draft_rule,iqc_top,signoff/iqc_top.toml,designs/iqc_top.json))
$(eval $(call draft_design_rule,iqc_branch_983,designs/iqc_branch_983.json,))
$(eval $(call draft_rule,iqc_branch_983,signoff/iqc_branch_983.toml,designs/iqc_branch_983.json))
$(eval $(call draft_design_rule,iqc_top_983,designs/iqc_top_983.json,))
$(eval $(call draft_rule,iqc_top_983,signoff/iqc_top_983.toml,designs/iqc_top_983.json))
$(eval $(call draft_design_rule,iqc_branch_1016,designs/iqc_branch.json,--period 1.016))
$(eval $(call draft_rule,iqc_branch_1016,signoff/iqc_branch.toml,designs/iqc_branch.json))
$(eval $(call draft_design_rule,iqc_top_1016,designs/iqc_top.json,--period 1.016))
$(eval $(call draft_rule,iqc_top_1016,signoff/iqc_top.toml,designs/iqc_top.json))
$(eval $(call draft_design_rule,iqc_branch_983_1250,designs/iqc_branch_983.json,--period 1.25))
$(eval $(call draft_rule,iqc_branch_983_1250,signoff/iqc_branch_983.toml,designs/iqc_branch_983.json))
$(eval $(call draft_design_rule,iqc_top_983_1250,designs/iqc_top_983.json,--period 1.25))
$(eval $(call draft_rule,iqc_top_983_1250,signoff/iqc_top_983.toml,designs/iqc_top_983.json))

# Release 1.3's RU_ID patch made again on the draft, applied to a copy whose benches are the draft's
# The copy's RTL must equal that of the RU_ID copy, so that its synthesis and equivalence stand.
DRAFT_RU_ID_PATCH := eco/ru_id/ru_id.revised.patch
DRAFT_RU_ID_SRC := $(DRAFT_DIR)/ru_id/src

$(DRAFT_RU_ID_SRC)/applied.txt: $(RU_ID_BASE_FILES) $(wildcard tb/revised/*.sv) $(DRAFT_RU_ID_PATCH) $(RU_ID_CASES)
	rm -rf $(DRAFT_RU_ID_SRC)
	mkdir -p $(DRAFT_RU_ID_SRC)/tests
	cp -r rtl tb model $(DRAFT_RU_ID_SRC)/
	cp tb/revised/*.sv $(DRAFT_RU_ID_SRC)/tb/
	cp -r tests/cases $(DRAFT_RU_ID_SRC)/tests/
	$(call apply_patch,$(DRAFT_RU_ID_PATCH),$(DRAFT_RU_ID_SRC),$(DRAFT_DIR)/ru_id/patch.log)
	$(if $(RU_ID_CASES),cp $(RU_ID_CASES) $(DRAFT_RU_ID_SRC)/tests/cases/)
	touch $@

RU_ID_RTL_NAMES := $(shell sed -n 's#^ *"build/iqc_top_ru_id/src/rtl/\([^"]*\)",*$$#\1#p' designs/iqc_top_ru_id.json)

draft-ru-id-rtl: $(DRAFT_RU_ID_SRC)/applied.txt $(RU_ID_SRC)/applied.txt
	test -n "$(RU_ID_RTL_NAMES)"
	for name in $(RU_ID_RTL_NAMES); do cmp $(RU_ID_SRC)/rtl/$$name $(DRAFT_RU_ID_SRC)/rtl/$$name || exit 1; done
	diff -r $(RU_ID_SRC)/model $(DRAFT_RU_ID_SRC)/model
	@echo "draft-ru-id-rtl: $(words $(RU_ID_RTL_NAMES)) RTL files and the model equal the RU_ID copy's"

$(DRAFT_DIR)/iqc_top_ru_id.json: designs/iqc_top_ru_id.json scripts/draft_design.py $(DRAFT_RU_ID_SRC)/applied.txt
	mkdir -p $(@D)
	$(PYTHON) scripts/draft_design.py $< --locked build/iqc_top_ru_id/src/tb --revised $(DRAFT_RU_ID_SRC)/tb > $@.tmp
	mv $@.tmp $@

$(eval $(call draft_rule,iqc_top_ru_id,signoff/iqc_top_ru_id.toml,designs/iqc_top_ru_id.json))

.PHONY: draft-ru-id-rtl

# Proofs of tb/formal, and the carry-over proof without its spacing rule, which must fail
proofs:
	PROOF_BUILD=$(abspath $(BUILD_DIR)/formal) sh tb/formal/run_proofs.sh

proofs-broken:
	PROOF_BUILD=$(abspath $(BUILD_DIR)/formal) sh tb/formal/run_proofs.sh --broken

.PHONY: proofs proofs-broken

# Input traces of the locked benches and the draft, run by run on release 1.3's RTL at 1.25 ns.
# A monitor beside the bench writes the core-side inputs at every core edge, and a draft run must
# drive the same ones as the locked run up to the edge where the locked test returns. The
# simulator exits 0 on a bench that prints BENCH FAIL, so the comparison reads each log.
TRACE_DIR := $(DRAFT_DIR)/trace
TRACE_PERIOD_NS := 1.25
trace_runs = $(shell $(PYTHON) scripts/compare_traces.py --list --design designs/$(1).json)
trace_files = $($(1)_RTL) $(wildcard sim/models/*.sv)

define trace_rule
draft-trace-$(1): $$(call trace_files,$(1)) tb/$(1)_tb.sv tb/revised/$(1)_tb.sv tb/trace/$(1)_trace.sv \
		scripts/compare_traces.py
	rm -rf $(TRACE_DIR)/$(1)
	mkdir -p $(TRACE_DIR)/$(1)/locked $(TRACE_DIR)/$(1)/draft
	for run in $$(call trace_runs,$(1)); do \
		for side in locked draft; do \
			bench=tb; test $$$$side = draft && bench=tb/revised; \
			$$(SIM_RTL) $$(call trace_files,$(1)) $$$$bench/iqc_tb_pkg.sv $$$$bench/$(1)_tb.sv tb/trace/$(1)_trace.sv \
			$$(call sim_tops,$(1)_tb $(1)_trace) +$$$$(echo $$$$run | sed 's/,/ +/g') +period_ns=$(TRACE_PERIOD_NS) \
			+trace=$(TRACE_DIR)/$(1)/$$$$side/$$$$run.trace > $(TRACE_DIR)/$(1)/$$$$side/$$$$run.log 2>&1; \
		done; \
	done
	$$(PYTHON) scripts/compare_traces.py $(TRACE_DIR)/$(1) --design designs/$(1).json

.PHONY: draft-trace-$(1)
endef

$(eval $(call trace_rule,iqc_branch))
$(eval $(call trace_rule,iqc_top))

# The RU_ID copy's locked bench against the draft's RU_ID copy, on the RU_ID RTL with its vectors
draft-trace-iqc_top_ru_id: $(RU_ID_SRC)/applied.txt $(DRAFT_RU_ID_SRC)/applied.txt tb/trace/iqc_top_trace.sv \
		scripts/compare_traces.py
	rm -rf $(TRACE_DIR)/iqc_top_ru_id
	mkdir -p $(TRACE_DIR)/iqc_top_ru_id/locked $(TRACE_DIR)/iqc_top_ru_id/draft
	for run in $(call trace_runs,iqc_top_ru_id); do \
		for side in locked draft; do \
			source=$(RU_ID_SRC); test $$side = draft && source=$(DRAFT_RU_ID_SRC); \
			$(SIM_RTL) $(iqc_top_ru_id_RTL) $(wildcard sim/models/*.sv) $$source/tb/iqc_tb_pkg.sv $$source/tb/iqc_top_tb.sv \
			tb/trace/iqc_top_trace.sv $(call sim_tops,iqc_top_tb iqc_top_trace) +$$(echo $$run | sed 's/,/ +/g') \
			+period_ns=$(TRACE_PERIOD_NS) +cases=$$source/tests/cases \
			+trace=$(TRACE_DIR)/iqc_top_ru_id/$$side/$$run.trace > $(TRACE_DIR)/iqc_top_ru_id/$$side/$$run.log 2>&1; \
		done; \
	done
	$(PYTHON) scripts/compare_traces.py $(TRACE_DIR)/iqc_top_ru_id --design designs/iqc_top_ru_id.json

draft-trace: draft-trace-iqc_branch draft-trace-iqc_top draft-trace-iqc_top_ru_id

# The comparison must fail on a copy of the locked partition bench whose core reset in mid-traffic
# comes one cycle later
draft-trace-fail: $(call trace_files,iqc_branch) tb/iqc_branch_tb.sv tb/trace/iqc_branch_trace.sv scripts/compare_traces.py
	rm -rf $(TRACE_DIR)/shifted
	mkdir -p $(TRACE_DIR)/shifted/locked $(TRACE_DIR)/shifted/draft $(TRACE_DIR)/shifted/bench
	sed '0,/core_cycles(150);/s//core_cycles(151);/' tb/iqc_branch_tb.sv > $(TRACE_DIR)/shifted/bench/iqc_branch_tb.sv
	! cmp -s tb/iqc_branch_tb.sv $(TRACE_DIR)/shifted/bench/iqc_branch_tb.sv
	for side in locked draft; do \
		bench=tb/iqc_branch_tb.sv; test $$side = draft && bench=$(TRACE_DIR)/shifted/bench/iqc_branch_tb.sv; \
		$(SIM_RTL) $(call trace_files,iqc_branch) tb/iqc_tb_pkg.sv $$bench tb/trace/iqc_branch_trace.sv \
		$(call sim_tops,iqc_branch_tb iqc_branch_trace) +test=resets +seed=1 +period_ns=$(TRACE_PERIOD_NS) \
		+trace=$(TRACE_DIR)/shifted/$$side/test=resets,seed=1.trace > $(TRACE_DIR)/shifted/$$side/test=resets,seed=1.log 2>&1; \
	done
	$(PYTHON) scripts/compare_traces.py $(TRACE_DIR)/shifted --runs test=resets,seed=1 > $(TRACE_DIR)/shifted/compare.txt; \
	cat $(TRACE_DIR)/shifted/compare.txt; \
	grep -q '^FAIL  test=resets,seed=1: first difference at edge' $(TRACE_DIR)/shifted/compare.txt

# The draft's own checks on broken copies, at 1.016 ns on the grade's partition RTL: the burst
# meant for edge 3 after a core release queued one cycle late, and the transfer sweep without
# step 40. Each target passes only when its run fails on the check that it plants against.
BROKEN_DIR := $(DRAFT_DIR)/broken
BROKEN_FILES = $(iqc_branch_983_RTL) $(wildcard sim/models/*.sv) tb/revised/iqc_tb_pkg.sv

define broken_rule
draft-$(1)-fail: $$(BROKEN_FILES) tb/revised/iqc_branch_tb.sv
	rm -rf $(BROKEN_DIR)/$(1)
	mkdir -p $(BROKEN_DIR)/$(1)
	sed '$(2)' tb/revised/iqc_branch_tb.sv > $(BROKEN_DIR)/$(1)/iqc_branch_tb.sv
	! cmp -s tb/revised/iqc_branch_tb.sv $(BROKEN_DIR)/$(1)/iqc_branch_tb.sv
	$$(SIM_RTL) $$(BROKEN_FILES) $(BROKEN_DIR)/$(1)/iqc_branch_tb.sv $$(call sim_tops,iqc_branch_tb) $(3) \
	+period_ns=1.016 > $(BROKEN_DIR)/$(1)/run.log 2>&1; \
	grep -E '^(ERROR|BENCH|transfer)' $(BROKEN_DIR)/$(1)/run.log | head -8; \
	grep -q '$(4)' $(BROKEN_DIR)/$(1)/run.log \
	&& test "$$$$(grep -E '^BENCH (PASS|FAIL)' $(BROKEN_DIR)/$(1)/run.log | tail -1)" = "BENCH FAIL"

.PHONY: draft-$(1)-fail
endef

$(eval $(call broken_rule,slip,s/queue_deferred(1);/queue_deferred(2);/,+test=resets +seed=1,the burst meant for edge 3 after the release had not started by then))
$(eval $(call broken_rule,skip,s/for (int k = 0; k < offsets; k++) begin/for (int k = 0; k < offsets; k = k + ((k == 39) ? 2 : 1)) begin/,+test=transfer,transfer core: no reset start in cycle 40$$$$))

.PHONY: draft-trace draft-trace-fail draft-trace-iqc_top_ru_id

# Survivor 101 of release 1.3's top, in u_branch4 alone of a copy of the RTL: busy of the history
# control held high through next_pending, so that branch's gate never closes. The target passes
# only when the draft's gate run fails on it and every other run passes. The copy picks the
# instance by its path in the testbench, which the RTL itself may not do.
SURVIVOR_101_DIR := $(DRAFT_DIR)/survivor101
SURVIVOR_101_INSTANCE := iqc_top_tb.dut.u_branch4.u_front.u_history

$(SURVIVOR_101_DIR)/draft_iqc_top.toml: $(DRAFT_DIR)/draft_iqc_top.toml $(DRAFT_DIR)/iqc_top.json $(iqc_top_RTL)
	rm -rf $(@D)
	mkdir -p $(@D)/rtl
	cp $(iqc_top_RTL) $(@D)/rtl/
	sed -i 's/^  assign busy = next_pending | swap_now/  logic planted;\n  initial planted = $$sformatf("%m") == "$(SURVIVOR_101_INSTANCE)";\n  assign busy = (next_pending | planted) | swap_now/' \
		$(@D)/rtl/iqc_history_ctrl.sv
	grep -q '(next_pending | planted) | swap_now' $(@D)/rtl/iqc_history_ctrl.sv || { echo "FAIL  rtl/iqc_history_ctrl.sv: no busy line to plant the mutant in"; exit 1; }
	sed 's#"rtl/#"$(@D)/rtl/#' $(DRAFT_DIR)/iqc_top.json > $(@D)/iqc_top.json
	sed 's#^design = "$(DRAFT_DIR)/iqc_top.json"$$#design = "$(@D)/iqc_top.json"#' $(DRAFT_DIR)/draft_iqc_top.toml > $@.tmp
	grep -q '^design = "$(@D)/iqc_top.json"$$' $@.tmp || { echo "FAIL  $(DRAFT_DIR)/draft_iqc_top.toml: no design line to replace"; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

draft-survivor101-iqc_top: $(SURVIVOR_101_DIR)/draft_iqc_top.toml
	$(SIGNOFF) run $< --only bench -j $(THREADS) --out $(SURVIVOR_101_DIR)/bench > $(SURVIVOR_101_DIR)/bench.log 2>&1; \
	grep -E '^(PASS|FAIL|OPEN) |^ +fail ' $(SURVIVOR_101_DIR)/bench.log | cut -c1-200; \
	test "$$(grep -c '^ *fail ' $(SURVIVOR_101_DIR)/bench.log)" -eq 1 \
	&& grep -q '^ *fail run/test=gate: .*branch 4 ' $(SURVIVOR_101_DIR)/bench.log

.PHONY: draft-survivor101-iqc_top

# Early sign-off: constraints and taps on the placed partition, constraints on the top's netlist
early-iqc_branch: $(BUILD_DIR)/iqc_branch/place/place.odb
	$(SIGNOFF) run signoff/iqc_branch.toml --early $(BUILD_DIR)/iqc_branch/place/place.def

early-iqc_top: $(BUILD_DIR)/iqc_top/synth/synth.v
	$(SIGNOFF) run signoff/iqc_top.toml --early $(BUILD_DIR)/iqc_top/synth/synth.v

early-iqc_top_ru_id: $(BUILD_DIR)/iqc_top_ru_id/synth/synth.v
	$(SIGNOFF) run signoff/iqc_top_ru_id.toml --early $(BUILD_DIR)/iqc_top_ru_id/synth/synth.v

# Whole sign-off of each level
# The run's figures go to runs/signoff.csv. The command exits 0 on OPEN and PARTIAL as well, so the
# verdict line decides.
signoff-%:
	mkdir -p $(BUILD_DIR)/signoff
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --record 2>&1 | tee $(BUILD_DIR)/signoff/$*.log
	grep '^SIGNOFF ' $(BUILD_DIR)/signoff/$*.log | tail -1 | grep -q '^SIGNOFF PASS'

# Release run of each level, on the build that the whole sign-off judged
# A run empties its folder, so the release run has one of its own and leaves the whole run's
# report, which the top's level check and the hand-off read, as it was.
release-%:
	mkdir -p $(BUILD_DIR)/signoff
	$(SIGNOFF) run signoff/$*.toml --release -j $(THREADS) --out $(BUILD_DIR)/signoff/$*.release \
	2>&1 | tee $(BUILD_DIR)/signoff/$*.release.log
	grep '^SIGNOFF ' $(BUILD_DIR)/signoff/$*.release.log | tail -1 | grep -q '^SIGNOFF PASS'

release: release-iqc_branch release-iqc_top release-iqc_top_ru_id

# Excerpts in runs/, cut from the logs of the whole and the release runs of one release
# Release 1.4 adds the grade's levels (RELEASE_1.4_LEVELS, below).
signoff-excerpts:
	$(if $(RELEASE),,$(error RELEASE, the version whose build this is, is not set))
	for level in $(or $(RELEASE_$(RELEASE)_LEVELS),$(LEVELS) $(ECO_LEVELS)); do \
		tclsh scripts/signoff_excerpt.tcl $$level $(BUILD_DIR)/signoff/$$level.log \
		$(BUILD_DIR)/signoff/$$level.release.log runs/signoff-$(RELEASE)-$$level.txt || exit 1; \
	done

# Steps of ci and signoff
# Each step is a make of its own. Every step runs, and the last line counts them.
define run_steps
passed=0; failed=0; \
for step in $(1); do \
	echo "=== $$step"; start=$$(date +%s); \
	if $(MAKE) --no-print-directory $(2) $$step; then \
		passed=$$((passed + 1)); echo "=== $$step passed in $$(( $$(date +%s) - start )) s"; \
	else \
		failed=$$((failed + 1)); echo "=== $$step FAILED in $$(( $$(date +%s) - start )) s"; \
	fi; \
done; \
echo "$$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

# The draft revision of the sign-off benches on RTL: every run at both grade levels and on release
# 1.3's three levels, the input traces against the locked benches, and the broken copies and the
# planted survivor, each of which must fail
DRAFT_CI_STEPS := draft-bench-iqc_branch_983 draft-bench-iqc_top_983 draft-bench-iqc_branch draft-bench-iqc_top \
	draft-bench-iqc_top_ru_id draft-ru-id-rtl draft-trace draft-trace-fail draft-slip-fail draft-skip-fail \
	draft-survivor101-iqc_top

# Speed grade 983 in CI: function of both levels, their mutants and coverage with the bench at
# 1.25 ns, the partition through placement with its floorplan check and equivalence, the early
# sign-off of both levels, the top's four-state run, release 1.3's RU_ID tests on the grade's
# top, the lockstep runs against release 1.3, the reset sweeps on the RTL, the proofs with the
# broken carry-over proof, and the draft benches on RTL
GRADE_CI_STEPS := function-iqc_branch_983 function-iqc_top_983 mutants-1250-iqc_branch_983 mutants-1250-iqc_top_983 \
	coverage-1250-iqc_branch_983 coverage-1250-iqc_top_983 place-iqc_branch_983 check-floorplan-iqc_branch_983 \
	equiv-place-iqc_branch_983 early-iqc_branch_983 synth-iqc_top_983 equiv-iqc_top_983 early-iqc_top_983 \
	xcheck-iqc_top_983 ru-id-983 lockstep reset-step-iqc_branch_983-rtl reset-step-iqc_top_983-rtl reset-step-skip \
	proofs proofs-broken $(DRAFT_CI_STEPS)


# Continuous integration: function, mutants and coverage at both levels, the four-state reset run,
# the partition through placement with its floorplan check and the equivalence of its netlist,
# the top's synthesis and its equivalence, and the early sign-off of both levels; then the same
# for the RU_ID change on its patched copy: the model's vectors, function, mutants, coverage, the
# four-state run, synthesis, equivalence and early sign-off; and speed grade 983's steps above
CI_STEPS := model-test function-iqc_branch function-iqc_top mutants-iqc_branch mutants-iqc_top \
	coverage-iqc_branch coverage-iqc_top xcheck place-iqc_branch check-floorplan-iqc_branch \
	equiv-place-iqc_branch early-iqc_branch synth-iqc_top equiv-iqc_top early-iqc_top \
	model-test-ru_id function-iqc_top_ru_id mutants-iqc_top_ru_id coverage-iqc_top_ru_id xcheck-iqc_top_ru_id \
	synth-iqc_top_ru_id equiv-iqc_top_ru_id early-iqc_top_ru_id \
	$(GRADE_CI_STEPS)

ci:
	+@$(call run_steps,$(CI_STEPS))

# Sign-off: both levels to GDS through the ECO round, the partition's whole sign-off, then the
# top's on the partition's views and report, then our own checks on the final layouts; then the
# RU_ID change on release 1.2's top, its whole sign-off, the partition's gate runs and proofs on
# its patched copy, and our own checks of it
SIGNOFF_STEPS := final-iqc_top signoff-iqc_branch signoff-iqc_top $(CHECKS) \
	final-iqc_top_ru_id signoff-iqc_top_ru_id gate-ru_id proofs-ru_id $(patsubst check-%,eco-check-%,$(ECO_CHECKS))

# One own check of the RU_ID change, as a step of its own
eco-check-%:
	$(MAKE) --no-print-directory CHECK_TOP=iqc_top_ru_id CHECK_STAGE=final check-$*

signoff:
	+@$(call run_steps,$(SIGNOFF_STEPS),CHECK_STAGE=final)

# Speed grade 983: both levels to GDS, the partition's whole sign-off and the top's, then our own
# checks of both grade levels on their final layouts, the reset sweeps on RTL and netlists,
# release 1.3's RU_ID tests on the grade's top and the lockstep runs
GRADE_CHECKS := check-scan-shift-iqc_branch_983 check-scan-shift-iqc_top_983 check-layout-iqc_branch_983 \
	check-layout-iqc_top_983 check-utilization-iqc_branch_983 check-utilization-iqc_top_983 \
	check-clock-arrival-iqc_branch_983 check-clock-arrival-flat check-flat-timing check-ir-split check-idle-power \
	check-top-power check-rc-fit-iqc_branch_983 check-rc-fit-iqc_top_983 check-stage-margins-iqc_branch_983 \
	check-stage-margins-iqc_top_983 check-spares-iqc_top_983
GRADE_STEPS := final-iqc_top_983 signoff-iqc_branch_983 signoff-iqc_top_983 \
	$(patsubst check-%,grade-check-%,$(GRADE_CHECKS)) reset-step reset-step-skip ru-id-983 lockstep

# The bound on the top's own power at full load is release 1.3's 8.407 mW, scaled by 983.04/800,
# plus 10%, as the limits take the power of both levels.
GRADE_TOP_POWER_MAX_MW := 11.36

# One own check of the grade, as a step of its own
grade-check-%:
	$(MAKE) --no-print-directory CHECK_TOP=iqc_top_983 CHECK_STAGE=final TOP_POWER_MAX_MW=$(GRADE_TOP_POWER_MAX_MW) check-$*

grade983:
	+@$(call run_steps,$(GRADE_STEPS),CHECK_STAGE=final)

# Release 1.4: release 1.3's three levels beside speed grade 983's two
# Every step of make signoff and make grade983, then the release run of all five levels on the
# same build, then the hand-offs of release 1.3's top and the grade's top, each with its read-back.
RELEASE_1.4_LEVELS := $(LEVELS) $(ECO_LEVELS) $(GRADE_LEVELS)
RELEASE_STEPS := $(SIGNOFF_STEPS) $(GRADE_STEPS) $(addprefix release-,$(RELEASE_1.4_LEVELS)) \
	handoff-iqc_top_ru_id handoff-readback-iqc_top_ru_id handoff-iqc_top_983 handoff-readback-iqc_top_983

release-1.4:
	+@$(call run_steps,$(RELEASE_STEPS),CHECK_STAGE=final)

# Take a build folder made before the stamps existed as built from this checkout: every stamp is
# written and dated 1970, so only a later change of an input rebuilds.
adopt-build: $(STAMPS)
	touch -d @0 $(STAMPS)

clean:
	rm -rf $(BUILD_DIR)/*

.PHONY: all model-test cases unit ci signoff grade983 release-1.4 ru-id-983 release signoff-excerpts adopt-build clean early-iqc_branch \
	early-iqc_top early-iqc_top_ru_id
