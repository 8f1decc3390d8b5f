# The project's own checks of the targets that sign-off does not measure
# PNR, SIM_GATES, SIM_DUMP, THREADS and BUILD_DIR come from the tools include, KIT_DIR from the
# layout include.

# Input stage: place until the routed databases exist, then final
CHECK_STAGE ?= place

# Top level: iqc_top, or a level of a change in metal only on its final layout (ECO_LEVELS, from
# the Makefile), or the top of speed grade 983, whose results go to a folder of their own. The
# grade's top is checked with the grade's partition, and the others with release 1.3's.
CHECK_TOP ?= iqc_top
CHECK_PARTITION := $(if $(filter iqc_top_983,$(CHECK_TOP)),iqc_branch_983,iqc_branch)
CHECK_LEVELS := $(CHECK_PARTITION) $(CHECK_TOP)
CHECKS_DIR := $(BUILD_DIR)/checks/$(if $(filter iqc_top,$(CHECK_TOP)),,$(CHECK_TOP)/)$(CHECK_STAGE)
stage_file = $(BUILD_DIR)/$(1)/$(CHECK_STAGE)/$(CHECK_STAGE).$(2)

# The core clock's period in the benches that the checks run
CHECK_PERIOD_NS := $(if $(filter iqc_top_983,$(CHECK_TOP)),1.016,1.25)

ifneq ($(filter-out iqc_top iqc_top_983 $(ECO_LEVELS),$(CHECK_TOP)),)
$(error CHECK_TOP is iqc_top, iqc_top_983 or one of $(ECO_LEVELS), not $(CHECK_TOP))
endif
ifneq ($(filter $(ECO_LEVELS),$(CHECK_TOP)),)
ifneq ($(CHECK_STAGE),final)
$(error $(CHECK_TOP) has a final layout only, so its checks take CHECK_STAGE=final)
endif
endif
# A check of a change's level writes to that level's folder, so it never runs under another top.
$(foreach level,$(filter-out $(CHECK_TOP),$(ECO_LEVELS)),\
	$(if $(filter check-%,$(filter %-$(level),$(MAKECMDGOALS))),\
		$(error the checks of $(level) take CHECK_TOP=$(level) CHECK_STAGE=final)))

# A change in metal only keeps its base level's top module, settings and earlier stages, and
# has constraints of its own. A grade keeps the module, and has settings and stages of its own.
check_base = $(or $($(1)_TOP),$(1))
check_level = $(if $(wildcard flow/$(1).tcl),$(1),$(call check_base,$(1)))
check_settings = flow/$(call check_level,$(1)).tcl
check_sdc = $(patsubst %.func.sdc,%.$(2).sdc,$(or $($(1)_FUNC_SDC),constraints/$(1).func.sdc))
is_top = $(filter iqc_top iqc_top_983 $(ECO_LEVELS),$(1))

# The partition's views of the same stage: the placed ones, or those of its final layout
CHECK_VIEWS := $(if $(filter final,$(CHECK_STAGE)),$(BUILD_DIR)/$(CHECK_PARTITION)/final/views,$(BUILD_DIR)/$(CHECK_PARTITION)/views)
PARTITION_LEF_FILE := $(CHECK_VIEWS)/iqc_branch.lef
PARTITION_LIB_SS := $(CHECK_VIEWS)/iqc_branch_ss.lib
CHECK_RC ?= $(LAYOUT_RC)
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Parasitics
# Extracted ones come from sign-off and belong to the final layout. Before that, or where a
# level has none yet, the checks estimate them from the DEF and say so.
SIGNOFF_CORNER_ss := SS
SIGNOFF_CORNER_tt := TT
SIGNOFF_CORNER_ff := FF
SIGNOFF_SPEF = $(BUILD_DIR)/signoff/$(1)/parasitics/$(SIGNOFF_CORNER_$(2)).spef
# At the final stage a missing extraction stops the check, because an estimate would judge a
# routed layout by placement's wires.
spef_source = $(if $(filter final,$(CHECK_STAGE)),extracted,estimated)
spef_file = $(if $(filter final,$(CHECK_STAGE)),$(call SIGNOFF_SPEF,$(1),$(2)),$(CHECKS_DIR)/$(1)/estimated.spef)

