# Speed grade 983: both levels again at 1.016 ns, beside release 1.3's
# The grade's levels use the same stage rules as release 1.3's, under build folders of their own.
# Its partition's views and the top's use of them are written out here, because release 1.3's
# rules name the partition's folder.

GRADE_PARTITION := iqc_branch_983
GRADE_TOP := iqc_top_983
GRADE_VIEWS := $(BUILD_DIR)/$(GRADE_PARTITION)/final/views

# The top reads the grade's routed partition, as release 1.3's top reads its own.
iqc_top_983_LAYOUT_INPUTS = $(GRADE_VIEWS)/iqc_branch.lef $(GRADE_VIEWS)/iqc_branch_ss.lib $(GRADE_VIEWS)/iqc_branch_ff.lib
iqc_top_983_LAYOUT_ENV = PARTITION_LEF=$(GRADE_VIEWS)/iqc_branch.lef PARTITION_LIB=$(GRADE_VIEWS)/iqc_branch_ss.lib \
	PARTITION_LIB_SS=$(GRADE_VIEWS)/iqc_branch_ss.lib PARTITION_LIB_FF=$(GRADE_VIEWS)/iqc_branch_ff.lib \
	PARTITION_LATENCY=$(GRADE_VIEWS)/clock_latency.txt \
	PARTITION_REGISTERS_SS=$(GRADE_VIEWS)/register_latency_ss.txt PARTITION_REGISTERS_FF=$(GRADE_VIEWS)/register_latency_ff.txt
iqc_top_983_PLACE_INPUTS := $(iqc_top_PLACE_INPUTS)
iqc_top_983_GDS_LEFS = $(GRADE_VIEWS)/iqc_branch.lef
iqc_top_983_GDS_CELLS = $(BUILD_DIR)/$(GRADE_PARTITION)/final/final.gds

# Partition views from the final layout, one session a view, as for release 1.3's partition
$(call stamp,$(BUILD_DIR)/$(GRADE_PARTITION)/stamps/final_views.txt,\
	flow/views.tcl constraints/$(GRADE_PARTITION).func.sdc $(call rc_inputs,$(GRADE_PARTITION)) $(KIT_FILES),PNR LAYOUT_RC)

$(GRADE_VIEWS)/iqc_branch.lef: $(BUILD_DIR)/$(GRADE_PARTITION)/stamps/final_views.txt $(BUILD_DIR)/$(GRADE_PARTITION)/final/final.odb
	mkdir -p $(@D)
	KIT_TCL=$(KIT_DIR)/kit.tcl VIEW=lef VIEW_FILE=$@ DB_IN=$(BUILD_DIR)/$(GRADE_PARTITION)/final/final.odb \
	$(PNR) flow/views.tcl > $(@D)/lef.log 2>&1 || { tail -20 $(@D)/lef.log; exit 1; }

$(GRADE_VIEWS)/routed.sdc: $(BUILD_DIR)/$(GRADE_PARTITION)/stamps/final_views.txt
	mkdir -p $(@D)
	{ echo 'set ::clock_tree_built 1'; cat constraints/$(GRADE_PARTITION).func.sdc; } > $@

$(GRADE_VIEWS)/iqc_branch_%.lib: $(BUILD_DIR)/$(GRADE_PARTITION)/stamps/final_views.txt $(GRADE_VIEWS)/routed.sdc \
		$(BUILD_DIR)/$(GRADE_PARTITION)/final/final.odb
	mkdir -p $(@D)
	KIT_TCL=$(KIT_DIR)/kit.tcl VIEW=$* VIEW_FILE=$@ DB_IN=$(BUILD_DIR)/$(GRADE_PARTITION)/final/final.odb \
	SDC=$(GRADE_VIEWS)/routed.sdc RC_TCL=$(LAYOUT_RC) SPEF=$(BUILD_DIR)/$(GRADE_PARTITION)/final/final.spef \
	$(PNR) flow/views.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

.PRECIOUS: $(GRADE_VIEWS)/iqc_branch_%.lib $(BUILD_DIR)/$(GRADE_PARTITION)/final/final.gds

final-views-$(GRADE_PARTITION): $(foreach view,iqc_branch.lef iqc_branch_ss.lib iqc_branch_tt.lib iqc_branch_ff.lib,$(GRADE_VIEWS)/$(view))
	@:

final-$(GRADE_PARTITION): gds-$(GRADE_PARTITION) final-picture-$(GRADE_PARTITION) final-views-$(GRADE_PARTITION)
	@:

# The top's stages read the routed partition's views, so the partition is made by a make of its own.
final-$(GRADE_TOP):
	$(MAKE) final-$(GRADE_PARTITION)
	$(MAKE) gds-$(GRADE_TOP) final-picture-$(GRADE_TOP)

place-$(GRADE_TOP):
	$(MAKE) final-$(GRADE_PARTITION)
	$(MAKE) $(BUILD_DIR)/$(GRADE_TOP)/place/place.odb

# Early sign-off: the placed partition, and the top's netlist
early-$(GRADE_PARTITION): $(BUILD_DIR)/$(GRADE_PARTITION)/place/place.odb
	$(SIGNOFF) run signoff/$(GRADE_PARTITION).toml --early $(BUILD_DIR)/$(GRADE_PARTITION)/place/place.def

early-$(GRADE_TOP): $(BUILD_DIR)/$(GRADE_TOP)/synth/synth.v
	$(SIGNOFF) run signoff/$(GRADE_TOP).toml --early $(BUILD_DIR)/$(GRADE_TOP)/synth/synth.v

