VIEWS_DIR := $(BUILD_DIR)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_COPIES := gds v spef

views: $(VIEWS_DIR)/$(DESIGN).lef \
       $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib) \
       $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc) \
       $(foreach kind,$(VIEW_COPIES),$(VIEWS_DIR)/$(DESIGN).$(kind))

# routed block, its parasitics and netlist, and what reads them
$(BUILD_DIR)/views.stamp: $(BUILD_DIR)/final.gds FORCE
	$(call stamp,$@,$(foreach kind,odb $(VIEW_COPIES),$(BUILD_DIR)/final.$(kind)) $(SDC_FILE) flow/views.tcl tools/views.mk,$(LAYOUT_VERSION))

# timing models, one session a corner
# The slow corner's session also writes the abstract and the constraints of both modes.
$(VIEWS_DIR)/$(DESIGN)_SS.lib $(VIEWS_DIR)/$(DESIGN).lef $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc) &: $(BUILD_DIR)/views.stamp
	$(call run_views,SS,$(BUILD_DIR)/9_views_SS.log)

$(VIEWS_DIR)/$(DESIGN)_TT.lib $(VIEWS_DIR)/$(DESIGN)_FF.lib: $(VIEWS_DIR)/$(DESIGN)_%.lib: $(BUILD_DIR)/views.stamp
	$(call run_views,$*,$(BUILD_DIR)/9_views_$*.log)

# final layout, netlist and parasitics
$(foreach kind,$(VIEW_COPIES),$(VIEWS_DIR)/$(DESIGN).$(kind)): $(VIEWS_DIR)/$(DESIGN).%: $(BUILD_DIR)/views.stamp
	mkdir -p $(VIEWS_DIR)
	cp $(BUILD_DIR)/final.$* $@
