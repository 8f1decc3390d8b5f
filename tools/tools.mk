# Tool commands, and the rules that run synthesis and equivalence checks for each level

THREADS ?= 4
BUILD_DIR ?= build

SYNTH := gatesyn
PNR := laypnr -no_init -no_splash -threads $(THREADS) -exit
SIM := poppy
# Gate-level runs of our own checks: no timing checks of the cell models, and a VCD for power
SIM_GATES = $(SIM) sim -nospecify --threads $(THREADS)
SIM_DUMP = -vcd
# RTL runs of a bench at the benches' 1 ps precision, top modules beside the bench, and
# NAME=VALUE parameters of the tops
SIM_RTL = $(SIM) sim --threads $(THREADS) --timescale 1ns/1ps
sim_tops = $(addprefix --top ,$(1))
sim_parameters = $(addprefix -G ,$(1))
sim_defines = $(addprefix -D ,$(1))
EQUIV := eqcheck
# Settings of the read-back's timing sessions, where the layout tool's timer differs from sign-off's
READBACK_TIMER := tools/readback_timer.tcl

# Levels
# The partition takes every RTL file but those that only the top uses. The top reads all of them
# and keeps iqc_branch as a black box, to be replaced by the views of the placed partition.
TOP_ONLY_RTL := rtl/iqc_top.sv rtl/iqc_stage_fifo.sv rtl/iqc_arbiter.sv rtl/iqc_framer.sv \
	rtl/iqc_seq_table.sv rtl/iqc_stream_slice.sv rtl/iqc_top_ring_node.sv $(wildcard rtl/iqc_top_*.sv)
