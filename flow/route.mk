# Layout stages from the clock tree to GDS, for each level, and the partition's views from its final layout
# PNR, THREADS, BUILD_DIR, KIT_DIR, LAYOUT_RC, LAYOUT_ENV and FINAL_VIEWS come from the includes before this one.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
GDS_TECH ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
PYTHON_KLAYOUT ?= $(PYTHON_EXE)

ROUTE_ENV = $(LAYOUT_ENV) RCX_RULES=$(RCX_RULES)

# The top's GDS takes the partition's own final GDS for each of its eight instances.
iqc_top_GDS_LEFS = $(FINAL_VIEWS)/iqc_branch.lef
iqc_top_GDS_CELLS = $(BUILD_DIR)/iqc_branch/final/final.gds

# Stamps
# The copy into final/ has no input of its own and follows the ECO round by date. The routing stage
# also reads the router's own settings of a level, which stand in tools/ where it has any.
router_settings = $(if $(filter route,$(2)),$(wildcard tools/route_$(1).tcl))

$(foreach level,$(LEVELS) $(GRADE_LEVELS),\
	$(foreach stage,cts route finish eco,$(call stamp,$(BUILD_DIR)/$(level)/stamps/$(stage).txt,\
		$(call layout_inputs,$(level),$(stage),flow/corners.tcl $(call rc_inputs,$(level)) $(call router_settings,$(level),$(stage))),\
		$(call LAYOUT_SETTINGS,$(level)) RCX_RULES))\
	$(call stamp,$(BUILD_DIR)/$(level)/stamps/gds.txt,scripts/def2gds.py $(KIT_FILES),\
		PYTHON_KLAYOUT GDS_TECH $(level)_GDS_LEFS $(level)_GDS_CELLS)\
	$(call stamp,$(BUILD_DIR)/$(level)/stamps/netlist.txt,flow/netlist.tcl,PNR))

.SECONDEXPANSION:

# Clock tree, with repair at SS and FF
$(BUILD_DIR)/%/cts/cts.odb: $(BUILD_DIR)/%/stamps/cts.txt $(BUILD_DIR)/%/place/place.odb
	mkdir -p $(@D)
	$(ROUTE_ENV) $($*_LAYOUT_ENV) OUT_DIR=$(@D) DB_IN=$(BUILD_DIR)/$*/place/place.odb \
	$(PNR) flow/cts.tcl > $(@D)/cts.log 2>&1 || { tail -20 $(@D)/cts.log; exit 1; }
	grep -h -e '^worst slack' -e '^tns' $(@D)/cts.log

# Global and detailed route
$(BUILD_DIR)/%/route/route.odb: $(BUILD_DIR)/%/stamps/route.txt $(BUILD_DIR)/%/cts/cts.odb
	mkdir -p $(@D)
	$(ROUTE_ENV) $($*_LAYOUT_ENV) OUT_DIR=$(@D) DB_IN=$(BUILD_DIR)/$*/cts/cts.odb \
	$(PNR) flow/route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	grep -h -e 'GRT-9010' -e 'GRT-9011' -e 'DRT-9905' $(@D)/route.log

# Fill, supplies, final database and netlist, router checks
$(BUILD_DIR)/%/finish/finish.odb: $(BUILD_DIR)/%/stamps/finish.txt $(BUILD_DIR)/%/route/route.odb
	mkdir -p $(@D)
	$(ROUTE_ENV) $($*_LAYOUT_ENV) OUT_DIR=$(@D) STEM=finish DB_IN=$(BUILD_DIR)/$*/route/route.odb \
	$(PNR) flow/finish.tcl > $(@D)/finish.log 2>&1 || { tail -20 $(@D)/finish.log; exit 1; }
	grep -h -e '^router violations' -e '^wiring faults' -e '^worst slack' -e '^tns' $(@D)/finish.log