# Stamps of the files that the checks make on the way
$(foreach level,$(CHECK_LEVELS),\
	$(call stamp,$(CHECKS_DIR)/$(level)/stamps/spef.txt,\
		scripts/estimate_spef.tcl $(CHECK_RC) $(wildcard flow/rc/$(level).tcl flow/rc/$(call level_top,$(level)).tcl) $(KIT_FILES),PNR CHECK_RC)\
	$(call stamp,$(CHECKS_DIR)/$(level)/stamps/scan_chains.txt,scripts/scan_chains.tcl $(KIT_FILES),PNR)\
	$(call stamp,$(CHECKS_DIR)/$(level)/stamps/rc_fit.txt,scripts/rc_fit.py,PYTHON)\
	$(call stamp,$(CHECKS_DIR)/$(level)/stamps/endpoints.txt,\
		scripts/endpoint_slacks.tcl scripts/load_timing.tcl $(call check_sdc,$(level),func) $(KIT_FILES),PNR))
$(call stamp,$(CHECKS_DIR)/stamps/cells.txt,scripts/cell_models.tcl,CELL_MODELS)

# The bench of a change in metal only is its patched copy under the build folder.
BENCH_SOURCE := $(if $(filter $(ECO_LEVELS),$(CHECK_TOP)),$(BUILD_DIR)/$(CHECK_TOP)/src/)
BENCH_FILES := $(BENCH_SOURCE)rtl/iqc_halfband_pkg.sv $(BENCH_SOURCE)tb/iqc_tb_pkg.sv $(BENCH_SOURCE)tb/iqc_top_tb.sv

# The cell models set a precision of 10 ps, which the bench inherits behind them: its half period
# of 0.625 ns rounds to 0.63 ns, so the power runs of release 1.3 and earlier clocked the core at
# 1.26 ns. The grade's runs put a precision of 1 ps in front of the bench, so that 1.016 ns holds.
BENCH_TIMESCALE := $(if $(filter iqc_top_983,$(CHECK_TOP)),sim/bench_timescale.sv)
$(call stamp,$(CHECKS_DIR)/power/stamps/bench.txt,\
	sim/models/fakeram_256x64.sv sim/models/fakeregfile_128x64.sv $(BENCH_TIMESCALE) $(BENCH_FILES),\
	SIM_GATES SIM_DUMP)

$(CHECKS_DIR)/$(CHECK_PARTITION)/estimated.spef: $(CHECKS_DIR)/$(CHECK_PARTITION)/stamps/spef.txt $(call stage_file,$(CHECK_PARTITION),def)
	mkdir -p $(@D)
	LEVEL=$(CHECK_PARTITION) KIT_TCL=$(KIT_DIR)/kit.tcl DEF=$(call stage_file,$(CHECK_PARTITION),def) RC_TCL=$(CHECK_RC) SPEF=$@ \
	$(PNR) scripts/estimate_spef.tcl > $(@D)/estimate_spef.log 2>&1 || { tail -20 $(@D)/estimate_spef.log; exit 1; }

$(CHECKS_DIR)/$(CHECK_TOP)/estimated.spef: $(CHECKS_DIR)/$(CHECK_TOP)/stamps/spef.txt $(call stage_file,$(CHECK_TOP),def) \
		$(PARTITION_LEF_FILE)
	mkdir -p $(@D)
	LEVEL=$(CHECK_TOP) KIT_TCL=$(KIT_DIR)/kit.tcl DEF=$(call stage_file,$(CHECK_TOP),def) RC_TCL=$(CHECK_RC) SPEF=$@ \
	PARTITION_LEF=$(PARTITION_LEF_FILE) PARTITION_LIB=$(PARTITION_LIB_SS) \
	$(PNR) scripts/estimate_spef.tcl > $(@D)/estimate_spef.log 2>&1 || { tail -20 $(@D)/estimate_spef.log; exit 1; }

# Scan shift simulation
# Chain lengths are traced in the DEF. The top's chains run through the partitions, so the
# partition's chain file is read there.
$(CHECKS_DIR)/cells.v: $(CHECKS_DIR)/stamps/cells.txt
	mkdir -p $(@D)
	tclsh scripts/cell_models.tcl $(CELL_MODELS) $@

