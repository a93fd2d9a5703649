# ECO 1 on the routed release-1.0 database: the patched sources, their bench and synthesis, the
# layout change and its checks. The release's own sources and scripts are read, never changed.

ECO1_DIR := build/eco1
ECO1_CONFIG := signoff/motala_iq_eco1.toml
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1_*.patch))
RELEASE_SOURCES := design.json $(DESIGN_FILES) $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
    tb/run_bench.sh models/fakeregfile_32x46.v
ECO1_FILES = $(addprefix $(ECO1_SRC)/,$(DESIGN_FILES))

.PHONY: eco1-sources eco1-bench eco1-synth

eco1-sources: $(ECO1_DIR)/design.json
eco1-synth: $(ECO1_DIR)/synth.v

# copy of the release sources with the patches applied
$(ECO1_DIR)/src.stamp: FORCE
	$(call stamp,$@,$(RELEASE_SOURCES) $(ECO1_PATCHES),$(RELEASE_SOURCES) $(ECO1_PATCHES))

$(ECO1_DIR)/design.json: $(ECO1_DIR)/src.stamp
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp --parents $(RELEASE_SOURCES) $(ECO1_SRC)
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = lambda n: sys.argv[2] + "/" + n; \
	    d["files"] = [p(n) for n in d["files"]]; d["bench"]["files"] = [p(n) for n in d["bench"]["files"]]; \
	    d["model"] = p(d["model"]); json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	    $(ECO1_SRC)/design.json $(ECO1_SRC) $@

# every bench run on the patched copy, in the copy's own build folder
eco1-bench: $(ECO1_DIR)/design.json
	$(ECO1_SRC)/tb/run_bench.sh

# synthesis of the patched RTL, the reference of the equivalence checks
$(ECO1_DIR)/synth.stamp: $(ECO1_DIR)/design.json FORCE
	$(call stamp,$@,$(ECO1_FILES) $(SDC_FILE) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION))

$(ECO1_DIR)/synth.v: $(ECO1_DIR)/synth.stamp
	rm -rf $(ECO1_DIR)/synth_stages $(ECO1_DIR)/synth.record.json
	$(call run_synth,$(ECO1_DIR),$(SDC_FILE),$(ECO1_FILES))

# the patched bench on the release RTL, where the stagger run must fail
ECO1_CASE := $(ECO1_DIR)/case

.PHONY: eco1-bench-case

eco1-bench-case: $(ECO1_DIR)/design.json
	rm -rf $(ECO1_CASE)
	mkdir -p $(ECO1_CASE)
	cp --parents $(RELEASE_SOURCES) $(ECO1_CASE)
	cd $(ECO1_SRC) && cp --parents design.json tb/run_bench.sh \
	    $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') $(abspath $(ECO1_CASE))
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["bench"]["plusargs"] = ["!+test=stagger"]; \
	    json.dump(d, open(sys.argv[1], "w"), indent=2)' $(ECO1_CASE)/design.json
	$(ECO1_CASE)/tb/run_bench.sh

# the layout change on the routed release database, its GDS, and the patched sources and their
# synthesis, which the ECO's sign-off reads
# The release's folder is named apart from BUILD_DIR, so that the views and checks of the ECO can
# run as the release's with BUILD_DIR pointed at it.
RELEASE_DIR := build/$(DESIGN)
ECO1_LAYOUT := $(ECO1_DIR)/final.def $(ECO1_DIR)/final.gds

.PHONY: eco1 eco1-timing eco1-checks eco1-views eco1-trial-top eco1-drc-windows eco1-plan

eco1: $(ECO1_DIR)/final.gds $(ECO1_DIR)/synth.v eco1-timing

ifneq ($(BUILD_DIR),$(ECO1_DIR))
$(ECO1_DIR)/final.stamp: $(RELEASE_DIR)/final.def FORCE
	$(call stamp,$@,$(RELEASE_DIR)/final.stamp $(BACKEND_SETUP) flow/eco1.tcl tools/hooks/route_finish.tcl tools/hooks/final_checks.tcl,$(LAYOUT_VERSION))