# ECO round on the routed database; it writes the database unchanged when nothing misses.
$(BUILD_DIR)/%/eco/eco.odb: $(BUILD_DIR)/%/stamps/eco.txt $(BUILD_DIR)/%/finish/finish.odb
	mkdir -p $(@D)
	$(ROUTE_ENV) $($*_LAYOUT_ENV) OUT_DIR=$(@D) STEM=eco DB_IN=$(BUILD_DIR)/$*/finish/finish.odb \
	$(PNR) flow/eco.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }
	grep -h -e '^eco:' -e '^worst slack' -e '^tns' $(@D)/eco.log

# Final layout
$(BUILD_DIR)/%/final/final.odb $(BUILD_DIR)/%/final/final.def $(BUILD_DIR)/%/final/final.v: $(BUILD_DIR)/%/eco/eco.odb
	mkdir -p $(@D)
	cp $(BUILD_DIR)/$*/eco/eco.odb $(@D)/final.odb
	cp $(BUILD_DIR)/$*/eco/eco.def $(@D)/final.def
	cp $(BUILD_DIR)/$*/eco/eco.v $(@D)/final.v
	cp $(BUILD_DIR)/$*/eco/eco.spef $(@D)/final.spef

$(BUILD_DIR)/%/final/final.gds: $(BUILD_DIR)/%/stamps/gds.txt $(BUILD_DIR)/%/final/final.odb $$($$*_GDS_LEFS) $$($$*_GDS_CELLS)
	$(PYTHON_KLAYOUT) scripts/def2gds.py --def $(BUILD_DIR)/$*/final/final.def --tech $(GDS_TECH) \
	$(addprefix --lef ,$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $($*_GDS_LEFS)) \
	$(addprefix --gds ,$(KIT_CELL_GDS) $($*_GDS_CELLS)) --allow-empty 'fake.*' --out $@

# Picture of the routed level
$(BUILD_DIR)/%/final/layout.png: $(BUILD_DIR)/%/stamps/picture.txt $(BUILD_DIR)/%/final/final.odb
	QT_QPA_PLATFORM=offscreen KIT_TCL=$(KIT_DIR)/kit.tcl DEF=$(BUILD_DIR)/$*/final/final.def IMAGE=$@ \
	$($*_LAYOUT_ENV) $(OPENROAD) scripts/layout_picture.tcl > $(@D)/picture.log 2>&1

.PRECIOUS: $(BUILD_DIR)/%/cts/cts.odb $(BUILD_DIR)/%/route/route.odb $(BUILD_DIR)/%/finish/finish.odb \
	$(BUILD_DIR)/%/eco/eco.odb $(BUILD_DIR)/%/final/final.odb $(BUILD_DIR)/%/final/final.def \
	$(BUILD_DIR)/%/final/final.v $(BUILD_DIR)/%/final/final.gds $(BUILD_DIR)/%/final/layout.png

# Named once by its path, so that make plans the top's GDS before the partition's exists
.PRECIOUS: $(BUILD_DIR)/iqc_branch/final/final.gds

cts-%: $(BUILD_DIR)/%/cts/cts.odb
	@:

route-%: $(BUILD_DIR)/%/route/route.odb
	@:

finish-%: $(BUILD_DIR)/%/finish/finish.odb
	@:

eco-%: $(BUILD_DIR)/%/eco/eco.odb
	@:

gds-%: $(BUILD_DIR)/%/final/final.gds
	@:

final-picture-%: $(BUILD_DIR)/%/final/layout.png
	@:

# Views of both levels from their final layouts
# A change in metal only on the top (ECO_LEVELS) gets the top's views from its own final layout
# and its own constraints, which stand beside its patch.
TOP_LEVELS := iqc_top $(ECO_LEVELS)
view_sdc = $(patsubst %.func.sdc,%.$(2).sdc,$(or $($(1)_FUNC_SDC),constraints/$(1).func.sdc))