$(CHECKS_DIR)/$(CHECK_PARTITION)/chains.txt: $(CHECKS_DIR)/$(CHECK_PARTITION)/stamps/scan_chains.txt $(call stage_file,$(CHECK_PARTITION),def)
	mkdir -p $(@D)
	KIT_TCL=$(KIT_DIR)/kit.tcl DEF=$(call stage_file,$(CHECK_PARTITION),def) CHAINS=$@ WRAPPER=$(@D)/scan_shift_dut.sv \
	$(PNR) scripts/scan_chains.tcl > $(@D)/scan_chains.log 2>&1 || { tail -20 $(@D)/scan_chains.log; exit 1; }

$(CHECKS_DIR)/$(CHECK_TOP)/chains.txt: $(CHECKS_DIR)/$(CHECK_TOP)/stamps/scan_chains.txt $(call stage_file,$(CHECK_TOP),def) \
		$(CHECKS_DIR)/$(CHECK_PARTITION)/chains.txt
	mkdir -p $(@D)
	KIT_TCL=$(KIT_DIR)/kit.tcl DEF=$(call stage_file,$(CHECK_TOP),def) CHAINS=$@ WRAPPER=$(@D)/scan_shift_dut.sv \
	PARTITION_LEF=$(PARTITION_LEF_FILE) PARTITION_CHAINS=$(CHECKS_DIR)/$(CHECK_PARTITION)/chains.txt \
	$(PNR) scripts/scan_chains.tcl > $(@D)/scan_chains.log 2>&1 || { tail -20 $(@D)/scan_chains.log; exit 1; }

$(CHECK_PARTITION)_SCAN_NETLISTS = $(call stage_file,$(CHECK_PARTITION),v)
$(CHECK_TOP)_SCAN_NETLISTS = $(call stage_file,$(CHECK_PARTITION),v) $(call stage_file,$(CHECK_TOP),v)

.SECONDEXPANSION:

check-scan-shift-%: $(CHECKS_DIR)/%/chains.txt $(CHECKS_DIR)/cells.v scripts/scan_shift_tb.sv $$($$*_SCAN_NETLISTS)
	$(if $(SIM_GATES),,$(error SIM_GATES, the gate-level simulation command, is not set))
	printf '%s\n' $(CHECKS_DIR)/cells.v sim/models/fakeram_256x64.sv sim/models/fakeregfile_128x64.sv \
	$($*_SCAN_NETLISTS) $(CHECKS_DIR)/$*/scan_shift_dut.sv scripts/scan_shift_tb.sv > $(CHECKS_DIR)/$*/scan_shift.f
	$(SIM_GATES) -f $(CHECKS_DIR)/$*/scan_shift.f --top scan_shift_tb +chains=$(CHECKS_DIR)/$*/chains.txt \
	> $(CHECKS_DIR)/$*/scan_shift.log 2>&1; code=$$?; grep -E '^(PASS|FAIL|scan_shift)' $(CHECKS_DIR)/$*/scan_shift.log; \
	test $$code -eq 0 && grep -q '^scan_shift: passed' $(CHECKS_DIR)/$*/scan_shift.log \
	|| { tail -5 $(CHECKS_DIR)/$*/scan_shift.log; exit 1; }

# Utilization and SLVT share
check-utilization-%: $$(call stage_file,$$*,def) scripts/utilization_slvt.tcl $$(call check_settings,$$*)
	mkdir -p $(CHECKS_DIR)/$*
	LEVEL=$* SETTINGS=$(call check_settings,$*) STAGE=$(CHECK_STAGE) KIT_TCL=$(KIT_DIR)/kit.tcl DEF=$< \
	$(if $(call is_top,$*),PARTITION_LEF=$(PARTITION_LEF_FILE)) \
	$(PNR) scripts/utilization_slvt.tcl > $(CHECKS_DIR)/$*/utilization.log 2>&1; code=$$?; \
	grep -E '^(PASS|FAIL|INFO|NOT MEASURED|utilization_slvt)' $(CHECKS_DIR)/$*/utilization.log; \
	test $$code -eq 0 && grep -q '^utilization_slvt: .* passed' $(CHECKS_DIR)/$*/utilization.log

