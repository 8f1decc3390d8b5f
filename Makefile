# Kushiro-IQC build: model checks, simulation, synthesis, layout and sign-off for both levels

BUILD_DIR ?= build
PYTHON ?= python3
SIGNOFF ?= signoff
LEVELS := iqc_branch iqc_top

.DEFAULT_GOAL := all

include flow/kit/kit.mk
include tools/tools.mk
include flow/layout.mk
include flow/route.mk
include scripts/checks.mk

all: final-iqc_branch final-iqc_top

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

# Early sign-off: constraints and taps on the placed partition, constraints on the top's netlist
early-iqc_branch: $(BUILD_DIR)/iqc_branch/place/place.odb
	$(SIGNOFF) run signoff/iqc_branch.toml --early $(BUILD_DIR)/iqc_branch/place/place.def

early-iqc_top: $(BUILD_DIR)/iqc_top/synth/synth.v
	$(SIGNOFF) run signoff/iqc_top.toml --early $(BUILD_DIR)/iqc_top/synth/synth.v

# Whole sign-off of each level
signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS)

# Continuous integration: function, mutants and coverage at both levels, the four-state reset run,
# the partition through placement with its floorplan check and the equivalence of its netlist,
# the top's synthesis and its equivalence, and the early sign-off of both levels. Every step runs,
# and the last line counts them.
CI_STEPS := model-test function-iqc_branch function-iqc_top mutants-iqc_branch mutants-iqc_top \
	coverage-iqc_branch coverage-iqc_top xcheck place-iqc_branch check-floorplan-iqc_branch \
	equiv-place-iqc_branch early-iqc_branch synth-iqc_top equiv-iqc_top early-iqc_top

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "=== $$step"; start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); echo "=== $$step passed in $$(( $$(date +%s) - start )) s"; \
		else \
			failed=$$((failed + 1)); echo "=== $$step FAILED in $$(( $$(date +%s) - start )) s"; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD_DIR)/*

.PHONY: all model-test cases unit ci clean early-iqc_branch early-iqc_top