# A grade's top holds the partition that LEVEL_PARTITION names, and release 1.3's tops hold
# iqc_branch. A partition's views are named after its module, as the top reads them, and a top's
# after its level.
GRADE_TOP_LEVELS := $(strip $(foreach level,$(GRADE_LEVELS),$(if $($(level)_PARTITION),$(level))))
HANDOFF_TOPS := $(TOP_LEVELS) $(GRADE_TOP_LEVELS)
HANDOFF_PARTITIONS := iqc_branch $(foreach level,$(GRADE_TOP_LEVELS),$($(level)_PARTITION))
top_partition = $(or $($(1)_PARTITION),iqc_branch)
partition_lib = $(BUILD_DIR)/$(call top_partition,$(1))/final/views/$(call level_top,$(call top_partition,$(1)))_$(2).lib

final_views_script_iqc_branch := flow/views.tcl
$(foreach level,$(HANDOFF_TOPS),$(eval final_views_script_$(level) := flow/top_views.tcl))

$(foreach level,$(LEVELS) $(ECO_LEVELS) $(GRADE_TOP_LEVELS),$(call stamp,$(BUILD_DIR)/$(level)/stamps/final_views.txt,\
	$(final_views_script_$(level)) $(call view_sdc,$(level),func) $(call rc_inputs,$(level)) $(KIT_FILES),PNR LAYOUT_RC))

# Partition views from the final layout
# One session a view. The model's constraints are read behind the tree, so that port budgets
# count from the registers' mean clock arrival, and views.tcl drops set_driving_cell from them.
$(FINAL_VIEWS)/iqc_branch.lef: $(BUILD_DIR)/iqc_branch/stamps/final_views.txt $(BUILD_DIR)/iqc_branch/final/final.odb
	mkdir -p $(@D)
	KIT_TCL=$(KIT_DIR)/kit.tcl VIEW=lef VIEW_FILE=$@ DB_IN=$(BUILD_DIR)/iqc_branch/final/final.odb \
	$(PNR) flow/views.tcl > $(@D)/lef.log 2>&1 || { tail -20 $(@D)/lef.log; exit 1; }

$(FINAL_VIEWS)/routed.sdc: $(BUILD_DIR)/iqc_branch/stamps/final_views.txt
	mkdir -p $(@D)
	{ echo 'set ::clock_tree_built 1'; cat constraints/iqc_branch.func.sdc; } > $@

$(FINAL_VIEWS)/iqc_branch_%.lib: $(BUILD_DIR)/iqc_branch/stamps/final_views.txt $(FINAL_VIEWS)/routed.sdc \
		$(BUILD_DIR)/iqc_branch/final/final.odb
	mkdir -p $(@D)
	KIT_TCL=$(KIT_DIR)/kit.tcl VIEW=$* VIEW_FILE=$@ DB_IN=$(BUILD_DIR)/iqc_branch/final/final.odb \
	SDC=$(FINAL_VIEWS)/routed.sdc RC_TCL=$(LAYOUT_RC) SPEF=$(BUILD_DIR)/iqc_branch/final/final.spef \
	$(PNR) flow/views.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

final-views-iqc_branch: $(FINAL_VIEWS)/iqc_branch.lef $(FINAL_VIEWS)/iqc_branch_ss.lib \
	$(FINAL_VIEWS)/iqc_branch_tt.lib $(FINAL_VIEWS)/iqc_branch_ff.lib
	@:

# The whole partition: GDS, picture and views
final-iqc_branch: gds-iqc_branch final-picture-iqc_branch final-views-iqc_branch
	@:

# The top's stages read the routed partition's views. Both levels use the same pattern rules, and
# make takes a pattern rule only once in a chain, so the partition is made by a make of its own.
final-iqc_top:
	$(MAKE) final-iqc_branch
	$(MAKE) gds-iqc_top final-picture-iqc_top

place-iqc_top:
	$(MAKE) final-iqc_branch
	$(MAKE) $(BUILD_DIR)/iqc_top/place/place.odb

.PHONY: final-views-iqc_branch final-iqc_branch final-iqc_top place-iqc_top