# Floorplan and scan check of a level's layout at the check stage
# The layout stages run it on the placed level (check-floorplan-LEVEL). This one reads the DEF of
# the check stage, so that the routed level and a change in metal only keep to the same plan.
check-layout-%: $$(call stage_file,$$*,def) scripts/check_floorplan.tcl $$(call check_settings,$$*)
	mkdir -p $(CHECKS_DIR)/$*
	LEVEL=$(call check_level,$*) STAGE=$(CHECK_STAGE) KIT_TCL=$(KIT_DIR)/kit.tcl DEF=$< \
	$(if $(call is_top,$*),PARTITION_LEF=$(PARTITION_LEF_FILE)) \
	$(PNR) scripts/check_floorplan.tcl > $(CHECKS_DIR)/$*/layout.log 2>&1; code=$$?; \
	grep -E '^(PASS|FAIL|check_floorplan)' $(CHECKS_DIR)/$*/layout.log; \
	test $$code -eq 0 && tail -1 $(CHECKS_DIR)/$*/layout.log | grep -q '^check_floorplan: .* passed$$'

# Spare cells of the top
check-spares-$(CHECK_TOP): $(call stage_file,$(CHECK_TOP),def) scripts/spare_cells.tcl $(call check_settings,$(CHECK_TOP))
	mkdir -p $(CHECKS_DIR)/$(CHECK_TOP)
	LEVEL=$(call check_level,$(CHECK_TOP)) KIT_TCL=$(KIT_DIR)/kit.tcl DEF=$< PARTITION_LEF=$(PARTITION_LEF_FILE) \
	$(PNR) scripts/spare_cells.tcl > $(CHECKS_DIR)/$(CHECK_TOP)/spares.log 2>&1; code=$$?; \
	grep -E '^(PASS|FAIL|INFO|spare_cells)' $(CHECKS_DIR)/$(CHECK_TOP)/spares.log; \
	test $$code -eq 0 && tail -1 $(CHECKS_DIR)/$(CHECK_TOP)/spares.log \
	| grep -q '^spare_cells: $(call check_level,$(CHECK_TOP)) passed$$'

.PHONY: check-spares-$(CHECK_TOP)

# Timing sessions
# One session per corner, or per mode and corner. The flat design is the top with the
# partition's netlist and parasitics under each instance.
CHECK_CORNERS := ss tt ff
FLAT_CORNERS := ss ff
FLAT_MODES := func shift

timing_env = KIT_TCL=$(KIT_DIR)/kit.tcl STAGE=$(CHECK_STAGE) CORNER=$(2) \
	$(if $(filter flat,$(1)),DESIGN=flat NETLIST=$(call stage_file,$(CHECK_TOP),v) PARTITION_NETLIST=$(call stage_file,$(CHECK_PARTITION),v) \
	SPEF=$(call spef_file,$(CHECK_TOP),$(2)) PARTITION_SPEF=$(call spef_file,$(CHECK_PARTITION),$(2)) \
	PARASITICS_SOURCE=$(if $(filter estimated,$(call spef_source,$(CHECK_TOP),$(2)) $(call spef_source,$(CHECK_PARTITION),$(2))),estimated,extracted),\
	DESIGN=$(call check_base,$(1)) NETLIST=$(call stage_file,$(1),v) SPEF=$(call spef_file,$(1),$(2)) \
	PARASITICS_SOURCE=$(call spef_source,$(1),$(2)) PARTITION_LIB=$(CHECK_VIEWS)/iqc_branch_$(2).lib)

level_timing_inputs = $(foreach corner,$(CHECK_CORNERS),$(call spef_file,$(1),$(corner)))
$(CHECK_PARTITION)_TIMING_INPUTS = $(call level_timing_inputs,$(CHECK_PARTITION))
$(CHECK_TOP)_TIMING_INPUTS = $(call level_timing_inputs,$(CHECK_TOP))
flat_TIMING_INPUTS = $($(CHECK_PARTITION)_TIMING_INPUTS) $($(CHECK_TOP)_TIMING_INPUTS)
$(CHECK_PARTITION)_SDC_LEVEL = $(CHECK_PARTITION)
$(CHECK_TOP)_SDC_LEVEL = $(CHECK_TOP)
flat_SDC_LEVEL = $(CHECK_TOP)

# Clock arrival
clock_arrival_run = $(call timing_env,$(1),$(2)) SDC=$(call check_sdc,$($(1)_SDC_LEVEL),func) \
	$(PNR) scripts/clock_arrival.tcl > $(CHECKS_DIR)/$(1)/clock_arrival_$(2).log 2>&1; code=$$?; \
	grep -E '^(PASS|FAIL|INFO|NOT MEASURED|clock_arrival)' $(CHECKS_DIR)/$(1)/clock_arrival_$(2).log; \
	test $$code -eq 0 && grep -q '^clock_arrival: .* passed' $(CHECKS_DIR)/$(1)/clock_arrival_$(2).log || failed=1;

check-clock-arrival-%: $$($$*_TIMING_INPUTS) scripts/clock_arrival.tcl scripts/load_timing.tcl
	mkdir -p $(CHECKS_DIR)/$*
	failed=0; $(foreach corner,$(CHECK_CORNERS),$(call clock_arrival_run,$*,$(corner))) test $$failed -eq 0

# Flat constraints
# The flat ones are the top's with the crossings inside the partitions. A change in metal only
# takes them with its own top constraints, which hold its new crossing, in place of the top's.
ifeq ($(filter $(ECO_LEVELS),$(CHECK_TOP)),)
flat_sdc = constraints/$(if $(filter iqc_top_983,$(CHECK_TOP)),flat_983,flat).$(1).sdc
else
flat_sdc = $(CHECKS_DIR)/flat/flat.$(1).sdc

$(foreach mode,$(FLAT_MODES),$(call flat_sdc,$(mode))): $(CHECKS_DIR)/flat/flat.%.sdc: constraints/flat.%.sdc \
		$(foreach mode,$(FLAT_MODES),$(call check_sdc,$(CHECK_TOP),$(mode)))
	mkdir -p $(@D)
	sed 's#^source constraints/iqc_top\.$*\.sdc$$#source $(call check_sdc,$(CHECK_TOP),$*)#' $< > $@.tmp
	grep -qx 'source $(call check_sdc,$(CHECK_TOP),$*)' $@.tmp \
	|| { echo "FAIL  $<: no line that sources constraints/iqc_top.$*.sdc"; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
endif

# Flat timing
flat_timing_run = $(call timing_env,flat,$(2)) MODE=$(1) SDC=$(call flat_sdc,$(1)) \
	$(PNR) scripts/flat_timing.tcl > $(CHECKS_DIR)/flat/timing_$(1)_$(2).log 2>&1; code=$$?; \
	grep -E '^(PASS|FAIL|INFO|NOTE|flat_timing)' $(CHECKS_DIR)/flat/timing_$(1)_$(2).log; \
	test $$code -eq 0 && grep -q '^flat_timing: .* passed' $(CHECKS_DIR)/flat/timing_$(1)_$(2).log || failed=1;

check-flat-timing: $(flat_TIMING_INPUTS) $(foreach mode,$(FLAT_MODES),$(call flat_sdc,$(mode))) scripts/flat_timing.tcl \
		scripts/load_timing.tcl
	mkdir -p $(CHECKS_DIR)/flat
	failed=0; $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_timing_run,$(mode),$(corner)))) \
	test $$failed -eq 0

# Stream port slack and clock arrival by register group
# A report for the run records of the top's clock, so it is not among the checks. It times the
# flat hierarchy, and the top alone with the partition's views as sign-off does.
stream_clock_run = $(call timing_env,$(1),$(3)) MODE=$(2) \
	SDC=$(if $(filter flat,$(1)),$(call flat_sdc,$(2)),$(call check_sdc,$(CHECK_TOP),$(2))) \
	$(PNR) scripts/stream_clock.tcl > $(CHECKS_DIR)/flat/stream_clock_$(1)_$(2)_$(3).log 2>&1 \
	&& grep -E '^(STREAM|CLOCK|LEAVES|NOTE)' $(CHECKS_DIR)/flat/stream_clock_$(1)_$(2)_$(3).log \
	|| { tail -5 $(CHECKS_DIR)/flat/stream_clock_$(1)_$(2)_$(3).log; exit 1; };

stream-clock: $(flat_TIMING_INPUTS) $(foreach mode,$(FLAT_MODES),$(call flat_sdc,$(mode))) scripts/stream_clock.tcl \
		scripts/load_timing.tcl
	mkdir -p $(CHECKS_DIR)/flat
	$(foreach design,flat $(CHECK_TOP),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(CHECK_CORNERS),\
		$(call stream_clock_run,$(design),$(mode),$(corner)))))

