# Clock tree, routing and the final views of motala_iq, after placement, and the checks that
# signoff does not make. Stages run again only when the content of their inputs changes.

BACKEND_SETUP := flow/corners.tcl
PYTHON_EXE ?= python3

.PHONY: cts global-route route eco final final-timing backend routed-picture floorplan-picture backend-checks check-cases \
        clock-report-tree clock-report-routed hold-share slvt-share scan-shift reset-x random-start register-table \
        floorplan-routed scan-en-timing

cts: $(BUILD_DIR)/5_cts.odb
global-route: $(BUILD_DIR)/6_groute.odb
route: $(BUILD_DIR)/7_route.odb
eco: $(BUILD_DIR)/8_eco.odb
final: $(BUILD_DIR)/final.gds final-timing
backend: final routed-picture

# clock tree, timing and hold repair
$(BUILD_DIR)/5_cts.stamp: $(BUILD_DIR)/4_place.def FORCE
	$(call stamp,$@,$(BUILD_DIR)/4_place.stamp $(BACKEND_SETUP) $(SDC_FILE) flow/cts.tcl tools/hooks/cts_trunk.tcl tools/hooks/cts_tree.tcl,$(LAYOUT_VERSION))

$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/5_cts.stamp
	$(call run_layout,flow/cts.tcl,$(BUILD_DIR)/5_cts.log)

# global route and repair on its wires
$(BUILD_DIR)/6_groute.stamp: $(BUILD_DIR)/5_cts.odb FORCE
	$(call stamp,$@,$(BUILD_DIR)/5_cts.stamp $(BACKEND_SETUP) $(SDC_FILE) flow/global_route.tcl flow/route_layers.tcl,$(LAYOUT_VERSION))

$(BUILD_DIR)/6_groute.odb: $(BUILD_DIR)/6_groute.stamp
	$(call run_layout,flow/global_route.tcl,$(BUILD_DIR)/6_groute.log)

# detailed route
$(BUILD_DIR)/7_route.stamp: $(BUILD_DIR)/6_groute.odb FORCE
	$(call stamp,$@,$(BUILD_DIR)/6_groute.stamp $(BACKEND_SETUP) $(SDC_FILE) flow/route.tcl tools/hooks/route_finish.tcl,$(LAYOUT_VERSION))

$(BUILD_DIR)/7_route.odb: $(BUILD_DIR)/7_route.stamp
	$(call run_layout,flow/route.tcl,$(BUILD_DIR)/7_route.log)

# ECO on the routed database: repair on extracted wires, legal placement and routing of what changed
$(BUILD_DIR)/8_eco.stamp: $(BUILD_DIR)/7_route.odb FORCE
	$(call stamp,$@,$(BUILD_DIR)/7_route.stamp $(BACKEND_SETUP) $(SDC_FILE) flow/eco.tcl tools/hooks/eco_repair.tcl,$(LAYOUT_VERSION))

$(BUILD_DIR)/8_eco.odb: $(BUILD_DIR)/8_eco.stamp
	$(call run_layout,flow/eco.tcl,$(BUILD_DIR)/8_eco.log)

# fillers, checks, final database, DEF, netlist, SPEF and the merged GDS
$(BUILD_DIR)/final.stamp: $(BUILD_DIR)/8_eco.odb FORCE
	$(call stamp,$@,$(BUILD_DIR)/8_eco.stamp $(BACKEND_SETUP) $(SDC_FILE) flow/finish.tcl tools/hooks/final_checks.tcl flow/merge_gds.py,$(LAYOUT_VERSION))

$(BUILD_DIR)/final.def: $(BUILD_DIR)/final.stamp
	$(call run_layout,flow/finish.tcl,$(BUILD_DIR)/8_final.log)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def
	$(PYTHON_EXE) flow/merge_gds.py > $(BUILD_DIR)/8_gds.log 2>&1 || { tail -3 $(BUILD_DIR)/8_gds.log; exit 1; }