# Views of each top from its final layout, for chip integration
define top_views_rule
$(BUILD_DIR)/$(1)/final/views/$(1).lef: $(BUILD_DIR)/$(1)/stamps/final_views.txt $(BUILD_DIR)/$(1)/final/final.odb
	mkdir -p $$(@D)
	KIT_TCL=$$(KIT_DIR)/kit.tcl VIEW=lef VIEW_FILE=$$@ DB_IN=$(BUILD_DIR)/$(1)/final/final.odb \
	$$(PNR) flow/top_views.tcl > $$(@D)/lef.log 2>&1 || { tail -20 $$(@D)/lef.log; exit 1; }

$(BUILD_DIR)/$(1)/final/views/routed.sdc: $(BUILD_DIR)/$(1)/stamps/final_views.txt
	mkdir -p $$(@D)
	{ echo 'set ::clock_tree_built 1'; cat $(call view_sdc,$(1),func); } > $$@

$(BUILD_DIR)/$(1)/final/views/$(1)_%.lib: $(BUILD_DIR)/$(1)/stamps/final_views.txt $(BUILD_DIR)/$(1)/final/views/routed.sdc \
		$(BUILD_DIR)/$(1)/final/final.odb $(call partition_lib,$(1),%)
	mkdir -p $$(@D)
	KIT_TCL=$$(KIT_DIR)/kit.tcl VIEW=$$* VIEW_FILE=$$@ DB_IN=$(BUILD_DIR)/$(1)/final/final.odb \
	SDC=$(BUILD_DIR)/$(1)/final/views/routed.sdc SPEF=$(BUILD_DIR)/$(1)/final/final.spef PARTITION_LIB=$(call partition_lib,$(1),$$*) \
	$$(PNR) flow/top_views.tcl > $$(@D)/$$*.log 2>&1 || { tail -20 $$(@D)/$$*.log; exit 1; }

final-views-$(1): $(foreach view,$(1).lef $(1)_ss.lib $(1)_tt.lib $(1)_ff.lib,$(BUILD_DIR)/$(1)/final/views/$(view))
	@:

.PHONY: final-views-$(1)
endef

$(foreach level,$(HANDOFF_TOPS),$(eval $(call top_views_rule,$(level))))

# Final netlist without physical cells, for simulation and timing outside the layout
$(foreach level,$(ECO_LEVELS),$(call stamp,$(BUILD_DIR)/$(level)/stamps/netlist.txt,flow/netlist.tcl,PNR))

$(BUILD_DIR)/%/final/final_logical.v: $(BUILD_DIR)/%/stamps/netlist.txt $(BUILD_DIR)/%/final/final.odb
	DB_IN=$(BUILD_DIR)/$*/final/final.odb NETLIST=$@ \
	$(PNR) flow/netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }
	grep -h '^netlist:' $(@D)/netlist.log

.PRECIOUS: $(BUILD_DIR)/%/final/final_logical.v

# Hand-off of the partition and one top, with a manifest
# The views are taken from the final layouts that the sign-off reports name, and the SPEF is the
# sign-off run's own extraction. A layout that make would rebuild stops the hand-off before
# anything is made, and scripts/handoff.tcl compares every build file with the report's sums.
# HANDOFF_TOP picks the top: iqc_top_ru_id for release 1.3, iqc_top for release 1.2 and
# iqc_top_983 for speed grade 983, which comes with the grade's partition. Every top keeps the
# module name iqc_top, so each hand-off has a folder of its own.
HANDOFF_TOP ?= iqc_top_ru_id
HANDOFF_PARTITION := $(call top_partition,$(HANDOFF_TOP))
HANDOFF_LEVELS := $(HANDOFF_PARTITION) $(HANDOFF_TOP)
HANDOFF_DIR := $(BUILD_DIR)/handoff/$(HANDOFF_TOP)
HANDOFF_LAYOUTS := $(foreach level,$(HANDOFF_LEVELS),$(BUILD_DIR)/$(level)/final/final.odb $(BUILD_DIR)/$(level)/final/final.gds)
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
handoff_spef = $(BUILD_DIR)/signoff/$(1)/parasitics/$(2).spef

