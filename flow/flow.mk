# Synthesis, floorplan and placement of motala_iq. Each stage runs again only when the content of
# its inputs changes: a stamp holds a hash of them and moves only when that hash does.

DESIGN := motala_iq
BUILD_DIR := build/$(DESIGN)_compact
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_FILE := constraints/$(DESIGN).sdc
export PLATFORM_DIR BUILD_DIR SDC_FILE

DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(DESIGN_FILES)),)
$(error design.json gives no RTL files)
endif

FLOW_SETUP := flow/setup.tcl

# $(1) stamp, $(2) files, $(3) words that also count
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)) changed"; fi
endef

.PHONY: synth floorplan place check-floorplan picture FORCE
FORCE:

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/3_scan.odb
place: $(BUILD_DIR)/4_place.def

# synthesis
$(BUILD_DIR)/synth.stamp: FORCE
	$(call stamp,$@,$(DESIGN_FILES) $(SDC_FILE) tools/synth.tcl tools/tools.mk scripts/revision_ties.py,$(SYNTH_VERSION) $(DESIGN_FILES))

# the revision's black box becomes its tie pairs
$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.stamp
	rm -rf $(BUILD_DIR)/synth_stages $(BUILD_DIR)/synth.record.json
	$(call run_synth,$(BUILD_DIR),$(SDC_FILE),$(DESIGN_FILES))
	python3 scripts/revision_ties.py $(BUILD_DIR)/synth_boxed.v $@

# floorplan, power grid and scan flops
$(BUILD_DIR)/1_floorplan.stamp: $(BUILD_DIR)/synth.v FORCE
	$(call stamp,$@,$(BUILD_DIR)/synth.v $(FLOW_SETUP) flow/floorplan.tcl,$(LAYOUT_VERSION))

$(BUILD_DIR)/1_floorplan.odb: $(BUILD_DIR)/1_floorplan.stamp
	$(call run_layout,flow/floorplan.tcl,$(BUILD_DIR)/1_floorplan.log)

$(BUILD_DIR)/2_pdn.stamp: $(BUILD_DIR)/1_floorplan.odb FORCE
	$(call stamp,$@,$(BUILD_DIR)/1_floorplan.stamp $(FLOW_SETUP) flow/pdn.tcl,$(LAYOUT_VERSION))

$(BUILD_DIR)/2_pdn.odb: $(BUILD_DIR)/2_pdn.stamp
	$(call run_layout,flow/pdn.tcl,$(BUILD_DIR)/2_pdn.log)

$(BUILD_DIR)/3_scan.stamp: $(BUILD_DIR)/2_pdn.odb FORCE
	$(call stamp,$@,$(BUILD_DIR)/2_pdn.stamp $(FLOW_SETUP) flow/scan_swap.tcl,$(LAYOUT_VERSION))

$(BUILD_DIR)/3_scan.odb: $(BUILD_DIR)/3_scan.stamp
	$(call run_layout,flow/scan_swap.tcl,$(BUILD_DIR)/3_scan.log)

# placement and scan chains
$(BUILD_DIR)/4_place.stamp: $(BUILD_DIR)/3_scan.odb FORCE
	$(call stamp,$@,$(BUILD_DIR)/3_scan.stamp $(FLOW_SETUP) $(SDC_FILE) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl,$(LAYOUT_VERSION))

$(BUILD_DIR)/4_place.def: $(BUILD_DIR)/4_place.stamp
	$(call run_layout,flow/place.tcl,$(BUILD_DIR)/4_place.log)

# floorplan and scan targets on the placed design
check-floorplan: $(BUILD_DIR)/4_place.def
	$(call run_check,flow/check_floorplan.tcl,$(BUILD_DIR)/4_place.def,$(BUILD_DIR)/check_floorplan.log)

# placed layout picture
picture: $(BUILD_DIR)/4_place.def
	mkdir -p doc/images
	DEF_FILE=$(BUILD_DIR)/4_place.def IMAGE_FILE=$(CURDIR)/doc/images/placed.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD_DIR)/picture.log 2>&1