# final timing, one session a corner as in sign-off, both modes
final-timing: $(BUILD_DIR)/8_final.timing_SS.txt $(BUILD_DIR)/8_final.timing_FF.txt
	@cat $^

$(BUILD_DIR)/8_final.timing.stamp: $(BUILD_DIR)/final.def FORCE
	$(call stamp,$@,$(BUILD_DIR)/final.stamp $(SDC_FILE) flow/final_timing.tcl flow/corner_libs.tcl,$(LAYOUT_VERSION))

$(BUILD_DIR)/8_final.timing_%.txt: $(BUILD_DIR)/8_final.timing.stamp
	TIMING_CORNER=$* $(call run_layout,flow/final_timing.tcl,$(BUILD_DIR)/8_final.timing_$*.log)
	grep -E '^(SS|FF) (func|shift) ' $(BUILD_DIR)/8_final.timing_$*.log > $@

# routed layout picture, drawn from a copy without the supply grid, which would cover the rest
routed-picture: $(BUILD_DIR)/final.def
	mkdir -p doc/images
	python3 flow/picture_def.py $(BUILD_DIR)/final.def $(BUILD_DIR)/picture.def
	DEF_FILE=$(BUILD_DIR)/picture.def IMAGE_FILE=doc/images/routed.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/routed_picture.tcl > $(BUILD_DIR)/routed_picture.log 2>&1

# floorplan picture of the README, generated into doc/images/floorplan.png
floorplan-picture: $(BUILD_DIR)/final.def
	mkdir -p doc/images
	$(PYTHON_EXE) flow/floorplan_picture.py $(BUILD_DIR)/final.def doc/images/floorplan.png \
	    > $(BUILD_DIR)/floorplan_picture.log 2>&1 || { tail -3 $(BUILD_DIR)/floorplan_picture.log; exit 1; }

# checks that signoff does not make
backend-checks: clock-report-tree clock-report-routed hold-share slvt-share scan-shift reset-x random-start floorplan-routed \
                scan-en-timing

# scan_en timed in shift mode with the committed constraints, on the routed layout, a corner a session
scan-en-timing: $(BUILD_DIR)/final.def
	TIMING_CORNER=SS $(call run_layout_check,scripts/check_scan_en_timing.tcl,$(BUILD_DIR)/scan_en_timing_SS.log)
	TIMING_CORNER=FF $(call run_layout_check,scripts/check_scan_en_timing.tcl,$(BUILD_DIR)/scan_en_timing_FF.log)

# floorplan and scan targets on the routed layout
floorplan-routed: $(BUILD_DIR)/final.def
	$(call run_check,flow/check_floorplan.tcl,$(BUILD_DIR)/final.def,$(BUILD_DIR)/check_floorplan_routed.log)

clock-report-tree: $(BUILD_DIR)/5_cts.odb
	CLOCK_DB=$(BUILD_DIR)/5_cts.odb CLOCK_STAGE=tree CLOCK_REPORT=$(BUILD_DIR)/clock_tree.txt \
	    $(call run_layout_check,scripts/clock_report.tcl,$(BUILD_DIR)/clock_tree.log)

clock-report-routed: $(BUILD_DIR)/final.def
	CLOCK_DB=$(BUILD_DIR)/final.odb CLOCK_STAGE=routed CLOCK_REPORT=$(BUILD_DIR)/clock_routed.txt \
	    $(call run_layout_check,scripts/clock_report.tcl,$(BUILD_DIR)/clock_routed.log)

hold-share: $(BUILD_DIR)/final.def
	python3 scripts/check_hold_share.py --def $(BUILD_DIR)/final.def --platform $(PLATFORM_DIR) \
	    $(BUILD_DIR)/5_cts.hold.txt $(BUILD_DIR)/6_groute.hold.txt