# The functional views' core clock, as the manifest gives it
handoff_clock = $(or $($(1)_HANDOFF_CLOCK),800 MHz)

# Shift-mode views of every level
# They have a folder and stamps of their own, because the top's layout reads the functional views
# and must not follow these. The constraints are read behind the tree, as for the functional views.
$(foreach level,$(HANDOFF_PARTITIONS) $(HANDOFF_TOPS),$(eval SHIFT_VIEWS_$(level) := $(BUILD_DIR)/$(level)/final/views_shift))
view_name = $(if $(filter $(1),$(HANDOFF_TOPS)),$(1),$(call level_top,$(1)))

$(foreach level,$(LEVELS) $(ECO_LEVELS) $(GRADE_LEVELS),$(call stamp,$(BUILD_DIR)/$(level)/stamps/shift_views.txt,\
	scripts/handoff_liberty.tcl $(call view_sdc,$(level),shift) $(KIT_FILES),PNR))

$(BUILD_DIR)/%/final/views_shift/routed.sdc: $(BUILD_DIR)/%/stamps/shift_views.txt
	mkdir -p $(@D)
	{ echo 'set ::clock_tree_built 1'; cat $(call view_sdc,$*,shift); } > $@

define partition_shift_views_rule
$(SHIFT_VIEWS_$(1))/$(call view_name,$(1))_%.lib: $(BUILD_DIR)/$(1)/stamps/shift_views.txt \
		$(SHIFT_VIEWS_$(1))/routed.sdc $(BUILD_DIR)/$(1)/final/final.odb
	KIT_TCL=$$(KIT_DIR)/kit.tcl CORNER=$$* VIEW_FILE=$$@ DB_IN=$(BUILD_DIR)/$(1)/final/final.odb \
	SDC=$(SHIFT_VIEWS_$(1))/routed.sdc SPEF=$(BUILD_DIR)/$(1)/final/final.spef \
	$$(PNR) scripts/handoff_liberty.tcl > $$(@D)/$$*.log 2>&1 || { tail -20 $$(@D)/$$*.log; exit 1; }
endef

$(foreach level,$(HANDOFF_PARTITIONS),$(eval $(call partition_shift_views_rule,$(level))))

define top_shift_views_rule
$(SHIFT_VIEWS_$(1))/$(1)_%.lib: $(BUILD_DIR)/$(1)/stamps/shift_views.txt $(SHIFT_VIEWS_$(1))/routed.sdc \
		$(BUILD_DIR)/$(1)/final/final.odb $(SHIFT_VIEWS_$(2))/$(call view_name,$(2))_%.lib
	KIT_TCL=$$(KIT_DIR)/kit.tcl CORNER=$$* VIEW_FILE=$$@ DB_IN=$(BUILD_DIR)/$(1)/final/final.odb \
	SDC=$(SHIFT_VIEWS_$(1))/routed.sdc SPEF=$(BUILD_DIR)/$(1)/final/final.spef \
	PARTITION_LIB=$(SHIFT_VIEWS_$(2))/$(call view_name,$(2))_$$*.lib \
	$$(PNR) scripts/handoff_liberty.tcl > $$(@D)/$$*.log 2>&1 || { tail -20 $$(@D)/$$*.log; exit 1; }
endef

$(foreach level,$(HANDOFF_TOPS),$(eval $(call top_shift_views_rule,$(level),$(call top_partition,$(level)))))

# Standalone constraints of each level, mode and corner
# Each is resolved on the final layout with sign-off's extraction, and the top with the partition's
# functional views, as sign-off timed it. The port budgets count from the register that sign-off's
# session of that mode and corner took for the mean arrival, which its record of the constraints
# names.
$(foreach level,$(LEVELS) $(ECO_LEVELS) $(GRADE_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(call stamp,$(BUILD_DIR)/$(level)/stamps/handoff_sdc_$(mode).txt,\
	scripts/handoff_sdc.tcl $(call view_sdc,$(level),$(mode)) $(KIT_FILES),PNR)))