RTL_PACKAGES := $(wildcard rtl/*_pkg.sv)
iqc_branch_RTL ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES) $(TOP_ONLY_RTL),$(sort $(wildcard rtl/*.sv)))
iqc_top_RTL ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
# Speed grade 983 keeps the module names, and takes each file of rtl/grade983 in place of the file
# of the same name in rtl/. A file there with no namesake is a module of the grade alone.
GRADE_RTL_DIR := rtl/grade983
GRADE_RTL := $(sort $(wildcard $(GRADE_RTL_DIR)/*.sv))
grade_rtl = $(foreach file,$(1),$(or $(filter $(GRADE_RTL_DIR)/$(notdir $(file)),$(GRADE_RTL)),$(file)))
GRADE_NEW_RTL := $(filter-out $(addprefix $(GRADE_RTL_DIR)/,$(notdir $(wildcard rtl/*.sv))),$(GRADE_RTL))
iqc_branch_983_RTL ?= $(call grade_rtl,$(iqc_branch_RTL)) $(filter-out $(GRADE_RTL_DIR)/iqc_top%,$(GRADE_NEW_RTL))
iqc_top_983_RTL ?= $(call grade_rtl,$(iqc_top_RTL)) $(GRADE_NEW_RTL)
iqc_branch_BLACKBOXES :=
iqc_top_BLACKBOXES := iqc_branch
iqc_branch_CLOCKS := core_clk ring_clk
iqc_top_CLOCKS := core_clk ring_clk
iqc_branch_983_BLACKBOXES :=
iqc_top_983_BLACKBOXES := iqc_branch
iqc_branch_983_CLOCKS := core_clk ring_clk
iqc_top_983_CLOCKS := core_clk ring_clk
EQUIV_CONSTANTS := scan_en=0
EQUIV_BUDGET_S ?= 3600

# Optional parameter overrides for a trial synthesis, as NAME=VALUE words
SYNTH_PARAMETERS ?=

SYNTH_LIBS = $(KIT_LIBS_SS_RVT) $(KIT_LIBS_SS_LVT) $(KIT_LIBS_SS_SLVT) $(KIT_MACRO_LIBS)

# Synthesis
# Each level is synthesized at the slow corner against its functional constraints.
# A level of a change in metal only (ECO_LEVELS) reads a patched copy of the RTL, so its stamps
# list the committed RTL and the patch, from which make writes the copy.
level_top = $(or $($(1)_TOP),$(1))
level_func_sdc = $(or $($(1)_FUNC_SDC),constraints/$(1).func.sdc)
level_rtl_inputs = $(or $($(1)_RTL_INPUTS),$($(1)_RTL))

$(foreach level,$(LEVELS) $(ECO_LEVELS) $(GRADE_LEVELS),$(call stamp,$(BUILD_DIR)/$(level)/stamps/synth.txt,\
	tools/synth.tcl $(call level_func_sdc,$(level)) $(call level_rtl_inputs,$(level)) $(KIT_FILES),\
	SYNTH SYNTH_PARAMETERS $(level)_BLACKBOXES))

$(BUILD_DIR)/%/synth/synth.v: $(BUILD_DIR)/%/stamps/synth.txt
	mkdir -p $(@D)
	TMPDIR=/tmp KIT_TCL=$(KIT_DIR)/kit.tcl SYNTH_TOP=$(call level_top,$*) SYNTH_DIR=$(@D) SYNTH_THREADS=$(THREADS) \
	SYNTH_SDC=$(call level_func_sdc,$*) SYNTH_FILES="$($*_RTL)" SYNTH_BLACKBOXES="$($*_BLACKBOXES)" \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	$(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(@D)/synth.log

.PRECIOUS: $(BUILD_DIR)/%/synth/synth.v $(BUILD_DIR)/%/equiv/summary.txt $(BUILD_DIR)/%/equiv_place/summary.txt

synth-%: $(BUILD_DIR)/%/synth/synth.v
	@:

# Equivalence
# eqcheck refuses paths through the build link and inputs in its own folder, so it runs in the
# real folder with its inputs copied one folder below.
EQUIV_SETTINGS = SYNTH EQUIV EQUIV_CONSTANTS EQUIV_BUDGET_S $(1)_BLACKBOXES $(1)_CLOCKS

$(foreach level,$(LEVELS) $(ECO_LEVELS) $(GRADE_LEVELS),$(call stamp,$(BUILD_DIR)/$(level)/stamps/equiv.txt,\
	tools/eqcheck_job.tcl $(call level_rtl_inputs,$(level)) $(KIT_FILES),$(call EQUIV_SETTINGS,$(level)) SYNTH_PARAMETERS))

$(BUILD_DIR)/%/equiv/summary.txt: $(BUILD_DIR)/%/stamps/equiv.txt $(BUILD_DIR)/%/synth/synth.v
	rm -rf $(@D)
	mkdir -p $(@D)/in
	$(SYNTH) ref --top $(call level_top,$*) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --blackbox ,$($*_BLACKBOXES)) \
	$(addprefix -G ,$(SYNTH_PARAMETERS)) --threads $(THREADS) \
	--findings $(@D)/in/ref.findings -o $(@D)/in/ref.v $($*_RTL) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }
	cp $(BUILD_DIR)/$*/synth/synth.v $(@D)/in/synth.v
	cp -r $(BUILD_DIR)/$*/synth/hints $(@D)/in/hints
	cd $(@D) && tclsh $(CURDIR)/tools/eqcheck_job.tcl -top $(call level_top,$*) -reference in/ref.v -boxes in/ref.v.boxes \
	-netlist in/synth.v -findings in/ref.findings -hints in/hints -libs "$(SYNTH_LIBS)" -clocks "$($*_CLOCKS)" \
	-constants "$(EQUIV_CONSTANTS)" -budget $(EQUIV_BUDGET_S) -threads $(THREADS) > job.yaml
	cd "$$(realpath $(@D))" && start=$$(date +%s) && { $(EQUIV) --config job.yaml > run.log 2>&1; code=$$?; } ; \
	echo "eqcheck exit $$code after $$(( $$(date +%s) - start )) s" > summary.tmp; tail -3 run.log; \
	cat summary.tmp; test $$code -eq 0 && mv summary.tmp summary.txt

equiv-%: $(BUILD_DIR)/%/equiv/summary.txt
	@:


# Equivalence of the placed netlist, with scan stitched
# The chains drive scan_out in the layout and the RTL ties it low, so scan_out leaves both sides
# and scan_en is held at 0. The hints of synthesis no longer fit this netlist and are not used.
$(foreach level,$(LEVELS) $(GRADE_LEVELS),$(call stamp,$(BUILD_DIR)/$(level)/stamps/equiv_place.txt,\
	tools/eqcheck_job.tcl tools/strip_ports.tcl $($(level)_RTL) $(KIT_FILES),$(call EQUIV_SETTINGS,$(level))))

$(BUILD_DIR)/%/equiv_place/summary.txt: $(BUILD_DIR)/%/stamps/equiv_place.txt $(BUILD_DIR)/%/place/place.odb
	rm -rf $(@D)
	mkdir -p $(@D)/in
	$(SYNTH) ref --top $(call level_top,$*) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --blackbox ,$($*_BLACKBOXES)) \
	--remove-port scan_out --threads $(THREADS) \
	--findings $(@D)/in/ref.findings -o $(@D)/in/ref.v $($*_RTL) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }
	tclsh tools/strip_ports.tcl $(BUILD_DIR)/$*/place/place.v $(@D)/in/place.v scan_out
	cd $(@D) && tclsh $(CURDIR)/tools/eqcheck_job.tcl -top $(call level_top,$*) -reference in/ref.v -boxes in/ref.v.boxes \
	-netlist in/place.v -findings in/ref.findings -libs "$(SYNTH_LIBS)" -clocks "$($*_CLOCKS)" \
	-constants "$(EQUIV_CONSTANTS)" -budget $(EQUIV_BUDGET_S) -threads $(THREADS) > job.yaml
	cd "$$(realpath $(@D))" && start=$$(date +%s) && { $(EQUIV) --config job.yaml > run.log 2>&1; code=$$?; } ; \
	echo "eqcheck exit $$code after $$(( $$(date +%s) - start )) s" > summary.tmp; tail -3 run.log; \
	cat summary.tmp; test $$code -eq 0 && mv summary.tmp summary.txt

