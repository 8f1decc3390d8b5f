# Layout stages through placement, for each level
# PNR, THREADS and BUILD_DIR come from the tools include.

KIT_DIR ?= $(BUILD_DIR)/kit
LAYOUT_RC ?= flow/rc.tcl
# The pictures are drawn by OpenROAD, because the layout tool has no display (tools/README.rst).
OPENROAD ?= openroad -exit -no_init

LAYOUT_ENV = LEVEL=$* KIT_TCL=$(KIT_DIR)/kit.tcl THREADS=$(THREADS) SDC=constraints/$*.func.sdc RC_TCL=$(LAYOUT_RC)

# Partition views: those of the placed partition, and those of its final layout
PARTITION_VIEWS := $(BUILD_DIR)/iqc_branch/views
FINAL_VIEWS := $(BUILD_DIR)/iqc_branch/final/views

# The top reads the routed partition as a macro, with its slow and fast models. Every stage of the
# top follows from its floorplan, so a new view of the partition rebuilds the whole top.
# The slow view's session also writes the partition's register latency, which the top's tree aims at,
# and each corner's session the mean register latency of each clock, from which the top's ECO round
# counts its port budgets (flow/corners.tcl).
iqc_top_LAYOUT_INPUTS = $(FINAL_VIEWS)/iqc_branch.lef $(FINAL_VIEWS)/iqc_branch_ss.lib $(FINAL_VIEWS)/iqc_branch_ff.lib
iqc_top_LAYOUT_ENV = PARTITION_LEF=$(FINAL_VIEWS)/iqc_branch.lef PARTITION_LIB=$(FINAL_VIEWS)/iqc_branch_ss.lib \
	PARTITION_LIB_SS=$(FINAL_VIEWS)/iqc_branch_ss.lib PARTITION_LIB_FF=$(FINAL_VIEWS)/iqc_branch_ff.lib \
	PARTITION_LATENCY=$(FINAL_VIEWS)/clock_latency.txt \
	PARTITION_REGISTERS_SS=$(FINAL_VIEWS)/register_latency_ss.txt PARTITION_REGISTERS_FF=$(FINAL_VIEWS)/register_latency_ff.txt

# Scripts that only the top's placement reads
iqc_top_PLACE_INPUTS := flow/long_wires.tcl flow/spare_cells.tcl

# Stamps of the layout stages
# Every stage reads the level's own settings, flow/LEVEL.tcl. A level without a fitted RC table
# takes the platform's values.
LAYOUT_SETTINGS = PNR LAYOUT_RC $(1)_LAYOUT_ENV
# A grade's settings file reads release 1.3's of the same module first (LEVEL_BASE_SETTINGS).
layout_inputs = flow/$(2).tcl $(3) flow/$(1).tcl $($(1)_BASE_SETTINGS) constraints/$(1).func.sdc $(KIT_FILES)
# The fitted table is the level's own, or else its module's (flow/rc.tcl).
rc_inputs = $(LAYOUT_RC) $(firstword $(wildcard flow/rc/$(1).tcl flow/rc/$(call level_top,$(1)).tcl))

$(foreach level,$(LEVELS) $(GRADE_LEVELS),\
	$(call stamp,$(BUILD_DIR)/$(level)/stamps/floorplan.txt,$(call layout_inputs,$(level),floorplan,flow/scan_insert.tcl),\
		$(call LAYOUT_SETTINGS,$(level)))\
	$(call stamp,$(BUILD_DIR)/$(level)/stamps/pdn.txt,$(call layout_inputs,$(level),pdn),$(call LAYOUT_SETTINGS,$(level)))\
	$(call stamp,$(BUILD_DIR)/$(level)/stamps/place.txt,\
		$(call layout_inputs,$(level),place,flow/scan_stitch.tcl $($(level)_PLACE_INPUTS) $(call rc_inputs,$(level))),$(call LAYOUT_SETTINGS,$(level)))\
	$(call stamp,$(BUILD_DIR)/$(level)/stamps/picture.txt,scripts/layout_picture.tcl $(KIT_FILES),OPENROAD $(level)_LAYOUT_ENV))

$(call stamp,$(BUILD_DIR)/iqc_branch/stamps/views.txt,\
	flow/views.tcl constraints/iqc_branch.func.sdc $(call rc_inputs,iqc_branch) $(KIT_FILES),PNR LAYOUT_RC)

.SECONDEXPANSION:

# Floorplan, with the scan swap
$(BUILD_DIR)/%/floorplan/floorplan.odb: $(BUILD_DIR)/%/stamps/floorplan.txt $(BUILD_DIR)/%/synth/synth.v $$($$*_LAYOUT_INPUTS)
	mkdir -p $(@D)
	$(LAYOUT_ENV) $($*_LAYOUT_ENV) OUT_DIR=$(@D) NETLIST=$(BUILD_DIR)/$*/synth/synth.v \
	$(PNR) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; exit 1; }