slvt-share: $(BUILD_DIR)/final.def
	python3 scripts/check_slvt_share.py --def $(BUILD_DIR)/final.def --platform $(PLATFORM_DIR)

$(BUILD_DIR)/sim/cells.v: scripts/sim_cells.py
	python3 scripts/sim_cells.py $(PLATFORM_DIR) $@

scan-shift: $(BUILD_DIR)/final.def $(BUILD_DIR)/sim/cells.v
	python3 scripts/scan_chains.py --netlist $(BUILD_DIR)/final.v --top $(DESIGN) --out $(BUILD_DIR)/sim/scan \
	    --models $(BUILD_DIR)/sim/cells.v models/fakeregfile_32x46.v
	$(call run_sim,-f $(BUILD_DIR)/sim/scan/scan_tb.f,scan_tb,$(BUILD_DIR)/sim/scan.log)

# The RTL takes the cell models for its clock gate. The synthesized netlist runs too once it exists.
reset-x: $(BUILD_DIR)/sim/cells.v $(BUILD_DIR)/synth.v
	$(call run_sim,$(BUILD_DIR)/sim/cells.v models/fakeregfile_32x46.v $(DESIGN_FILES) scripts/reset_x_tb.sv,reset_x_tb,$(BUILD_DIR)/sim/reset_x_rtl.log)
	$(call run_sim,$(BUILD_DIR)/sim/cells.v models/fakeregfile_32x46.v $(BUILD_DIR)/synth.v scripts/reset_x_tb.sv,reset_x_tb,$(BUILD_DIR)/sim/reset_x_synth.log)

# the testbench from a random power-up state; the RTL's assertions wait for the first reset
build/bench/bench.f: design.json
	tb/run_bench.sh > build/bench_prepare.log 2>&1

random-start: build/bench/bench.f
	mkdir -p $(BUILD_DIR)/sim
	$(call run_random_start,1,,$(BUILD_DIR)/sim/random_start.log)

# register table of the interface document, five columns with every cell filled
register-table:
	python3 scripts/check_register_table.py doc/interface.rst

# each check once on an input that must fail it, and the scan check also on one that must pass
check-cases: $(BUILD_DIR)/sim/cells.v $(BUILD_DIR)/4_place.def $(BUILD_DIR)/final.def equivalence-case build/bench/bench.f \
    $(BUILD_DIR)/views/$(DESIGN).lef spares-cases eco1-timing-case views-compare-case release1x-floorplan
	mkdir -p $(BUILD_DIR)/cases
	( $(call run_random_start,1,-D ASSERT_FROM_POWER_UP,$(BUILD_DIR)/cases/random_start.log) ) \
	    > $(BUILD_DIR)/cases/random_start.out 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] && grep -q 'assertion failed' $(BUILD_DIR)/cases/random_start.log; then \
	        echo "caught: $$(grep -m1 'assertion failed' $(BUILD_DIR)/cases/random_start.log)"; \
	    else echo "not caught (exit $$status)"; exit 1; fi
	python3 scripts/check_hold_share.py --def tests/cases/cell_shares_over.def --platform $(PLATFORM_DIR) \
	    tests/cases/empty_hold_list.txt > $(BUILD_DIR)/cases/hold_share.out 2>&1; \
	    scripts/expect_fail.sh $(BUILD_DIR)/cases/hold_share.out $$?
	python3 scripts/check_slvt_share.py --def tests/cases/cell_shares_over.def --platform $(PLATFORM_DIR) \
	    > $(BUILD_DIR)/cases/slvt_share.out 2>&1; scripts/expect_fail.sh $(BUILD_DIR)/cases/slvt_share.out $$?
	( CLOCK_DB=$(BUILD_DIR)/4_place.odb CLOCK_STAGE=tree CLOCK_REPORT=$(BUILD_DIR)/cases/clock_untreed.txt \
	    $(call run_layout_check,scripts/clock_report.tcl,$(BUILD_DIR)/cases/clock_untreed.log) ) \
	    > $(BUILD_DIR)/cases/clock_untreed.out 2>&1; scripts/expect_fail.sh $(BUILD_DIR)/cases/clock_untreed.out $$?
	python3 scripts/scan_chains.py --netlist tests/cases/scan_case.v --top scan_case --out $(BUILD_DIR)/cases/scan_good \
	    --models $(BUILD_DIR)/sim/cells.v
	$(call run_sim,-f $(BUILD_DIR)/cases/scan_good/scan_tb.f,scan_tb,$(BUILD_DIR)/cases/scan_good.log)
	python3 scripts/scan_chains.py --netlist tests/cases/scan_case_gate_shut.v --top scan_case --out $(BUILD_DIR)/cases/scan_shut \
	    --models $(BUILD_DIR)/sim/cells.v
	( $(call run_sim,-f $(BUILD_DIR)/cases/scan_shut/scan_tb.f,scan_tb,$(BUILD_DIR)/cases/scan_shut.log) ) \
	    > $(BUILD_DIR)/cases/scan_shut.out 2>&1; scripts/expect_fail.sh $(BUILD_DIR)/cases/scan_shut.out $$?
	( $(call run_sim,$(BUILD_DIR)/sim/cells.v tests/cases/reset_x_unreset.sv scripts/reset_x_tb.sv,reset_x_tb,$(BUILD_DIR)/cases/reset_x_unreset.log) ) \
	    > $(BUILD_DIR)/cases/reset_x_unreset.out 2>&1; scripts/expect_fail.sh $(BUILD_DIR)/cases/reset_x_unreset.out $$?
	sed -e 's/^    - dp0_payload\[0\] + NET dp0_payload\[0\] /    - SWAP + NET SWAP /' \
	    -e 's/^    - dp1_payload\[0\] + NET dp1_payload\[0\] /    - dp0_payload[0] + NET dp0_payload[0] /' \
	    -e 's/^    - SWAP + NET SWAP /    - dp1_payload[0] + NET dp1_payload[0] /' $(BUILD_DIR)/4_place.def > $(BUILD_DIR)/cases/lanes_swapped.def
	( $(call run_check,flow/check_floorplan.tcl,$(BUILD_DIR)/cases/lanes_swapped.def,$(BUILD_DIR)/cases/north_order.log) ) \
	    > $(BUILD_DIR)/cases/north_order.out 2>&1; scripts/expect_fail.sh $(BUILD_DIR)/cases/north_order.out $$?
	sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 157248 106380 ) ;/' $(BUILD_DIR)/4_place.def > $(BUILD_DIR)/cases/die_frozen_first.def
	( $(call run_check,flow/check_floorplan.tcl,$(BUILD_DIR)/cases/die_frozen_first.def,$(BUILD_DIR)/cases/die_ratio.log) ) \
	    > $(BUILD_DIR)/cases/die_ratio.out 2>&1; scripts/expect_fail.sh $(BUILD_DIR)/cases/die_ratio.out $$?
	sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 158400 105600 ) ;/' $(BUILD_DIR)/4_place.def > $(BUILD_DIR)/cases/die_release10.def
	( $(call run_check,flow/check_floorplan.tcl,$(BUILD_DIR)/cases/die_release10.def,$(BUILD_DIR)/cases/die_release10.log) ) \
	    > $(BUILD_DIR)/cases/die_release10.out 2>&1; scripts/expect_fail.sh $(BUILD_DIR)/cases/die_release10.out $$? \
	    && grep -q '^FAIL outline' $(BUILD_DIR)/cases/die_release10.out
	( $(call run_check,flow/check_floorplan.tcl,$(RELEASE1X_FLOORPLAN),$(BUILD_DIR)/cases/release10_floorplan.log) ) \
	    > $(BUILD_DIR)/cases/release10_floorplan.out 2>&1; scripts/expect_fail.sh $(BUILD_DIR)/cases/release10_floorplan.out $$? \
	    && grep -q '^FAIL utilization' $(BUILD_DIR)/cases/release10_floorplan.out
	sed '/^ *- u_bank1.u_ram2.u_macro fakeregfile_32x46 /s/ FN ;/ N ;/' $(BUILD_DIR)/4_place.def > $(BUILD_DIR)/cases/macro_turned.def
	( $(call run_check,flow/check_floorplan.tcl,$(BUILD_DIR)/cases/macro_turned.def,$(BUILD_DIR)/cases/floorplan.log) ) \
	    > $(BUILD_DIR)/cases/floorplan.out 2>&1; scripts/expect_fail.sh $(BUILD_DIR)/cases/floorplan.out $$?
	( TIMING_CORNER=SS CHECK_SDC=tests/cases/shift_scan_en_held.sdc \
	    $(call run_layout_check,scripts/check_scan_en_timing.tcl,$(BUILD_DIR)/cases/scan_en_held.log) ) \
	    > $(BUILD_DIR)/cases/scan_en_held.out 2>&1; scripts/expect_fail.sh $(BUILD_DIR)/cases/scan_en_held.out $$?
	python3 scripts/check_register_table.py tests/cases/register_table_shifted.rst \
	    > $(BUILD_DIR)/cases/register_table.out 2>&1; scripts/expect_fail.sh $(BUILD_DIR)/cases/register_table.out $$?
	CASE_DB=$(BUILD_DIR)/final.odb CASE_DIR=$(BUILD_DIR)/cases $(call run_layout,tests/cases/make_routed_cases.tcl,$(BUILD_DIR)/cases/routed_cases.log)
	( $(call run_check,flow/check_floorplan.tcl,$(BUILD_DIR)/cases/scan_inverted.def,$(BUILD_DIR)/cases/scan_inverted.log) ) \
	    > $(BUILD_DIR)/cases/scan_inverted.out 2>&1; scripts/expect_fail.sh $(BUILD_DIR)/cases/scan_inverted.out $$?
	( $(call run_check,flow/check_floorplan.tcl,$(BUILD_DIR)/cases/signal_on_m8.def,$(BUILD_DIR)/cases/signal_on_m8.log) ) \
	    > $(BUILD_DIR)/cases/signal_on_m8.out 2>&1; scripts/expect_fail.sh $(BUILD_DIR)/cases/signal_on_m8.out $$?
	$(PYTHON_EXE) scripts/drc_windows.py tests/cases/drc_run_stopped > $(BUILD_DIR)/cases/drc_windows.out 2>&1; \
	    scripts/expect_fail.sh $(BUILD_DIR)/cases/drc_windows.out $$?
	awk '/^  PIN clk$$/ { pin = 1 } pin && /^ *RECT / { sub(/1\.536/, "2.536"); pin = 0 } { print }' $(VIEWS_DIR)/$(DESIGN).lef \
	    > $(BUILD_DIR)/cases/clk_moved.lef
	python3 scripts/compare_abstract.py $(BUILD_DIR)/cases/clk_moved.lef $(VIEWS_DIR)/$(DESIGN).lef \
	    > $(BUILD_DIR)/cases/abstract.out 2>&1; scripts/expect_fail.sh $(BUILD_DIR)/cases/abstract.out $$?
	$(PYTHON_EXE) tests/cases/make_drc_clip.py $(BUILD_DIR)/cases/drc_clip
	$(PYTHON_EXE) scripts/drc_windows.py --need $(BUILD_DIR)/cases/drc_clip/need.txt $(BUILD_DIR)/cases/drc_clip \
	    > $(BUILD_DIR)/cases/drc_need.out 2>&1; scripts/expect_fail.sh $(BUILD_DIR)/cases/drc_need.out $$?