$(foreach level,$(HANDOFF_TOPS),\
	$(eval $(level)_HANDOFF_SDC_INPUTS := $(foreach corner,$(HANDOFF_CORNERS),$(call partition_lib,$(level),$(corner))))\
	$(eval $(level)_HANDOFF_SDC_ENV := PARTITION_LIB_SS=$(call partition_lib,$(level),ss) PARTITION_LIB_TT=$(call partition_lib,$(level),tt) \
		PARTITION_LIB_FF=$(call partition_lib,$(level),ff)))
handoff_signoff_sdc = $(BUILD_DIR)/signoff/$(1)/timing/$(2)/$(3)/effective.sdc

define handoff_sdc_rule
$(BUILD_DIR)/$(1)/final/sdc/$(1).$(2).$(3).sdc: $(BUILD_DIR)/$(1)/stamps/handoff_sdc_$(2).txt $(BUILD_DIR)/$(1)/final/final.odb \
		$(foreach corner,SS TT FF,$(call handoff_spef,$(1),$(corner))) $($(1)_HANDOFF_SDC_INPUTS) \
		$(call handoff_signoff_sdc,$(1),$(2),$(3))
	mkdir -p $$(@D)
	KIT_TCL=$(KIT_DIR)/kit.tcl LEVEL=$(1) MODE=$(2) CORNER=$(3) SDC=$(call view_sdc,$(1),$(2)) SDC_OUT=$$@ \
	SIGNOFF_SDC=$(call handoff_signoff_sdc,$(1),$(2),$(3)) \
	DB_IN=$(BUILD_DIR)/$(1)/final/final.odb $(foreach corner,SS TT FF,SPEF_$(corner)=$(call handoff_spef,$(1),$(corner))) \
	$($(1)_HANDOFF_SDC_ENV) $(PNR) scripts/handoff_sdc.tcl > $$(@D)/$(1).$(2).$(3).log 2>&1 || { tail -20 $$(@D)/$(1).$(2).$(3).log; exit 1; }
	grep -h '^handoff_sdc: .* budgets' $$(@D)/$(1).$(2).$(3).log
endef