.PHONY: final-views-$(GRADE_PARTITION) final-$(GRADE_PARTITION) final-$(GRADE_TOP) place-$(GRADE_TOP) \
	early-$(GRADE_PARTITION) early-$(GRADE_TOP)

# Resets between clocks (design review G2)
# Our own benches start each reset kind in every core cycle of a configuration transfer, one
# core period apart, on the grade's RTL and on its netlists. The simulator exits 0 on a failed
# bench, so the verdict is read from the log, and the count of covered cycles must be printed.
RESET_STEP_DIR := $(BUILD_DIR)/reset_step
RESET_STEP_PERIOD_NS := 1.016
RESET_STEP_MODELS := sim/models/fakeram_256x64.sv sim/models/fakeregfile_128x64.sv
RESET_STEP_FORMS := rtl synth final

reset_step_netlist = $(BUILD_DIR)/$(1)/$(if $(filter synth,$(2)),synth/synth.v,final/final.v)
reset_step_files_iqc_branch_983 = $(if $(filter rtl,$(1)),$(iqc_branch_983_RTL) $(wildcard sim/models/*.sv),\
	$(RESET_STEP_DIR)/cells.v $(RESET_STEP_MODELS) $(call reset_step_netlist,iqc_branch_983,$(1)) rtl/iqc_halfband_pkg.sv)
reset_step_files_iqc_top_983 = $(if $(filter rtl,$(1)),$(iqc_top_983_RTL) $(wildcard sim/models/*.sv),\
	$(RESET_STEP_DIR)/cells.v $(RESET_STEP_MODELS) $(call reset_step_netlist,iqc_branch_983,$(1)) \
	$(call reset_step_netlist,iqc_top_983,$(1)) rtl/iqc_halfband_pkg.sv)

$(call stamp,$(RESET_STEP_DIR)/stamps/cells.txt,scripts/cell_models.tcl,CELL_MODELS)

$(RESET_STEP_DIR)/cells.v: $(RESET_STEP_DIR)/stamps/cells.txt
	mkdir -p $(@D)
	tclsh scripts/cell_models.tcl $(CELL_MODELS) $@

define reset_step_rule
reset-step-$(1)-$(2): $(call reset_step_files_$(1),$(2)) tb/grade983/$(1:_983=)_reset_step.f
	mkdir -p $(RESET_STEP_DIR)
	$(SIM) sim --threads $(THREADS) -f tb/grade983/$(1:_983=)_reset_step.f $(call reset_step_files_$(1),$(2)) \
	--top $(1:_983=)_reset_step_tb +period_ns=$(RESET_STEP_PERIOD_NS) $(RESET_STEP_ARGS) > $(RESET_STEP_DIR)/$(1)-$(2).log 2>&1; \
	grep -E '^(RESET_STEP|BENCH)' $(RESET_STEP_DIR)/$(1)-$(2).log; \
	test "$$$$(grep -c '^RESET_STEP .*: \([0-9]*\) of \1 core cycles of the transfer covered' $(RESET_STEP_DIR)/$(1)-$(2).log)" -eq 2 \
	&& test "$$$$(grep -E '^BENCH (PASS|FAIL)' $(RESET_STEP_DIR)/$(1)-$(2).log | tail -1)" = "BENCH PASS"

.PHONY: reset-step-$(1)-$(2)
endef

$(foreach level,$(GRADE_PARTITION) $(GRADE_TOP),$(foreach form,$(RESET_STEP_FORMS),$(eval $(call reset_step_rule,$(level),$(form)))))

reset-step: $(foreach level,$(GRADE_PARTITION) $(GRADE_TOP),$(foreach form,$(RESET_STEP_FORMS),reset-step-$(level)-$(form)))

# The count must fail when a step is left out: step 40 is skipped, and the run must say so.
reset-step-skip:
	mkdir -p $(RESET_STEP_DIR)
	$(SIM) sim --threads $(THREADS) -f tb/grade983/iqc_branch_reset_step.f $(call reset_step_files_iqc_branch_983,rtl) \
	--top iqc_branch_reset_step_tb +period_ns=$(RESET_STEP_PERIOD_NS) +skip=40 > $(RESET_STEP_DIR)/skip.log 2>&1; \
	grep -E '^(RESET_STEP|BENCH)' $(RESET_STEP_DIR)/skip.log; \
	grep -q '^RESET_STEP core: no reset start in cycle 40$$' $(RESET_STEP_DIR)/skip.log \
	&& test "$$(grep -E '^BENCH (PASS|FAIL)' $(RESET_STEP_DIR)/skip.log | tail -1)" = "BENCH FAIL"

.PHONY: reset-step reset-step-skip

# Four-state reset run of the grade's top, from tb/iqc_xcheck.f with the grade's files in place
# of their namesakes. The locked bench keeps its own 1.25 ns clock.
$(BUILD_DIR)/$(GRADE_TOP)/xcheck.f: tb/iqc_xcheck.f $(GRADE_RTL)
	mkdir -p $(@D)
	for file in $$(cat $<); do \
		if [ -f $(GRADE_RTL_DIR)/$$(basename $$file) ] && [ "$${file#rtl/}" != "$$file" ]; then \
			echo $(GRADE_RTL_DIR)/$$(basename $$file); else echo $$file; fi; \
	done > $@

# Lockstep runs of the grade's partition and quantizer beside release 1.3's
lockstep:
	LOCKSTEP_BUILD=$(BUILD_DIR)/lockstep bash tb/grade983/run_lockstep.sh

.PHONY: lockstep