.PHONY: stream-clock

# IR drop of both levels together, from their sign-off reports
check-ir-split:
	tclsh scripts/ir_split.tcl $(BUILD_DIR)/signoff/$(CHECK_PARTITION)/report.json $(BUILD_DIR)/signoff/$(CHECK_TOP)/report.json

# Idle power
# The top-level testbench runs on the flat netlists, with a dump of its idle and workload runs.
# The dumps are large (0.5 GB for the idle run and 9 GB for the workload run on the final
# netlists) and stay in the build folder.
POWER_NETLISTS = $(call stage_file,$(CHECK_PARTITION),v) $(call stage_file,$(CHECK_TOP),v)

$(CHECKS_DIR)/power/%.vcd: $(CHECKS_DIR)/power/stamps/bench.txt $(CHECKS_DIR)/cells.v $(POWER_NETLISTS) \
		$(if $(BENCH_SOURCE),$(BENCH_SOURCE)applied.txt)
	$(if $(SIM_GATES),,$(error SIM_GATES, the gate-level simulation command, is not set))
	mkdir -p $(@D)
	printf '%s\n' $(CHECKS_DIR)/cells.v sim/models/fakeram_256x64.sv sim/models/fakeregfile_128x64.sv \
	$(POWER_NETLISTS) $(BENCH_TIMESCALE) $(BENCH_FILES) > $(@D)/bench.f
	$(SIM_GATES) -f $(@D)/bench.f --top iqc_top_tb $(SIM_DUMP) $@ +test=$* +period_ns=$(CHECK_PERIOD_NS) > $(@D)/$*.log 2>&1 \
	|| { tail -5 $(@D)/$*.log; rm -f $@; exit 1; }

check-idle-power: $(CHECKS_DIR)/power/idle.vcd $(CHECKS_DIR)/power/workload.vcd $(call spef_file,$(CHECK_TOP),tt) \
	$(call spef_file,$(CHECK_PARTITION),tt) scripts/idle_power.tcl scripts/load_timing.tcl
	$(call timing_env,flat,tt) SDC=$(call check_sdc,$(CHECK_TOP),func) VCD_SCOPE=iqc_top_tb/dut \
	IDLE_LOG=$(CHECKS_DIR)/power/idle.log IDLE_VCD=$(CHECKS_DIR)/power/idle.vcd \
	WORKLOAD_LOG=$(CHECKS_DIR)/power/workload.log WORKLOAD_VCD=$(CHECKS_DIR)/power/workload.vcd \
	$(PNR) scripts/idle_power.tcl > $(CHECKS_DIR)/power/idle_power.log 2>&1; code=$$?; \
	grep -E '^(PASS|FAIL|INFO|idle_power)' $(CHECKS_DIR)/power/idle_power.log; \
	test $$code -eq 0 && grep -q '^idle_power: passed' $(CHECKS_DIR)/power/idle_power.log

# Top and partition power at full load
# Standard-cell power at TT over the workload run's full-load window, for the top's own cells and
# for each partition instance. It is defined on the final layout with the sign-off extraction
# only. TOP_POWER_MAX_MW bounds the top's own figure without its unused spare cells, at release
# 1.1's figure unless given.
TOP_POWER_MAX_MW ?= 8.418

ifeq ($(CHECK_STAGE),final)
check-top-power: $(CHECKS_DIR)/power/workload.vcd $(call spef_file,$(CHECK_TOP),tt) $(call spef_file,$(CHECK_PARTITION),tt) \
		scripts/top_power.tcl scripts/load_timing.tcl
	$(call timing_env,flat,tt) SDC=$(call check_sdc,$(CHECK_TOP),func) VCD_SCOPE=iqc_top_tb/dut \
	WORKLOAD_LOG=$(CHECKS_DIR)/power/workload.log WORKLOAD_VCD=$(CHECKS_DIR)/power/workload.vcd \
	MAX_TOP_MW=$(TOP_POWER_MAX_MW) \
	$(PNR) scripts/top_power.tcl > $(CHECKS_DIR)/power/top_power.log 2>&1; code=$$?; \
	grep -E '^(PASS|FAIL|INFO|top_power)' $(CHECKS_DIR)/power/top_power.log; \
	test $$code -eq 0 && grep -q '^top_power: .* passed$$' $(CHECKS_DIR)/power/top_power.log