# Power grid
$(BUILD_DIR)/%/pdn/pdn.odb: $(BUILD_DIR)/%/stamps/pdn.txt $(BUILD_DIR)/%/floorplan/floorplan.odb
	mkdir -p $(@D)
	$(LAYOUT_ENV) $($*_LAYOUT_ENV) OUT_DIR=$(@D) DB_IN=$(BUILD_DIR)/$*/floorplan/floorplan.odb \
	$(PNR) flow/pdn.tcl > $(@D)/pdn.log 2>&1 || { tail -20 $(@D)/pdn.log; exit 1; }

# Placement, with the scan stitch
$(BUILD_DIR)/%/place/place.odb: $(BUILD_DIR)/%/stamps/place.txt $(BUILD_DIR)/%/pdn/pdn.odb
	mkdir -p $(@D)
	$(LAYOUT_ENV) $($*_LAYOUT_ENV) OUT_DIR=$(@D) DB_IN=$(BUILD_DIR)/$*/pdn/pdn.odb \
	$(PNR) flow/place.tcl > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; exit 1; }
	grep -h -e '^worst slack' -e '^tns' -e '^Design area' $(@D)/place.log

# Partition views: abstract LEF and one timing model per corner, each in a session of its own
$(PARTITION_VIEWS)/iqc_branch.lef: $(BUILD_DIR)/iqc_branch/stamps/views.txt $(BUILD_DIR)/iqc_branch/place/place.odb
	mkdir -p $(@D)
	KIT_TCL=$(KIT_DIR)/kit.tcl VIEW=lef VIEW_FILE=$@ DB_IN=$(BUILD_DIR)/iqc_branch/place/place.odb \
	$(PNR) flow/views.tcl > $(@D)/lef.log 2>&1 || { tail -20 $(@D)/lef.log; exit 1; }

$(PARTITION_VIEWS)/iqc_branch_%.lib: $(BUILD_DIR)/iqc_branch/stamps/views.txt $(BUILD_DIR)/iqc_branch/place/place.odb
	mkdir -p $(@D)
	KIT_TCL=$(KIT_DIR)/kit.tcl VIEW=$* VIEW_FILE=$@ DB_IN=$(BUILD_DIR)/iqc_branch/place/place.odb \
	SDC=constraints/iqc_branch.func.sdc RC_TCL=$(LAYOUT_RC) \
	$(PNR) flow/views.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

.PRECIOUS: $(BUILD_DIR)/%/floorplan/floorplan.odb $(BUILD_DIR)/%/pdn/pdn.odb $(BUILD_DIR)/%/place/place.odb \
	$(BUILD_DIR)/%/place/layout.png $(PARTITION_VIEWS)/iqc_branch_%.lib

floorplan-%: $(BUILD_DIR)/%/floorplan/floorplan.odb
	@:

pdn-%: $(BUILD_DIR)/%/pdn/pdn.odb
	@:

place-%: $(BUILD_DIR)/%/place/place.odb
	@:

views-iqc_branch: $(PARTITION_VIEWS)/iqc_branch.lef $(PARTITION_VIEWS)/iqc_branch_ss.lib $(PARTITION_VIEWS)/iqc_branch_tt.lib \
	$(PARTITION_VIEWS)/iqc_branch_ff.lib
	@:

# Floorplan and scan check of a placed level
check-floorplan-%: $(BUILD_DIR)/%/place/place.odb scripts/check_floorplan.tcl
	LEVEL=$* KIT_TCL=$(KIT_DIR)/kit.tcl DEF=$(BUILD_DIR)/$*/place/place.def STAGE=place $($*_LAYOUT_ENV) \
	$(PNR) scripts/check_floorplan.tcl

# Worst setup paths of a placed level at SS, by endpoint group, for the run records
path-groups-%: $(BUILD_DIR)/%/place/place.odb scripts/path_groups.tcl
	KIT_TCL=$(KIT_DIR)/kit.tcl DB_IN=$< SDC=constraints/$*.func.sdc RC_TCL=$(LAYOUT_RC) $($*_LAYOUT_ENV) \
	$(PNR) scripts/path_groups.tcl | grep -v -e '^\[' -e '^generated-by'

# Picture of a placed level
$(BUILD_DIR)/%/place/layout.png: $(BUILD_DIR)/%/stamps/picture.txt $(BUILD_DIR)/%/place/place.odb
	QT_QPA_PLATFORM=offscreen KIT_TCL=$(KIT_DIR)/kit.tcl DEF=$(BUILD_DIR)/$*/place/place.def IMAGE=$@ \
	$($*_LAYOUT_ENV) $(OPENROAD) scripts/layout_picture.tcl > $(@D)/picture.log 2>&1

picture-%: $(BUILD_DIR)/%/place/layout.png
	@:

.PHONY: views-iqc_branch

# Synthesized netlists are inputs of their own and are never removed as intermediate files.
.SECONDARY: $(foreach level,$(LEVELS) $(GRADE_LEVELS),$(BUILD_DIR)/$(level)/synth/synth.v)
