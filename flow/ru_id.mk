# Change in metal only: RU_ID in PC_ID, on release 1.2's final top

RU_ID_DIR := $(BUILD_DIR)/iqc_top_ru_id
RU_ID_PATCH := eco/ru_id/ru_id.patch
RU_ID_CASES := $(sort $(wildcard eco/ru_id/cases/*))

# Patch applied with no fuzz
# A hunk that lands at an offset or with fuzz may sit at a similar step of the bench and still
# exit 0, so either fails the copy.
apply_patch = patch -p1 -F0 --no-backup-if-mismatch -d $(2) < $(1) > $(3) || { cat $(3); exit 1; }; \
	! grep -E 'offset|fuzz' $(3) || { echo "FAIL  $(1): a hunk applied at an offset or with fuzz"; exit 1; }

# Patched copy of the RTL, bench, model and vectors
# The committed files stay as released in 1.2. The copy takes the patch and the vectors that the
# patched model wrote for a nonzero unit ID.
RU_ID_BASE_FILES := $(sort $(wildcard rtl/*.sv rtl/grade983/*.sv tb/*.sv tb/*.f tb/formal/* tb/unit/* model/* tests/cases/*))

$(call stamp,$(RU_ID_DIR)/stamps/src.txt,$(RU_ID_BASE_FILES) $(RU_ID_PATCH) $(RU_ID_CASES),)

$(RU_ID_SRC)/applied.txt: $(RU_ID_DIR)/stamps/src.txt
	rm -rf $(RU_ID_SRC)
	mkdir -p $(RU_ID_SRC)/tests
	cp -r rtl tb model $(RU_ID_SRC)/
	cp -r tests/cases $(RU_ID_SRC)/tests/
	$(call apply_patch,$(RU_ID_PATCH),$(RU_ID_SRC),$(RU_ID_DIR)/patch.log)
	$(if $(RU_ID_CASES),cp $(RU_ID_CASES) $(RU_ID_SRC)/tests/cases/)
	cp $(RU_ID_DIR)/stamps/src.txt $@

ru_id-source: $(RU_ID_SRC)/applied.txt
	@:

$(BUILD_DIR)/iqc_top_ru_id/synth/synth.v $(BUILD_DIR)/iqc_top_ru_id/equiv/summary.txt \
		$(BUILD_DIR)/iqc_top_ru_id/equiv_eco/summary.txt: $(RU_ID_SRC)/applied.txt

# ECO stage on release 1.2's final top
# The top's own settings and views apply, and the change's constraints hold the new crossing.
RU_ID_START := $(BUILD_DIR)/iqc_top/final/final.odb
RU_ID_ENV = LEVEL=iqc_top KIT_TCL=$(KIT_DIR)/kit.tcl THREADS=$(THREADS) SDC=$(iqc_top_ru_id_FUNC_SDC) \
	RC_TCL=$(LAYOUT_RC) RCX_RULES=$(RCX_RULES) $(iqc_top_LAYOUT_ENV)

$(call stamp,$(RU_ID_DIR)/stamps/eco.txt,flow/ru_id_eco.tcl flow/corners.tcl flow/iqc_top.tcl \
	$(iqc_top_ru_id_FUNC_SDC) $(call rc_inputs,iqc_top) $(KIT_FILES),PNR LAYOUT_RC RCX_RULES iqc_top_LAYOUT_ENV)

$(RU_ID_DIR)/eco/eco.odb: $(RU_ID_DIR)/stamps/eco.txt $(RU_ID_START) $(iqc_top_LAYOUT_INPUTS)
	mkdir -p $(@D)
	$(RU_ID_ENV) OUT_DIR=$(@D) STEM=eco DB_IN=$(RU_ID_START) \
	$(PNR) flow/ru_id_eco.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }
	grep -h -e '^eco:' -e '^router violations' -e '^wiring faults' $(@D)/eco.log

# Final layout, GDS and picture as for the top
iqc_top_ru_id_GDS_LEFS = $(iqc_top_GDS_LEFS)
iqc_top_ru_id_GDS_CELLS = $(iqc_top_GDS_CELLS)
iqc_top_ru_id_LAYOUT_ENV = $(iqc_top_LAYOUT_ENV)

$(call stamp,$(RU_ID_DIR)/stamps/gds.txt,scripts/def2gds.py $(KIT_FILES),\
	PYTHON_KLAYOUT GDS_TECH iqc_top_ru_id_GDS_LEFS iqc_top_ru_id_GDS_CELLS)
$(call stamp,$(RU_ID_DIR)/stamps/picture.txt,scripts/layout_picture.tcl $(KIT_FILES),OPENROAD iqc_top_ru_id_LAYOUT_ENV)

final-iqc_top_ru_id:
	$(MAKE) final-iqc_top
	$(MAKE) gds-iqc_top_ru_id final-picture-iqc_top_ru_id synth-iqc_top_ru_id

# Every sign-off run of the change reads the copy, and the whole and release runs its synthesis.
function-iqc_top_ru_id mutants-iqc_top_ru_id coverage-iqc_top_ru_id: $(RU_ID_SRC)/applied.txt
signoff-iqc_top_ru_id release-iqc_top_ru_id: $(RU_ID_SRC)/applied.txt $(BUILD_DIR)/iqc_top_ru_id/synth/synth.v

.PHONY: ru_id-source final-iqc_top_ru_id

# Table of the spares used, for the floorplan document
# It rewrites the committed table from the ECO stage's record, so run it after a change to the
# stage and commit the result with that run's record.
spare-table: $(RU_ID_DIR)/eco/eco.odb scripts/spare_table.py
	$(PYTHON) scripts/spare_table.py $(RU_ID_DIR)/eco/spares_used.csv ru_id doc/generated/ru_id_spares.rst

.PHONY: spare-table

# Checks of the patched copy
# The model's self-tests and its vector check run inside the copy, where tests/cases holds the
# vectors of release 1.2 and those of eco/ru_id/cases.
model-test-ru_id: $(RU_ID_SRC)/applied.txt
	cd $(RU_ID_SRC) && $(PYTHON) model/test_model.py
	cd $(RU_ID_SRC) && $(PYTHON) model/make_cases.py --check

# Vectors with a nonzero unit ID, from the patched model
ru_id-cases: $(RU_ID_SRC)/applied.txt
	$(PYTHON) $(RU_ID_SRC)/model/make_cases.py --unit-ids-only --out eco/ru_id/cases

# File list of the four-state reset run on the patched top
# The list names the committed RTL and bench, so the copy's files take their place. The memory
# and clock-gate models come from the checkout.
$(RU_ID_DIR)/xcheck.f: $(RU_ID_SRC)/applied.txt
	sed -e 's#^rtl/#$(RU_ID_SRC)/rtl/#' -e 's#^tb/#$(RU_ID_SRC)/tb/#' $(RU_ID_SRC)/tb/iqc_xcheck.f > $@

.PHONY: model-test-ru_id ru_id-cases

# Gate runs and proofs of the partition on the copy
# The partition's RTL is unchanged, so these answer the partition survivors of the change's mutant
# runs. The copy's gate probe also reads the test enable of the clock gate cell.
gate-ru_id: $(RU_ID_SRC)/applied.txt
	PROJECT_DIR=$(CURDIR) GATE_BUILD=$(abspath $(RU_ID_DIR)/gate) sh $(RU_ID_SRC)/tb/unit/run_branch_gate.sh

proofs-ru_id: $(RU_ID_SRC)/applied.txt
	PROOF_BUILD=$(abspath $(RU_ID_DIR)/formal) sh $(RU_ID_SRC)/tb/formal/run_proofs.sh

.PHONY: gate-ru_id proofs-ru_id
