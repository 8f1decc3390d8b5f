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
	$(PYTHON) model/make_latency_case.py --check
	$(PYTHON) model/make_contention_case.py --check

cases:
	$(PYTHON) model/make_cases.py

# Unit benches
UNIT_BENCHES := $(wildcard tb/unit/run_*.sh)

# Block latency and burst FIFO peaks around short malformed bursts, at every TAPS in LATENCY_TAPS,
# on the RTL that each of LATENCY_DESIGNS lists (both releases' partitions)
LATENCY_TAPS ?= 31 27 23 19
LATENCY_DESIGNS ?= designs/iqc_branch.json designs/iqc_branch_983.json
LATENCY_SIM_RUN = $(SIM_RTL) $(call sim_tops,iqc_latency_tb iqc_latency_fifo_probe)
LATENCY_SIM_RUN_TAPS = $(LATENCY_SIM_RUN) $(call sim_defines,IQC_LATENCY_TAPS=$$TAPS)

# Block buffer and output queue under crowded traffic, and enable writes timed against the gate,
# on both partitions at their own core periods
CONTENTION_SIM_RUN = $(SIM_RTL) $(call sim_tops,iqc_contention_tb)

# Every script runs, so that one failing bench hides none of the others
unit:
	status=0; for script in $(UNIT_BENCHES); do SIM_RUN='$(LATENCY_SIM_RUN)' SIM_RUN_TAPS='$(LATENCY_SIM_RUN_TAPS)' \
		CONTENTION_SIM_RUN='$(CONTENTION_SIM_RUN)' bash $$script || status=1; done; exit $$status

contention:
	CONTENTION_SIM_RUN='$(CONTENTION_SIM_RUN)' CONTENTION_BUILD=$(abspath $(BUILD_DIR))/contention \
		bash tb/unit/run_contention.sh

latency-malformed:
	status=0; for design in $(LATENCY_DESIGNS); do \
		SIM_RUN='$(LATENCY_SIM_RUN)' SIM_RUN_TAPS='$(LATENCY_SIM_RUN_TAPS)' LATENCY_DESIGN=$$design LATENCY_BUILD=$(abspath $(BUILD_DIR))/latency/$$(basename $$design .json) \
		bash tb/unit/run_latency_malformed.sh $(LATENCY_TAPS) || status=1; \
	done; exit $$status

# Sign-off of the function: lock, design.json and the testbench on the RTL
function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench --out $(BUILD_DIR)/signoff/$*.function

# Mutant runs are many short simulations, so they take more cores than the layout tools.
MUTANT_JOBS ?= 8

mutants-%:
	$(SIGNOFF) run signoff/$*.toml --only mutants -j $(MUTANT_JOBS) --out $(BUILD_DIR)/signoff/$*.mutants

coverage-%:
	$(SIGNOFF) run signoff/$*.toml --only coverage -j $(THREADS) --out $(BUILD_DIR)/signoff/$*.coverage