$(ECO1_DIR)/final.def: $(ECO1_DIR)/final.stamp
	mkdir -p $(ECO1_DIR)
	ECO_DIR=$(ECO1_DIR) $(call run_layout,flow/eco1.tcl,$(ECO1_DIR)/eco1.log) || { grep -m3 Error $(ECO1_DIR)/eco1.log; exit 1; }
	grep -E '^(bank|address|cells added|pins moved|nets|placed|release cells|fillers|drc windows|route markers|wiring)' $(ECO1_DIR)/eco1.log

$(ECO1_DIR)/final.gds: $(ECO1_DIR)/final.def
	BUILD_DIR=$(ECO1_DIR) $(PYTHON_EXE) flow/merge_gds.py > $(ECO1_DIR)/gds.log 2>&1 || { tail -3 $(ECO1_DIR)/gds.log; exit 1; }
endif

# slack at each changed register input and through each touched net, before and after, a corner a session
eco1-timing: $(ECO1_DIR)/final.def
	for corner in SS FF; do \
	    for side in release eco1; do \
	        folder=$$([ $$side = release ] && echo $(RELEASE_DIR) || echo $(ECO1_DIR)); \
	        TIMING_CORNER=$$corner TIMING_DB=$$folder/final.odb TIMING_SPEF=$$folder/final.spef TOUCHED=$(ECO1_DIR)/eco1.touched.txt \
	            $(call run_layout,flow/eco1_timing.tcl,$(ECO1_DIR)/timing_$${side}_$$corner.log) || exit 1; \
	        grep -E "^$$corner " $(ECO1_DIR)/timing_$${side}_$$corner.log > $(ECO1_DIR)/timing_$${side}_$$corner.txt; \
	    done; \
	done
	paste -d ' ' $(ECO1_DIR)/timing_release_SS.txt $(ECO1_DIR)/timing_eco1_SS.txt | awk '$$2 == "func" {printf "%-40s SS setup %9s -> %9s  hold %9s -> %9s\n", $$3, $$4, $$9, $$5, $$10}'
	paste -d ' ' $(ECO1_DIR)/timing_release_FF.txt $(ECO1_DIR)/timing_eco1_FF.txt | awk '$$2 == "func" {printf "%-40s FF setup %9s -> %9s  hold %9s -> %9s\n", $$3, $$4, $$9, $$5, $$10}'
	@# the stage writes no repair, so a touched path that fails stops the build here
	@cat $(ECO1_DIR)/timing_eco1_SS.txt $(ECO1_DIR)/timing_eco1_FF.txt | \
	    awk '$$4 == "-" || $$4 < 0 || $$5 < 0 {bad = bad " " $$1 "/" $$2 "/" $$3} END {if (bad) {print "FAIL touched paths:" bad; exit 1} print "PASS touched paths: no negative slack at SS or FF in either mode"}'

# the project's own checks on the ECO layout: clock report, hold and SLVT shares, scan shift, reset,
# the patched bench from a random start, floorplan and scan targets, and final timing in both modes
eco1-checks: $(ECO1_LAYOUT) $(ECO1_DIR)/synth.v $(RELEASE_DIR)/sim/cells.v eco1-equivalence
	CLOCK_DB=$(ECO1_DIR)/final.odb CLOCK_STAGE=routed CLOCK_REPORT=$(ECO1_DIR)/clock_routed.txt \
	    $(call run_layout_check,scripts/clock_report.tcl,$(ECO1_DIR)/clock_routed.log)
	python3 scripts/check_hold_share.py --def $(ECO1_DIR)/final.def --platform $(PLATFORM_DIR) \
	    $(RELEASE_DIR)/5_cts.hold.txt $(RELEASE_DIR)/6_groute.hold.txt
	python3 scripts/check_slvt_share.py --def $(ECO1_DIR)/final.def --platform $(PLATFORM_DIR)
	python3 scripts/scan_chains.py --netlist $(ECO1_DIR)/final.v --top $(DESIGN) --out $(ECO1_DIR)/sim/scan \
	    --models $(RELEASE_DIR)/sim/cells.v models/fakeregfile_32x46.v
	$(call run_sim,-f $(ECO1_DIR)/sim/scan/scan_tb.f,scan_tb,$(ECO1_DIR)/sim/scan.log)
	$(call run_sim,$(RELEASE_DIR)/sim/cells.v models/fakeregfile_32x46.v $(ECO1_FILES) scripts/reset_x_tb.sv,reset_x_tb,$(ECO1_DIR)/sim/reset_x_rtl.log)
	$(call run_sim,$(RELEASE_DIR)/sim/cells.v models/fakeregfile_32x46.v $(ECO1_DIR)/synth.v scripts/reset_x_tb.sv,reset_x_tb,$(ECO1_DIR)/sim/reset_x_synth.log)
	$(call run_sim,$(RELEASE_DIR)/sim/cells.v models/fakeregfile_32x46.v $(ECO1_DIR)/final.v scripts/reset_x_tb.sv,reset_x_tb,$(ECO1_DIR)/sim/reset_x_final.log)
	$(ECO1_SRC)/tb/run_bench.sh > $(ECO1_DIR)/bench_prepare.log 2>&1 || { tail -3 $(ECO1_DIR)/bench_prepare.log; exit 1; }
	mkdir -p $(ECO1_SRC)/build/sim
	cd $(ECO1_SRC) && $(call run_random_start,1,,build/sim/random_start.log)
	$(call run_check,flow/check_floorplan.tcl,$(ECO1_DIR)/final.def,$(ECO1_DIR)/check_floorplan.log)
	$(MAKE) --no-print-directory final-timing BUILD_DIR=$(ECO1_DIR) -o $(ECO1_DIR)/final.def

# views of the ECO layout, its abstract equal to the release's, and the trial top on its model
# make views builds them beside the release's.
eco1-views: $(ECO1_LAYOUT) $(RELEASE_DIR)/views/$(DESIGN).lef
	$(MAKE) --no-print-directory views BUILD_DIR=$(ECO1_DIR) -o $(ECO1_DIR)/final.gds
	cmp $(ECO1_DIR)/views/$(DESIGN).lef $(RELEASE_DIR)/views/$(DESIGN).lef && echo "PASS abstract: ECO 1's LEF equals release 1.0's"

ifneq ($(BUILD_DIR),$(ECO1_DIR))
views: eco1-views
endif

eco1-trial-top: eco1-views
	$(MAKE) --no-print-directory trial-top-timing BUILD_DIR=$(ECO1_DIR) -o $(ECO1_DIR)/final.gds

# DRC draws on the ECO layout: seeds 2, 3 and 10 drew every window of the change on the release
# layout, and the coverage is taken with the whole run's own draw
ECO1_DRC_SEEDS := 2 3 10
eco1-drc-windows: $(ECO1_LAYOUT)
	status=0; for seed in $(ECO1_DRC_SEEDS); do \
	    signoff run $(ECO1_CONFIG) --only drc --seed $$seed -j 3 --out build/signoff/eco1_drc_$$seed \
	        > build/signoff/eco1_drc_$$seed.log 2>&1 || status=1; tail -1 build/signoff/eco1_drc_$$seed.log; \
	done; \
	$(PYTHON_EXE) scripts/drc_windows.py --need $(ECO1_DIR)/eco1.windows.txt $(foreach seed,$(ECO1_DRC_SEEDS),build/signoff/eco1_drc_$(seed)) || status=1; \
	exit $$status

# the gate-level plan: the registers whose next state differs between the release layout's netlist and
# the synthesized patched RTL, from sign-off's equivalence check on a copy of the ECO configuration
# that names the release layout; this check is meant to fail, and its failing registers are the cones
# that the ECO changes
eco1-plan: $(ECO1_DIR)/synth.v $(RELEASE_DIR)/final.def
	sed -e 's#^def = .*#def = "$(RELEASE_DIR)/final.def"#' -e 's#^gds = .*#gds = "$(RELEASE_DIR)/final.gds"#' \
	    -e '/^\[frozen\]/,/^reason/d' $(ECO1_CONFIG) > $(ECO1_DIR)/plan.toml
	signoff run $(ECO1_DIR)/plan.toml --only equiv --out build/signoff/eco1_plan > $(ECO1_DIR)/plan.log 2>&1; \
	    grep -E 'fail registers|PASS +equiv' $(ECO1_DIR)/plan.log
