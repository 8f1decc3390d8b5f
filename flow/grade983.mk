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
	PARTITION_LATENCY=$(GRADE_VIEWS)/clock_latency.txt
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