# Release 1.3's RU_ID tests on the grade's top: the bench and vectors of the patched copy
# (eco/ru_id) run on the grade's RTL at 1.016 ns
$(BUILD_DIR)/signoff/iqc_top_983_ru_id.toml: signoff/iqc_top_983.toml designs/iqc_top_983_ru_id.json
	mkdir -p $(@D)
	sed 's#^design = "designs/iqc_top_983.json"$$#design = "designs/iqc_top_983_ru_id.json"#' $< > $@.tmp
	grep -q '^design = "designs/iqc_top_983_ru_id.json"$$' $@.tmp || { echo "FAIL  $<: no design line to replace"; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

ru-id-983: $(RU_ID_SRC)/applied.txt $(BUILD_DIR)/signoff/iqc_top_983_ru_id.toml
	$(SIGNOFF) run $(BUILD_DIR)/signoff/iqc_top_983_ru_id.toml --only design,bench --out $(BUILD_DIR)/signoff/iqc_top_983_ru_id

# Proofs of tb/formal, and the carry-over proof without its spacing rule, which must fail
proofs:
	PROOF_BUILD=$(abspath $(BUILD_DIR)/formal) sh tb/formal/run_proofs.sh

proofs-broken:
	PROOF_BUILD=$(abspath $(BUILD_DIR)/formal) sh tb/formal/run_proofs.sh --broken

.PHONY: ru-id-983 proofs proofs-broken

# Input traces of the sign-off benches against a revision of them, for the next revision of the lock
# A monitor beside the bench writes the core-side inputs at every core edge, run by run on release
# 1.3's RTL at 1.25 ns. Each run of the revision in REVISION must drive the same inputs as the
# bench in tb/ up to the edge where the tb/ run's test returns. The simulator exits 0 on a bench
# that prints BENCH FAIL, so the comparison reads each log. Not part of CI.
TRACE_DIR := $(BUILD_DIR)/trace
TRACE_PERIOD_NS := 1.25
trace_runs = $(shell $(PYTHON) scripts/compare_traces.py --list --design designs/$(1).json)
trace_files = $($(1)_RTL) $(wildcard sim/models/*.sv)

define trace_rule
trace-$(1): $$(call trace_files,$(1)) tb/$(1)_tb.sv tb/trace/$(1)_trace.sv scripts/compare_traces.py
	$$(if $$(REVISION),,$$(error REVISION, the folder of the revised benches, is not set))
	rm -rf $(TRACE_DIR)/$(1)
	mkdir -p $(TRACE_DIR)/$(1)/locked $(TRACE_DIR)/$(1)/draft
	for run in $$(call trace_runs,$(1)); do \
		for side in locked draft; do \
			bench=tb; test $$$$side = draft && bench=$$(REVISION); \
			$$(SIM_RTL) $$(call trace_files,$(1)) $$$$bench/iqc_tb_pkg.sv $$$$bench/$(1)_tb.sv tb/trace/$(1)_trace.sv \
			$$(call sim_tops,$(1)_tb $(1)_trace) +$$$$(echo $$$$run | sed 's/,/ +/g') +period_ns=$(TRACE_PERIOD_NS) \
			+trace=$(TRACE_DIR)/$(1)/$$$$side/$$$$run.trace > $(TRACE_DIR)/$(1)/$$$$side/$$$$run.log 2>&1; \
		done; \
	done
	$$(PYTHON) scripts/compare_traces.py $(TRACE_DIR)/$(1) --design designs/$(1).json

.PHONY: trace-$(1)
endef

$(eval $(call trace_rule,iqc_branch))
$(eval $(call trace_rule,iqc_top))

# The comparison must fail on a copy of the partition bench whose core reset in mid-traffic comes
# one cycle later
trace-fail: $(call trace_files,iqc_branch) tb/iqc_branch_tb.sv tb/trace/iqc_branch_trace.sv scripts/compare_traces.py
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

# The sign-off bench's own timing checks on broken copies, at 1.016 ns on the grade's partition
# RTL: the burst meant for edge 3 after a core release queued one cycle late, and the transfer
# sweep without step 40. Each target passes only when its run fails on the check that it plants
# against. Not part of CI.
BROKEN_DIR := $(BUILD_DIR)/broken
BROKEN_FILES = $(iqc_branch_983_RTL) $(wildcard sim/models/*.sv) tb/iqc_tb_pkg.sv

define broken_rule
bench-$(1)-fail: $$(BROKEN_FILES) tb/iqc_branch_tb.sv
	rm -rf $(BROKEN_DIR)/$(1)
	mkdir -p $(BROKEN_DIR)/$(1)
	sed '$(2)' tb/iqc_branch_tb.sv > $(BROKEN_DIR)/$(1)/iqc_branch_tb.sv
	! cmp -s tb/iqc_branch_tb.sv $(BROKEN_DIR)/$(1)/iqc_branch_tb.sv
	$$(SIM_RTL) $$(BROKEN_FILES) $(BROKEN_DIR)/$(1)/iqc_branch_tb.sv $$(call sim_tops,iqc_branch_tb) $(3) \
	+period_ns=1.016 > $(BROKEN_DIR)/$(1)/run.log 2>&1; \
	grep -E '^(ERROR|BENCH|transfer)' $(BROKEN_DIR)/$(1)/run.log | head -8; \
	grep -q '$(4)' $(BROKEN_DIR)/$(1)/run.log \
	&& test "$$$$(grep -E '^BENCH (PASS|FAIL)' $(BROKEN_DIR)/$(1)/run.log | tail -1)" = "BENCH FAIL"

.PHONY: bench-$(1)-fail
endef

$(eval $(call broken_rule,slip,s/queue_deferred(1);/queue_deferred(2);/,+test=resets +seed=1,the burst meant for edge 3 after the release had not started by then))
$(eval $(call broken_rule,skip,s/for (int k = 0; k < offsets; k++) begin/for (int k = 0; k < offsets; k = k + ((k == 39) ? 2 : 1)) begin/,+test=transfer,transfer core: no reset start in cycle 40$$$$))

.PHONY: trace-fail

# Survivor 101 of release 1.3's top, in u_branch4 alone of a copy of the RTL: busy of the history
# control held high through next_pending, so that branch's gate never closes. The target passes
# only when the bench's gate run fails on it and every other run passes. The copy picks the
# instance by its path in the testbench, which the RTL itself may not do. Not part of CI.
SURVIVOR_101_DIR := $(BUILD_DIR)/survivor101
SURVIVOR_101_INSTANCE := iqc_top_tb.dut.u_branch4.u_front.u_history

$(SURVIVOR_101_DIR)/iqc_top.toml: signoff/iqc_top.toml designs/iqc_top.json $(iqc_top_RTL)
	rm -rf $(@D)
	mkdir -p $(@D)/rtl
	cp $(iqc_top_RTL) $(@D)/rtl/
	sed -i 's/^  assign busy = next_pending | swap_now/  logic planted;\n  initial planted = $$sformatf("%m") == "$(SURVIVOR_101_INSTANCE)";\n  assign busy = (next_pending | planted) | swap_now/' \
		$(@D)/rtl/iqc_history_ctrl.sv
	grep -q '(next_pending | planted) | swap_now' $(@D)/rtl/iqc_history_ctrl.sv || { echo "FAIL  rtl/iqc_history_ctrl.sv: no busy line to plant the mutant in"; exit 1; }
	sed 's#"rtl/#"$(@D)/rtl/#' designs/iqc_top.json > $(@D)/iqc_top.json
	sed 's#^design = "designs/iqc_top.json"$$#design = "$(@D)/iqc_top.json"#' signoff/iqc_top.toml > $@.tmp
	grep -q '^design = "$(@D)/iqc_top.json"$$' $@.tmp || { echo "FAIL  signoff/iqc_top.toml: no design line to replace"; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

survivor101-iqc_top: $(SURVIVOR_101_DIR)/iqc_top.toml
	$(SIGNOFF) run $< --only bench -j $(THREADS) --out $(SURVIVOR_101_DIR)/bench > $(SURVIVOR_101_DIR)/bench.log 2>&1; \
	grep -E '^(PASS|FAIL|OPEN) |^ +fail ' $(SURVIVOR_101_DIR)/bench.log | cut -c1-200; \
	test "$$(grep -c '^ *fail ' $(SURVIVOR_101_DIR)/bench.log)" -eq 1 \
	&& grep -q '^ *fail run/test=gate: .*branch 4 ' $(SURVIVOR_101_DIR)/bench.log

.PHONY: survivor101-iqc_top

# Early sign-off: constraints and taps on the placed partition, constraints on the top's netlist
early-iqc_branch: $(BUILD_DIR)/iqc_branch/place/place.odb
	$(SIGNOFF) run signoff/iqc_branch.toml --early $(BUILD_DIR)/iqc_branch/place/place.def

early-iqc_top: $(BUILD_DIR)/iqc_top/synth/synth.v
	$(SIGNOFF) run signoff/iqc_top.toml --early $(BUILD_DIR)/iqc_top/synth/synth.v

early-iqc_top_ru_id: $(BUILD_DIR)/iqc_top_ru_id/synth/synth.v
	$(SIGNOFF) run signoff/iqc_top_ru_id.toml --early $(BUILD_DIR)/iqc_top_ru_id/synth/synth.v

# Whole sign-off of each level
# The run's figures go to runs/signoff.csv. The command exits 0 on OPEN and PARTIAL as well, so the
# verdict line decides. A level left OPEN by its pending rows still passes this step, so that the
# checks that read its reports run; signoff-verdicts then fails unless every level is PASS.
signoff-%:
	mkdir -p $(BUILD_DIR)/signoff
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --record 2>&1 | tee $(BUILD_DIR)/signoff/$*.log
	grep '^SIGNOFF ' $(BUILD_DIR)/signoff/$*.log | tail -1 | grep -q '^SIGNOFF \(PASS\|OPEN\)'

signoff-verdicts:
	@status=0; for level in $(SIGNOFF_LEVELS); do \
		verdict=$$(grep '^SIGNOFF ' $(BUILD_DIR)/signoff/$$level.log 2>/dev/null | tail -1); \
		echo "$$level: $${verdict:-no verdict}"; \
		case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=1 ;; esac; \
	done; exit $$status

.PHONY: signoff-verdicts

# Release run of each level, on the build that the whole sign-off judged
# A run empties its folder, so the release run has one of its own and leaves the whole run's
# report, which the top's level check and the hand-off read, as it was.
release-%:
	mkdir -p $(BUILD_DIR)/signoff
	$(SIGNOFF) run signoff/$*.toml --release -j $(THREADS) --out $(BUILD_DIR)/signoff/$*.release \
	2>&1 | tee $(BUILD_DIR)/signoff/$*.release.log
	grep '^SIGNOFF ' $(BUILD_DIR)/signoff/$*.release.log | tail -1 | grep -q '^SIGNOFF PASS'

# Excerpts in runs/, cut from the logs of the whole and the release runs of one release
signoff-excerpts:
	$(if $(RELEASE),,$(error RELEASE, the version whose build this is, is not set))
	for level in $(if $(filter 1.4 1.5,$(RELEASE)),$(RELEASE_LEVELS),$(LEVELS) $(ECO_LEVELS)); do \
		tclsh scripts/signoff_excerpt.tcl $$level $(BUILD_DIR)/signoff/$$level.log \
		$(BUILD_DIR)/signoff/$$level.release.log runs/signoff-$(RELEASE)-$$level.txt || exit 1; \
	done

# Steps of ci, signoff, release and handoff
# Each step is a make of its own, started by scripts/run_steps.py once the steps that it names
# after .after have passed, within STEP_CORES cores. A step takes THREADS threads, or the count in
# its .threads. Whole sign-off runs take SIGNOFF_THREADS and form the pool 'signoff': one runs at
# a time, because each rewrites runs/signoff.csv. The power checks run on one core in about 11 GB
# each, so they count one core and form the pool 'power' of two. A step whose need failed is not run and counts as failed. The last
# lines give the wall time and the counts, and BUILD_DIR/steps/NAME/summary.txt each step's time.
STEP_CORES ?= $(shell nproc)
SIGNOFF_THREADS ?= $(THREADS)
empty :=
space := $(empty) $(empty)
step_spec = $(2)$(if $(strip $($(1).$(2).after)),:$(subst $(space),+,$(strip $($(1).$(2).after))))$(if $($(1).$(2).pool),@$($(1).$(2).pool))$(if $($(1).$(2).cores),%$($(1).$(2).cores))$(if $($(1).$(2).threads),^$($(1).$(2).threads))
run_steps = $(PYTHON) scripts/run_steps.py --make '$(MAKE)' --cores $(STEP_CORES) --threads $(THREADS) --pool signoff=1 --pool power=2 \
	--log-dir $(BUILD_DIR)/steps/$(1) $(addprefix --make-arg ,$(3)) $(foreach step,$(2),$(call step_spec,$(1),$(step)))

# Continuous integration
# Function, mutants and coverage of all five levels; the four-state reset runs of the three tops;
# the main partition of both releases through placement with its floorplan check and the
# equivalence of its netlist; the tops' synthesis and equivalence; the early sign-off of every
# level; the RU_ID change's model vectors on its patched copy; release 1.3's RU_ID tests on the
# grade's top; the lockstep runs against release 1.3; the reset sweeps on the grade's RTL with
# the sweep that must fail; the proofs with the proof that must fail; and the block latency after
# short malformed bursts and the contention bench on both partitions. The longest steps come
# first, since the list's order decides which ready step starts.
CI_STEPS := kit ru_id-source mutants-iqc_top mutants-iqc_top_ru_id mutants-iqc_top_983 mutants-iqc_branch \
	mutants-iqc_branch_983 model-test model-test-ru_id proofs proofs-broken lockstep latency-malformed contention \
	function-iqc_branch function-iqc_top function-iqc_top_ru_id function-iqc_branch_983 function-iqc_top_983 \
	coverage-iqc_branch coverage-iqc_top coverage-iqc_top_ru_id coverage-iqc_branch_983 coverage-iqc_top_983 \
	xcheck xcheck-iqc_top_ru_id xcheck-iqc_top_983 \
	place-iqc_branch check-floorplan-iqc_branch equiv-place-iqc_branch early-iqc_branch \
	place-iqc_branch_983 check-floorplan-iqc_branch_983 equiv-place-iqc_branch_983 early-iqc_branch_983 \
	synth-iqc_top equiv-iqc_top early-iqc_top synth-iqc_top_ru_id equiv-iqc_top_ru_id early-iqc_top_ru_id \
	synth-iqc_top_983 equiv-iqc_top_983 early-iqc_top_983 \
	ru-id-983 reset-step-iqc_branch_983-rtl reset-step-iqc_top_983-rtl reset-step-skip

# Needs of the CI steps
# The kit and the RU_ID copy are shared, so each is made once, ahead of the steps that read it.
# The mutant runs take CI_MUTANT_JOBS cores each, so that the three tops' runs fit side by side.
CI_MUTANT_JOBS ?= 5
$(foreach step,model-test-ru_id function-iqc_top_ru_id mutants-iqc_top_ru_id coverage-iqc_top_ru_id \
	xcheck-iqc_top_ru_id ru-id-983,$(eval ci.$(step).after := ru_id-source))
$(foreach step,place-iqc_branch place-iqc_branch_983 synth-iqc_top synth-iqc_top_983,$(eval ci.$(step).after := kit))
ci.synth-iqc_top_ru_id.after := kit ru_id-source
$(foreach level,iqc_branch iqc_branch_983,$(foreach step,check-floorplan equiv-place early,$(eval ci.$(step)-$(level).after := place-$(level))))
$(foreach level,iqc_top iqc_top_ru_id iqc_top_983,$(foreach step,equiv early,$(eval ci.$(step)-$(level).after := synth-$(level))))
$(foreach level,$(LEVELS) $(ECO_LEVELS) $(GRADE_LEVELS),$(eval ci.mutants-$(level).cores := $(CI_MUTANT_JOBS)))
ci.proofs-broken.after := proofs
ci.latency-malformed.after := kit
ci.contention.after := kit
ci.reset-step-skip.after := reset-step-iqc_branch_983-rtl

ci:
	+@$(call run_steps,ci,$(CI_STEPS),MUTANT_JOBS=$(CI_MUTANT_JOBS))

# Sign-off of release 1.5
# All five levels to GDS, release 1.3's RU_ID change included; each level's whole sign-off; then
# every own check of both partitions and the three tops on their final layouts; the four-state
# reset runs, the reset sweeps on the grade's RTL and netlists, the RU_ID change's gate runs and
# proofs on its copy, release 1.3's RU_ID tests on the grade's top, and the lockstep runs.
GRADE_CHECKS := check-scan-shift-iqc_branch_983 check-scan-shift-iqc_top_983 check-layout-iqc_branch_983 \
	check-layout-iqc_top_983 check-utilization-iqc_branch_983 check-utilization-iqc_top_983 \
	check-clock-arrival-iqc_branch_983 check-clock-arrival-flat check-flat-timing check-ir-split check-idle-power \
	check-top-power check-rc-fit-iqc_branch_983 check-rc-fit-iqc_top_983 check-stage-margins-iqc_branch_983 \
	check-stage-margins-iqc_top_983 check-spares-iqc_top_983

# The bound on the grade top's own power at full load is release 1.3's 8.407 mW, scaled by
# 983.04/800, plus 10%, as the limits take the power of both levels.
GRADE_TOP_POWER_MAX_MW := 11.36

# One own check of the RU_ID change or of the grade, as a step of its own
eco-check-%:
	$(MAKE) --no-print-directory CHECK_TOP=iqc_top_ru_id CHECK_STAGE=final check-$*

grade-check-%:
	$(MAKE) --no-print-directory CHECK_TOP=iqc_top_983 CHECK_STAGE=final TOP_POWER_MAX_MW=$(GRADE_TOP_POWER_MAX_MW) check-$*

SIGNOFF_STEPS := kit final-iqc_top final-iqc_top_ru_id final-iqc_top_983 \
	signoff-iqc_branch signoff-iqc_top signoff-iqc_top_ru_id signoff-iqc_branch_983 signoff-iqc_top_983 \
	$(CHECKS) $(patsubst check-%,eco-check-%,$(ECO_CHECKS)) $(patsubst check-%,grade-check-%,$(GRADE_CHECKS)) \
	xcheck xcheck-iqc_top_ru_id xcheck-iqc_top_983 gate-ru_id proofs-ru_id ru-id-983 lockstep reset-step reset-step-skip \
	signoff-verdicts

# Needs of the sign-off steps
# A top's run reads its partition's report, and the own checks read the extraction and the reports
# of the whole runs. Checks of one top that make the same file on the way run one after another.
$(foreach step,final-iqc_top final-iqc_top_983,$(eval signoff.$(step).after := kit))
signoff.final-iqc_top_ru_id.after := final-iqc_top
$(foreach level,$(LEVELS) $(ECO_LEVELS) $(GRADE_LEVELS),$(eval signoff.signoff-$(level).pool := signoff)\
	$(eval signoff.signoff-$(level).threads := $(SIGNOFF_THREADS)))
signoff.signoff-iqc_branch.after := final-iqc_top
signoff.signoff-iqc_top.after := final-iqc_top signoff-iqc_branch
signoff.signoff-iqc_top_ru_id.after := final-iqc_top_ru_id signoff-iqc_branch
signoff.signoff-iqc_branch_983.after := final-iqc_top_983
signoff.signoff-iqc_top_983.after := final-iqc_top_983 signoff-iqc_branch_983
$(foreach step,$(CHECKS),$(eval signoff.$(step).after := signoff-iqc_top))
$(foreach step,$(ECO_CHECKS),$(eval signoff.eco-$(step).after := signoff-iqc_top_ru_id))
$(foreach step,$(GRADE_CHECKS),$(eval signoff.grade-$(step).after := signoff-iqc_top_983))
$(foreach step,check-idle-power check-top-power eco-check-idle-power eco-check-top-power grade-check-idle-power \
	grade-check-top-power,$(eval signoff.$(step).pool := power)$(eval signoff.$(step).cores := 1))
signoff.check-top-power.after += check-idle-power
signoff.eco-check-top-power.after += eco-check-idle-power
signoff.grade-check-top-power.after += grade-check-idle-power
signoff.check-flat-timing.after += check-clock-arrival-flat
signoff.eco-check-flat-timing.after += eco-check-clock-arrival-flat
signoff.grade-check-flat-timing.after += grade-check-clock-arrival-flat
signoff.check-scan-shift-iqc_top.after += check-scan-shift-iqc_branch
signoff.grade-check-scan-shift-iqc_top_983.after += grade-check-scan-shift-iqc_branch_983
signoff.xcheck-iqc_top_ru_id.after := final-iqc_top_ru_id
$(foreach step,gate-ru_id proofs-ru_id ru-id-983,$(eval signoff.$(step).after := final-iqc_top_ru_id))
signoff.xcheck-iqc_top_983.after := final-iqc_top_983
signoff.reset-step.after := final-iqc_top_983
signoff.reset-step-skip.after := reset-step
SIGNOFF_LEVELS := $(LEVELS) $(ECO_LEVELS) $(GRADE_LEVELS)
signoff.signoff-verdicts.after := $(addprefix signoff-,$(SIGNOFF_LEVELS))

signoff:
	+@$(call run_steps,signoff,$(SIGNOFF_STEPS),CHECK_STAGE=final)

# Release runs of all five levels on the build that make signoff judged
RELEASE_LEVELS := $(LEVELS) $(ECO_LEVELS) $(GRADE_LEVELS)

release:
	+@$(call run_steps,release,$(addprefix release-,$(RELEASE_LEVELS)))

# Release 1.5: make signoff, then make release and make handoff on the same build
# Each part runs whatever the one before it gave, because a level that is open on a listed miss
# fails the verdicts and the release bars but is still handed off with its report. The target
# fails if any part failed.
release-1.5:
	+@status=0; \
	$(MAKE) --no-print-directory signoff || status=1; \
	$(MAKE) --no-print-directory release || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

# Take a build folder made before the stamps existed as built from this checkout: every stamp is
# written and dated 1970, so only a later change of an input rebuilds.
adopt-build: $(STAMPS)
	touch -d @0 $(STAMPS)

clean:
	rm -rf $(BUILD_DIR)/*

.PHONY: all model-test cases unit latency-malformed contention ci signoff release-1.5 ru-id-983 release signoff-excerpts adopt-build clean early-iqc_branch \
	early-iqc_top early-iqc_top_ru_id