else
check-top-power:
	@echo "FAIL  top power: measured on the final layout only, run it with CHECK_STAGE=final"; exit 1
endif

.PHONY: check-top-power

# Per-layer RC fit and its comparison
# Both need a routed level with extracted parasitics. The comparison judges the table that the
# layout stages source for the level (CHECK_RC, flow/rc.tcl by default, under the level name that
# the stages pass). A change in metal only has no placement of its own, so its base level's table
# is judged on its layout. A fresh fit of the same layout is printed beside it and not judged.
RC_SPEF = $(call SIGNOFF_SPEF,$(1),ss)
rc_level = $(if $(filter $(ECO_LEVELS),$(1)),$(call check_base,$(1)),$(1))

# The extraction comes from sign-off, so a missing one fails the check when it runs.
$(foreach level,$(CHECK_LEVELS),$(call stamp,$(CHECKS_DIR)/$(level)/stamps/lengths.txt,scripts/estimated_lengths.tcl $(KIT_FILES),PNR))

$(CHECKS_DIR)/%/estimated_lengths.txt: $(CHECKS_DIR)/%/stamps/lengths.txt $(BUILD_DIR)/%/final/final.def \
		$$(if $$(call is_top,$$*),$$(PARTITION_LEF_FILE) $$(PARTITION_LIB_SS))
	mkdir -p $(@D)
	KIT_TCL=$(KIT_DIR)/kit.tcl DEF=$(BUILD_DIR)/$*/final/final.def LENGTHS=$@ \
	$(if $(call is_top,$*),PARTITION_LEF=$(PARTITION_LEF_FILE) PARTITION_LIB=$(PARTITION_LIB_SS)) \
	$(PNR) scripts/estimated_lengths.tcl > $(@D)/estimated_lengths.log 2>&1 || { tail -5 $(@D)/estimated_lengths.log; exit 1; }

$(CHECKS_DIR)/%/fitted_rc.tcl: $(CHECKS_DIR)/%/stamps/rc_fit.txt $(BUILD_DIR)/%/final/final.def \
		$(CHECKS_DIR)/%/estimated_lengths.txt $$(wildcard $$(call RC_SPEF,$$*))
	mkdir -p $(@D)
	$(PYTHON) scripts/rc_fit.py $(BUILD_DIR)/$*/final/final.def $(call RC_SPEF,$*) $@ $(CHECKS_DIR)/$*/estimated_lengths.txt

check-rc-fit-%: $(CHECKS_DIR)/%/fitted_rc.tcl scripts/rc_compare.tcl $(CHECK_RC) \
		$$(wildcard flow/rc/$$(call rc_level,$$*).tcl flow/rc/$$(call level_top,$$*).tcl)
	LEVEL=$(call rc_level,$*) KIT_TCL=$(KIT_DIR)/kit.tcl DEF=$(BUILD_DIR)/$*/final/final.def SDC=$(call check_sdc,$*,func) \
	SPEF=$(call RC_SPEF,$*) RC_TCL=$(CHECK_RC) RC_REFIT=$< \
	$(if $(call is_top,$*),PARTITION_LEF=$(PARTITION_LEF_FILE) PARTITION_LIB=$(PARTITION_LIB_SS)) \
	$(PNR) scripts/rc_compare.tcl > $(CHECKS_DIR)/$*/rc_compare.log 2>&1; code=$$?; \
	grep -E '^(PASS|FAIL|INFO|rc:|rc_compare)' $(CHECKS_DIR)/$*/rc_compare.log; \
	test $$code -eq 0 && grep -q '^rc_compare: passed' $(CHECKS_DIR)/$*/rc_compare.log

# Stage setup margins
# The layout stages write endpoints.rpt where they repair setup. After extraction every
# endpoint's slack is reported on the final netlist at the slow corner. A change in metal only
# has no layout stages of its own, so its extraction follows those of its base level.
STAGE_REPORTS := place cts route
stage_reports = $(foreach stage,$(STAGE_REPORTS),\
	$(if $(wildcard $(BUILD_DIR)/$(1)/$(stage)/endpoints.rpt),$(stage):$(BUILD_DIR)/$(1)/$(stage)/endpoints.rpt))

