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
# sign-off. NAME_1016 runs release 1.3's RTL at the grade's period.
DRAFT_DIR := $(BUILD_DIR)/draft
DRAFT_CHECKS := bench gatesim mutants coverage

define draft_rule
$(DRAFT_DIR)/$(1).json: $(3) scripts/draft_design.py $(wildcard tb/revised/*.sv)
	mkdir -p $$(@D)
	$$(PYTHON) scripts/draft_design.py $(3) $(4) > $$@.tmp
	mv $$@.tmp $$@

$(DRAFT_DIR)/$(1).toml: $(2) $(DRAFT_DIR)/$(1).json
	sed 's#^design = "$(3)"$$$$#design = "$(DRAFT_DIR)/$(1).json"#' $(2) > $$@.tmp
	grep -q '^design = "$(DRAFT_DIR)/$(1).json"$$$$' $$@.tmp || { echo "FAIL  $(2): no design line to replace"; rm -f $$@.tmp; exit 1; }
	mv $$@.tmp $$@

$(foreach check,$(DRAFT_CHECKS),draft-$(check)-$(1)): draft-%-$(1): $(DRAFT_DIR)/$(1).toml
	$$(SIGNOFF) run $$< --only $$* -j $$(if $$(filter mutants,$$*),$$(MUTANT_JOBS),$$(THREADS)) --out $(DRAFT_DIR)/$(1).$$*

.PHONY: $(foreach check,$(DRAFT_CHECKS),draft-$(check)-$(1))
endef

$(eval $(call draft_rule,iqc_branch,signoff/iqc_branch.toml,designs/iqc_branch.json,))
$(eval $(call draft_rule,iqc_top,signoff/iqc_top.toml,designs/iqc_top.json,))
$(eval $(call draft_rule,iqc_branch_983,signoff/iqc_branch_983.toml,designs/iqc_branch_983.json,))
$(eval $(call draft_rule,iqc_top_983,signoff/iqc_top_983.toml,designs/iqc_top_983.json,))
$(eval $(call draft_rule,iqc_branch_1016,signoff/iqc_branch.toml,designs/iqc_branch.json,--period 1.016))
$(eval $(call draft_rule,iqc_top_1016,signoff/iqc_top.toml,designs/iqc_top.json,--period 1.016))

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

# Speed grade 983 in CI: function of both levels, their mutants and coverage with the bench at
# 1.25 ns, the partition through placement with its floorplan check and equivalence, the early
# sign-off of both levels, the top's four-state run, release 1.3's RU_ID tests on the grade's
# top, the lockstep runs against release 1.3 and the reset sweeps on the RTL
GRADE_CI_STEPS := function-iqc_branch_983 function-iqc_top_983 mutants-1250-iqc_branch_983 mutants-1250-iqc_top_983 \
	coverage-1250-iqc_branch_983 coverage-1250-iqc_top_983 place-iqc_branch_983 check-floorplan-iqc_branch_983 \
	equiv-place-iqc_branch_983 early-iqc_branch_983 synth-iqc_top_983 equiv-iqc_top_983 early-iqc_top_983 \
	xcheck-iqc_top_983 ru-id-983 lockstep reset-step-iqc_branch_983-rtl reset-step-iqc_top_983-rtl reset-step-skip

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
