# Trial of a floorplan before detailed routing: placement, the clock tree and one global route, with
# the figures that the specification's section on the derivative's outline asks of a trial (row fill
# by band, channel demand, nets across the macro row, overflow by layer and region, the congestion
# picture, placed timing by class, the spares' reach on the placed cells), written under
# $(FLOORPLAN_TRIAL_DIR). Sign-off's power check extracts routed wires and stops on a placed layout
# ("extraction found no routed net"), so the static IR drop at TT with the macro load is taken on the
# first routed layout of the floorplan, by trial-ir.

FLOORPLAN_TRIAL_DIR := $(BUILD_DIR)/trial
TRIAL_IR_OUT := build/signoff/trial_ir

.PHONY: trial trial-ir

trial: $(BUILD_DIR)/6_groute.odb
	rm -rf $(FLOORPLAN_TRIAL_DIR) && mkdir -p $(FLOORPLAN_TRIAL_DIR)
	TRIAL_DB=$(BUILD_DIR)/5_cts.odb TRIAL_DIR=$(FLOORPLAN_TRIAL_DIR) $(call run_layout,flow/trial_report.tcl,$(FLOORPLAN_TRIAL_DIR)/trial_report.log)
	grep -E "^\[INFO GRT-0096\]" -A 12 $(FLOORPLAN_TRIAL_DIR)/trial_report.log | grep -E "^(M[0-9]|Total)" > $(FLOORPLAN_TRIAL_DIR)/overflow_by_layer.txt
	DEF_FILE=$(BUILD_DIR)/5_cts.def IMAGE_FILE=$(FLOORPLAN_TRIAL_DIR)/congestion.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/trial_picture.tcl > $(FLOORPLAN_TRIAL_DIR)/trial_picture.log 2>&1
	CLASS_DB=$(BUILD_DIR)/4_place.odb CLASS_REPORT=$(FLOORPLAN_TRIAL_DIR)/placed_classes.tsv CLASS_SLACK=150 \
	    $(call run_layout,scripts/path_classes.tcl,$(FLOORPLAN_TRIAL_DIR)/placed_classes.log)
	python3 scripts/path_classes.py $(FLOORPLAN_TRIAL_DIR)/placed_classes.tsv > $(FLOORPLAN_TRIAL_DIR)/placed_classes.txt
	( SPARES_LIST=$(FLOORPLAN_TRIAL_DIR)/spares.txt $(call run_check,flow/check_spares.tcl,$(BUILD_DIR)/4_place.def,$(FLOORPLAN_TRIAL_DIR)/check_spares.log) ) \
	    | grep -E "^(PASS|FAIL) spare_reach:" > $(FLOORPLAN_TRIAL_DIR)/spare_reach.txt
	grep -q "^PASS spare_reach:" $(FLOORPLAN_TRIAL_DIR)/spare_reach.txt
	cat $(FLOORPLAN_TRIAL_DIR)/trial.txt $(FLOORPLAN_TRIAL_DIR)/overflow_by_layer.txt $(FLOORPLAN_TRIAL_DIR)/spare_reach.txt

# sign-off's power and IR checks alone, with an output folder of their own
trial-ir: $(BUILD_DIR)/final.def
	signoff run $(SIGNOFF_CONFIG) --only power,ir --out $(TRIAL_IR_OUT)