equiv-place-%: $(BUILD_DIR)/%/equiv_place/summary.txt
	@:

# Equivalence of the netlist of a change in metal only with its patched RTL
# As for the placed netlist, scan_out leaves both sides and scan_en is held at 0.
$(foreach level,$(ECO_LEVELS),$(call stamp,$(BUILD_DIR)/$(level)/stamps/equiv_eco.txt,\
	tools/eqcheck_job.tcl tools/strip_ports.tcl $(call level_rtl_inputs,$(level)) $(KIT_FILES),$(call EQUIV_SETTINGS,$(level))))

$(BUILD_DIR)/%/equiv_eco/summary.txt: $(BUILD_DIR)/%/stamps/equiv_eco.txt $(BUILD_DIR)/%/eco/eco.odb
	rm -rf $(@D)
	mkdir -p $(@D)/in
	$(SYNTH) ref --top $(call level_top,$*) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --blackbox ,$($*_BLACKBOXES)) \
	--remove-port scan_out --threads $(THREADS) \
	--findings $(@D)/in/ref.findings -o $(@D)/in/ref.v $($*_RTL) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }
	tclsh tools/strip_ports.tcl $(BUILD_DIR)/$*/eco/eco.v $(@D)/in/eco.v scan_out
	cd $(@D) && tclsh $(CURDIR)/tools/eqcheck_job.tcl -top $(call level_top,$*) -reference in/ref.v -boxes in/ref.v.boxes \
	-netlist in/eco.v -findings in/ref.findings -libs "$(SYNTH_LIBS)" -clocks "$($*_CLOCKS)" \
	-constants "$(EQUIV_CONSTANTS)" -budget $(EQUIV_BUDGET_S) -threads $(THREADS) > job.yaml
	cd "$$(realpath $(@D))" && start=$$(date +%s) && { $(EQUIV) --config job.yaml > run.log 2>&1; code=$$?; } ; \
	echo "eqcheck exit $$code after $$(( $$(date +%s) - start )) s" > summary.tmp; tail -3 run.log; \
	cat summary.tmp; test $$code -eq 0 && mv summary.tmp summary.txt

equiv-eco-%: $(BUILD_DIR)/%/equiv_eco/summary.txt
	@:

# Four-state reset check of the top: no control output unknown after reset
xcheck:
	$(SIM) sim -f tb/iqc_xcheck.f --top iqc_xcheck_tb --seed 1
	$(SIM) sim -f tb/iqc_xcheck.f --top iqc_xcheck_tb --seed 2

# The same run on the patched copy of a change in metal only, from its own file list
xcheck-%: $(BUILD_DIR)/%/xcheck.f
	$(SIM) sim -f $< --top iqc_xcheck_tb --seed 1
	$(SIM) sim -f $< --top iqc_xcheck_tb --seed 2

.PHONY: xcheck