$(foreach level,$(LEVELS) $(ECO_LEVELS) $(GRADE_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS TT FF,\
	$(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

handoff_files = $(foreach level,$(1),$(BUILD_DIR)/$(level)/final/final_logical.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(SHIFT_VIEWS_$(level))/$(call view_name,$(level))_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS TT FF,$(BUILD_DIR)/$(level)/final/sdc/$(level).$(mode).$(corner).sdc)))
HANDOFF_FILES := $(call handoff_files,$(HANDOFF_LEVELS))

.PRECIOUS: $(call handoff_files,$(LEVELS) $(ECO_LEVELS) $(GRADE_LEVELS))

# The hand-off itself
# The path check runs on the finished folder: no view may load or name a file outside it.
handoff-folder:
	$(if $(filter $(HANDOFF_TOP),$(HANDOFF_TOPS)),,$(error HANDOFF_TOP is $(HANDOFF_TOP), which is none of $(HANDOFF_TOPS)))
	+@$(MAKE) --no-print-directory -q $(HANDOFF_LAYOUTS) || \
	{ echo "handoff: the final layouts are out of date with this checkout; run make signoff first"; exit 1; }
	+$(MAKE) --no-print-directory handoff-views
	CORE_CLOCK='$(call handoff_clock,$(HANDOFF_TOP))' tclsh scripts/handoff.tcl $(BUILD_DIR) $(HANDOFF_DIR) $(HANDOFF_LEVELS)
	tclsh scripts/handoff_paths.tcl $(HANDOFF_DIR)

handoff-views: final-views-$(HANDOFF_PARTITION) final-views-$(HANDOFF_TOP) $(HANDOFF_FILES)
	@:

# Hand-off and read-back of the top that the stem names, each as a step of its own
handoff-readback-%:
	+$(MAKE) --no-print-directory HANDOFF_TOP=$* readback-folder

handoff-%:
	+$(MAKE) --no-print-directory HANDOFF_TOP=$* handoff-folder

# Both releases' hand-offs, each read back, unless HANDOFF_TOP names one top
HANDOFF_STEPS := handoff-iqc_top_ru_id handoff-readback-iqc_top_ru_id handoff-iqc_top_983 handoff-readback-iqc_top_983
handoff.handoff-readback-iqc_top_ru_id.after := handoff-iqc_top_ru_id
handoff.handoff-readback-iqc_top_983.after := handoff-iqc_top_983

ifeq ($(origin HANDOFF_TOP),command line)
handoff: handoff-folder
handoff-readback: readback-folder
else
handoff:
	+@$(call run_steps,handoff,$(HANDOFF_STEPS))

handoff-readback:
	+@$(call run_steps,handoff_readback,$(filter handoff-readback-%,$(HANDOFF_STEPS)))
endif

# Read-back of the hand-off
# Each level, mode and corner is timed in a session of its own from the hand-off folder, and its
# worst setup and hold must come within 1 ps of sign-off's. Sign-off timed the top in both modes
# with the partition's functional model, so the read-back does too, and times the top's shift
# mode once more with the partition's shift model for the record. A run is named by its sign-off
# level and reads the files of that level's module, which the hand-off names them after.
# Each session reads the layout tool's timer settings that tools/ gives, so that it times as
# sign-off's timer does.
READBACK_DIR := $(BUILD_DIR)/handoff_readback/$(HANDOFF_TOP)
READBACK_RUNS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(level).$(mode).$(corner)))) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP).shift.$(corner).shift_partition)

handoff_module = $(or $($(1)_TOP),$(1))
readback_env = KIT_TCL=$(KIT_DIR)/kit.tcl HANDOFF_DIR=$(HANDOFF_DIR) TIMER_SETTINGS=$(READBACK_TIMER) CELL=$(call handoff_module,$(word 1,$(1))) CORNER=$(word 3,$(1)) \
	SDC_NAME=$(call handoff_module,$(word 1,$(1))).$(word 2,$(1)).$(word 3,$(1)).sdc RESULT=$(READBACK_DIR)/$(2).txt \
	$(if $(filter-out $(HANDOFF_PARTITION),$(word 1,$(1))),PARTITION_LIB_NAME=$(call handoff_module,$(HANDOFF_PARTITION))_$(if $(word 4,$(1)),shift_)$(word 3,$(1)).lib)
readback_run = rm -f $(READBACK_DIR)/$(1).txt; \
	$(call readback_env,$(subst ., ,$(1)),$(1)) $(PNR) scripts/handoff_readback.tcl > $(READBACK_DIR)/$(1).log 2>&1; \
	if grep -q '^handoff_readback: worst' $(READBACK_DIR)/$(1).log; then \
	sed -n 's/^handoff_readback: worst/$(1): worst/p' $(READBACK_DIR)/$(1).log; else tail -5 $(READBACK_DIR)/$(1).log; fi;

readback-folder:
	test -f $(HANDOFF_DIR)/manifest.csv || { echo "handoff-readback: no hand-off in $(HANDOFF_DIR); run make handoff first"; exit 1; }
	mkdir -p $(READBACK_DIR)
	@$(foreach run,$(READBACK_RUNS),$(call readback_run,$(run)))
	PARTITION=$(HANDOFF_PARTITION) tclsh scripts/handoff_compare.tcl $(BUILD_DIR)/signoff $(READBACK_DIR) $(READBACK_RUNS) \
	> $(READBACK_DIR)/summary.txt; \
	code=$$?; cat $(READBACK_DIR)/summary.txt; test $$code -eq 0

.PHONY: handoff handoff-folder handoff-views handoff-readback readback-folder