$(CHECKS_DIR)/%/endpoints_extracted.rpt: $(CHECKS_DIR)/%/stamps/endpoints.txt $(BUILD_DIR)/%/final/final.v \
		$$(wildcard $$(call RC_SPEF,$$*))
	mkdir -p $(@D)
	KIT_TCL=$(KIT_DIR)/kit.tcl STAGE=final CORNER=ss DESIGN=$(call check_base,$*) NETLIST=$(BUILD_DIR)/$*/final/final.v \
	SPEF=$(call RC_SPEF,$*) PARASITICS_SOURCE=extracted PARTITION_LIB=$(PARTITION_LIB_SS) SDC=$(call check_sdc,$*,func) ENDPOINTS=$@ \
	$(PNR) scripts/endpoint_slacks.tcl > $(@D)/endpoint_slacks.log 2>&1 || { tail -5 $(@D)/endpoint_slacks.log; exit 1; }

check-stage-margins-%: $(CHECKS_DIR)/%/endpoints_extracted.rpt scripts/stage_margins.tcl
	tclsh scripts/stage_margins.tcl $(call check_settings,$*) $(call stage_reports,$(call check_level,$*)) extracted:$<

# Files the checks make on the way are kept, so that a restored build folder keeps them too.
.PRECIOUS: $(CHECKS_DIR)/%/estimated.spef $(CHECKS_DIR)/%/chains.txt $(CHECKS_DIR)/power/%.vcd \
	$(CHECKS_DIR)/%/fitted_rc.tcl $(CHECKS_DIR)/%/endpoints_extracted.rpt

# The top's own registers are part of the flat hierarchy, whose clock arrival is the target.
CHECKS := check-scan-shift-iqc_branch check-scan-shift-iqc_top check-layout-iqc_branch check-layout-iqc_top \
	check-utilization-iqc_branch \
	check-utilization-iqc_top check-clock-arrival-iqc_branch check-clock-arrival-flat \
	check-flat-timing check-ir-split check-idle-power check-top-power check-rc-fit-iqc_branch \
	check-rc-fit-iqc_top check-stage-margins-iqc_branch check-stage-margins-iqc_top check-spares-iqc_top

# Checks of the change in metal only, with CHECK_TOP=iqc_top_ru_id CHECK_STAGE=final. Its partition
# is release 1.2's, whose own checks stand in CHECKS.
ECO_CHECKS := check-scan-shift-iqc_top_ru_id check-layout-iqc_top_ru_id check-utilization-iqc_top_ru_id \
	check-clock-arrival-flat check-flat-timing check-ir-split check-idle-power check-top-power \
	check-rc-fit-iqc_top_ru_id check-stage-margins-iqc_top_ru_id check-spares-iqc_top_ru_id

# Every check runs, and the target fails if one of them did.
checks:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k $(CHECKS)

eco-checks:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k CHECK_TOP=iqc_top_ru_id CHECK_STAGE=final $(ECO_CHECKS)

.PHONY: checks eco-checks check-flat-timing check-ir-split check-idle-power

# Fitted RC table of a level, for the layout stages before routing
# It rewrites the committed table from the level's routed layout, so run it by hand after a
# routed run and commit the result with that run's record.
rc-table-%: $(CHECKS_DIR)/%/fitted_rc.tcl
	{ echo "# Generated by scripts/rc_fit.py from the extraction of the routed $* (make CHECK_STAGE=final$(if $(filter-out iqc_top,$(CHECK_TOP)), CHECK_TOP=$(CHECK_TOP)) rc-table-$*);"; \
	echo "# do not edit by hand."; cat $<; } > flow/rc/$*.tcl

# DRC markers by region
# Counts each marker class of a level's sign-off DRC report inside the partitions, at their edges
# and in the top's strips and channels. It is a report, so it is not among the checks. The inputs
# are not prerequisites, so that the report never starts a layout build, and the script fails on
# a missing one.
drc-regions-%: scripts/drc_regions.py
	$(PYTHON) scripts/drc_regions.py $(BUILD_DIR)/signoff/$*/drc/violations.txt $(BUILD_DIR)/$*/final/final.def \
	$(if $(call is_top,$*),$(BUILD_DIR)/$(CHECK_PARTITION)/final/views/iqc_branch.lef)
