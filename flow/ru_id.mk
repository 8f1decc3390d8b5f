# Change in metal only: RU_ID in PC_ID, on release 1.2's final top

RU_ID_DIR := $(BUILD_DIR)/iqc_top_ru_id
RU_ID_PATCH := eco/ru_id/ru_id.patch
RU_ID_CASES := $(sort $(wildcard eco/ru_id/cases/*))

# Patched copy of the RTL, bench, model and vectors
# The committed files stay as released in 1.2. The copy takes the patch and the vectors that the
# patched model wrote for a nonzero unit ID.
RU_ID_BASE_FILES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f model/* tests/cases/*))

$(call stamp,$(RU_ID_DIR)/stamps/src.txt,$(RU_ID_BASE_FILES) $(RU_ID_PATCH) $(RU_ID_CASES),)

$(RU_ID_SRC)/applied.txt: $(RU_ID_DIR)/stamps/src.txt
	rm -rf $(RU_ID_SRC)
	mkdir -p $(RU_ID_SRC)/tests
	cp -r rtl tb model $(RU_ID_SRC)/
	cp -r tests/cases $(RU_ID_SRC)/tests/
	patch -p1 --no-backup-if-mismatch -d $(RU_ID_SRC) < $(RU_ID_PATCH) > $(RU_ID_DIR)/patch.log
	$(if $(RU_ID_CASES),cp $(RU_ID_CASES) $(RU_ID_SRC)/tests/cases/)
	cp $(RU_ID_DIR)/stamps/src.txt $@

ru_id-source: $(RU_ID_SRC)/applied.txt
	@:

$(BUILD_DIR)/iqc_top_ru_id/synth/synth.v $(BUILD_DIR)/iqc_top_ru_id/equiv/summary.txt: $(RU_ID_SRC)/applied.txt

# The sign-off runs of the function read the copy.
function-iqc_top_ru_id mutants-iqc_top_ru_id coverage-iqc_top_ru_id: $(RU_ID_SRC)/applied.txt

.PHONY: ru_id-source
