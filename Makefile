# tambour_pmd: synthesis and layout through detailed placement

THREADS ?= 8
BUILD ?= build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow

RTL_FILES ?= rtl/tambour_pmd_pkg.sv $(filter-out rtl/tambour_pmd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/func.sdc
SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/common.tcl
NETLIST := $(SYNTH_DIR)/tambour_pmd.v
PICTURE := doc/images/placed.png
FLOW_COMMON := flow/common.tcl flow/settings.tcl $(SDC_FILES)

include tools/tools.mk

.PHONY: all synth floorplan place picture check-floorplan clean FORCE
all: place

# A stage runs again only when the content of its inputs changes. Each stage
# has a sum file that is rewritten only when the sums of its inputs differ.
define content_sum
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sum: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk flow/settings.tcl FORCE
	$(content_sum)

$(NETLIST): $(SYNTH_DIR)/inputs.sum
	$(synth_command)

# layout stages, each with the output of the one before
define layout_stage
$(FLOW_DIR)/$(1).sum: $(2) flow/$(1).tcl $(FLOW_COMMON) tools/tools.mk FORCE
	$$(content_sum)

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sum
	$$(call stage_command,$(1))
endef

$(eval $(call layout_stage,floorplan,$(NETLIST)))
$(eval $(call layout_stage,scan_swap,$(FLOW_DIR)/floorplan.odb))
$(eval $(call layout_stage,macros,$(FLOW_DIR)/scan_swap.odb))
$(eval $(call layout_stage,pins,$(FLOW_DIR)/macros.odb))
$(eval $(call layout_stage,taps,$(FLOW_DIR)/pins.odb))
$(eval $(call layout_stage,pdn,$(FLOW_DIR)/taps.odb))
$(eval $(call layout_stage,global_place,$(FLOW_DIR)/pdn.odb))
$(eval $(call layout_stage,scan_stitch,$(FLOW_DIR)/global_place.odb))
$(eval $(call layout_stage,detail_place,$(FLOW_DIR)/scan_stitch.odb))

floorplan: $(FLOW_DIR)/pdn.odb

place: $(FLOW_DIR)/reports/summary.txt

$(FLOW_DIR)/report.sum: $(FLOW_DIR)/detail_place.odb flow/report.tcl $(FLOW_COMMON) tools/tools.mk FORCE
	$(content_sum)

$(FLOW_DIR)/reports/summary.txt: $(FLOW_DIR)/report.sum
	$(call stage_command,report)

# picture of the placed layout
picture: $(PICTURE)

$(PICTURE): $(FLOW_DIR)/detail_place.odb scripts/picture.tcl
	@mkdir -p $(@D)
	$(picture_command)

# floorplan and scan plan held against the placed design
CHECK_SETTINGS ?= flow/settings.tcl
check-floorplan: $(FLOW_DIR)/detail_place.odb
	FLOW_DIR=$(FLOW_DIR) CHECK_SETTINGS=$(CHECK_SETTINGS) $(check_command)

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

FORCE:
