VIEWS_DIR := $(BUILD_DIR)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_COPIES := gds v spef

views: $(VIEWS_DIR)/$(DESIGN).lef \
       $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib) \
       $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc) \
       $(foreach kind,$(VIEW_COPIES),$(VIEWS_DIR)/$(DESIGN).$(kind)) \
       $(VIEWS_DIR)/$(DESIGN)_clock.txt \
       $(VIEWS_DIR)/$(DESIGN)_spares.txt

# routed block, its parasitics and netlist, and what reads them
$(BUILD_DIR)/views.stamp: $(BUILD_DIR)/final.gds FORCE
	$(call stamp,$@,$(foreach kind,odb $(VIEW_COPIES),$(BUILD_DIR)/final.$(kind)) $(SDC_FILE) flow/views.tcl tools/views.mk,$(LAYOUT_VERSION))

# timing models, one session a corner
# The slow corner's session also writes the abstract and the constraints of both modes.
$(VIEWS_DIR)/$(DESIGN)_SS.lib $(VIEWS_DIR)/$(DESIGN).lef $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc) &: $(BUILD_DIR)/views.stamp
	$(call run_views,SS,$(BUILD_DIR)/9_views_SS.log)

$(VIEWS_DIR)/$(DESIGN)_TT.lib $(VIEWS_DIR)/$(DESIGN)_FF.lib: $(VIEWS_DIR)/$(DESIGN)_%.lib: $(BUILD_DIR)/views.stamp
	$(call run_views,$*,$(BUILD_DIR)/9_views_$*.log)

# routed clock report at SS and FF, on the block's own parasitics
# It is written under a temporary name, so that a report that fails its limits is not taken as made.
$(VIEWS_DIR)/$(DESIGN)_clock.txt: $(BUILD_DIR)/views.stamp scripts/clock_report.tcl
	mkdir -p $(VIEWS_DIR)
	( CLOCK_DB=$(BUILD_DIR)/final.odb CLOCK_SPEF=$(BUILD_DIR)/final.spef CLOCK_STAGE=routed CLOCK_REPORT=$@.new \
	    $(call run_layout_check,scripts/clock_report.tcl,$(BUILD_DIR)/9_views_clock.log) ) && mv $@.new $@

# spares list from the spare check: name, type, cell, cluster and place of each spare cell, marked free
# or used with its role as SPARES_USED lists it
$(VIEWS_DIR)/$(DESIGN)_spares.txt: $(BUILD_DIR)/views.stamp flow/check_spares.tcl
	mkdir -p $(VIEWS_DIR)
	( SPARES_LIST=$@.new $(call run_check,flow/check_spares.tcl,$(BUILD_DIR)/final.def,$(BUILD_DIR)/9_views_spares.log) ) && mv $@.new $@

# the abstract against release 1.0's, built in the kept tree
# The outline is new, so the size must be this outline in um. The pins keep release 1.0's names,
# directions, layers, shapes, sides and order along each side on each layer, and only their
# positions move.
ABSTRACT_OUTLINE := 150.27 100.18
RELEASE10_LEF := $(RELEASE1X_TREE)/build/motala_iq/views/motala_iq.lef
COMPARE_ABSTRACT := python3 scripts/compare_abstract.py --outline $(ABSTRACT_OUTLINE)

$(RELEASE10_LEF): MAKEOVERRIDES :=
$(RELEASE10_LEF): $(RELEASE1X_DIR)/tree.stamp
	$(RELEASE1X_MAKE) build/motala_iq/views/motala_iq.lef

.PHONY: views-compare views-compare-case
views-compare: $(VIEWS_DIR)/$(DESIGN).lef $(RELEASE10_LEF)
	set -o pipefail; $(COMPARE_ABSTRACT) $(VIEWS_DIR)/$(DESIGN).lef $(RELEASE10_LEF) 2>&1 | tee $(VIEWS_DIR)/abstract_compare.txt

# the comparison once on each of two bad abstracts, which it must refuse: the first two north pins
# in the file with their places swapped, and a size one site wider than the outline
views-compare-case: $(VIEWS_DIR)/$(DESIGN).lef $(RELEASE10_LEF)
	mkdir -p $(BUILD_DIR)/cases
	awk '/^  SIZE / { height = $$4 } /^  PIN / { pin = $$2 } { line[NR] = $$0 } \
	     /^ +RECT / && $$5 + 0 == height && count < 2 && !(pin in swapped) { swapped[pin]; at[++count] = NR } \
	     END { if (count < 2) exit 1; swap = line[at[1]]; line[at[1]] = line[at[2]]; line[at[2]] = swap; \
	           for (number = 1; number <= NR; number++) print line[number] }' \
	    $(VIEWS_DIR)/$(DESIGN).lef > $(BUILD_DIR)/cases/north_swapped.lef
	$(COMPARE_ABSTRACT) $(BUILD_DIR)/cases/north_swapped.lef $(RELEASE10_LEF) > $(BUILD_DIR)/cases/north_swapped.out 2>&1; \
	    scripts/expect_fail.sh $(BUILD_DIR)/cases/north_swapped.out $$? && grep -q '^  ! north order' $(BUILD_DIR)/cases/north_swapped.out
	awk '/^  SIZE / { $$2 = sprintf("%.3f", $$2 + 0.054); print "  " $$0; next } { print }' \
	    $(VIEWS_DIR)/$(DESIGN).lef > $(BUILD_DIR)/cases/size_widened.lef
	$(COMPARE_ABSTRACT) $(BUILD_DIR)/cases/size_widened.lef $(RELEASE10_LEF) > $(BUILD_DIR)/cases/size_widened.out 2>&1; \
	    scripts/expect_fail.sh $(BUILD_DIR)/cases/size_widened.out $$? && grep -q '^  ! size' $(BUILD_DIR)/cases/size_widened.out

# final layout, netlist and parasitics
$(foreach kind,$(VIEW_COPIES),$(VIEWS_DIR)/$(DESIGN).$(kind)): $(VIEWS_DIR)/$(DESIGN).%: $(BUILD_DIR)/views.stamp
	mkdir -p $(VIEWS_DIR)
	cp $(BUILD_DIR)/final.$* $@

# timing model and abstract at a trial top, against the routed block
TRIAL_DIR := $(BUILD_DIR)/trial_top
TRIAL_CORNERS := SS FF

.PHONY: trial-top-timing trial-top-case trial-top-abstract

# flat timing first, then the model at the top, one session each and a corner at a time
trial-top-timing: $(foreach corner,$(TRIAL_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib) $(VIEWS_DIR)/$(DESIGN)_func.sdc
	mkdir -p $(TRIAL_DIR)
	status=0; for corner in $(TRIAL_CORNERS); do \
	    ( $(call run_trial_timing,flat,$$corner,,$(TRIAL_DIR)) ) && \
	    ( $(call run_trial_timing,top,$$corner,$(VIEWS_DIR)/$(DESIGN)_$$corner.lib,$(TRIAL_DIR)) ) || status=1; \
	done; exit $$status

# the abstract in a larger die, one pin of each interface routed from a buffer outside it
trial-top-abstract: $(VIEWS_DIR)/$(DESIGN).lef
	mkdir -p $(TRIAL_DIR)
	$(call run_trial_abstract,$(VIEWS_DIR)/$(DESIGN).lef,$(TRIAL_DIR))

# each trial once on a bad view, which it must refuse: a slow model without the setup arc of
# ld0_valid, and an abstract whose clk pin lies inside the outline
trial-top-case: $(VIEWS_DIR)/$(DESIGN)_SS.lib $(VIEWS_DIR)/$(DESIGN)_func.sdc $(VIEWS_DIR)/$(DESIGN).lef
	mkdir -p $(TRIAL_DIR)/case
	awk '/^    pin\("ld0_valid"\)/ { port = 1 } \
	     port && /^      timing\(\) \{/ { group = $$0; depth = 1; next } \
	     depth > 0 { group = group "\n" $$0; depth += gsub(/\{/, "{") - gsub(/\}/, "}"); \
	                 if (depth == 0) { if (cut || group !~ /setup_rising/) print group; else cut = 1 } next } \
	     port && /^    \}/ { port = 0 } \
	     { print }' $(VIEWS_DIR)/$(DESIGN)_SS.lib > $(TRIAL_DIR)/case/$(DESIGN)_SS_cut.lib
	( $(call run_trial_timing,flat,SS,,$(TRIAL_DIR)/case) )
	( $(call run_trial_timing,top,SS,$(TRIAL_DIR)/case/$(DESIGN)_SS_cut.lib,$(TRIAL_DIR)/case) ) \
	    > $(TRIAL_DIR)/case/top_SS.out 2>&1; scripts/expect_fail.sh $(TRIAL_DIR)/case/top_SS.out $$?
	awk '/^  SIZE / { width = $$2; height = $$4 } /^  PIN clk$$/ { pin = 1 } /^  END clk$$/ { pin = 0 } \
	     pin && /^ +RECT / { printf "        RECT  %.3f %.3f %.3f %.3f ;\n", width / 2, height / 2, width / 2 + 0.024, height / 2 + 0.084; next } \
	     { print }' $(VIEWS_DIR)/$(DESIGN).lef > $(TRIAL_DIR)/case/$(DESIGN)_buried.lef
	( $(call run_trial_abstract,$(TRIAL_DIR)/case/$(DESIGN)_buried.lef,$(TRIAL_DIR)/case) ) \
	    > $(TRIAL_DIR)/case/abstract.out 2>&1; scripts/expect_fail.sh $(TRIAL_DIR)/case/abstract.out $$?
