# Kit views and cell lists, made from the installed platform at build time
KIT_DIR := $(BUILD_DIR)/kit

$(KIT_DIR)/kit.mk $(KIT_DIR)/kit.tcl &: flow/kit/make_kit.tcl
	tclsh flow/kit/make_kit.tcl $(KIT_DIR)

kit: $(KIT_DIR)/kit.mk

include $(KIT_DIR)/kit.mk
