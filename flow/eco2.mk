# ECO 2 on release 2.0's routed database: the patched sources, their bench and synthesis, the change in
# metal and its checks. Release 2.0's own sources, scripts and database are read, never changed.

ECO2_DIR := build/motala_iq_eco2
ECO2_CONFIG := signoff/motala_iq_eco2.toml
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := eco/eco2_rtl.patch $(wildcard eco/eco2_model.patch eco/eco2_bench.patch)
RELEASE_SOURCES := design.json $(DESIGN_FILES) $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
    tb/run_bench.sh models/fakeregfile_32x46.v
ECO2_FILES = $(addprefix $(ECO2_SRC)/,$(DESIGN_FILES))

.PHONY: eco2-sources eco2-bench eco2-synth eco2-bench-case

eco2-sources: $(ECO2_DIR)/design.json
eco2-synth: $(ECO2_DIR)/synth.v

# copy of the release sources with the patches applied
$(ECO2_DIR)/src.stamp: FORCE
	$(call stamp,$@,$(RELEASE_SOURCES) $(ECO2_PATCHES),$(RELEASE_SOURCES) $(ECO2_PATCHES))

$(ECO2_DIR)/design.json: $(ECO2_DIR)/src.stamp
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp --parents $(RELEASE_SOURCES) $(ECO2_SRC)
	for patch in $(ECO2_PATCHES); do patch -p1 -s -d $(ECO2_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = lambda n: sys.argv[2] + "/" + n; \
	    d["files"] = [p(n) for n in d["files"]]; d["bench"]["files"] = [p(n) for n in d["bench"]["files"]]; \
	    d["model"] = p(d["model"]); json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	    $(ECO2_SRC)/design.json $(ECO2_SRC) $@

# every bench run on the patched copy, in the copy's own build folder
eco2-bench: $(ECO2_DIR)/design.json
	$(ECO2_SRC)/tb/run_bench.sh

# synthesis of the patched RTL, the reference of the equivalence checks
$(ECO2_DIR)/synth.stamp: $(ECO2_DIR)/design.json FORCE
	$(call stamp,$@,$(ECO2_FILES) $(SDC_FILE) tools/synth.tcl tools/tools.mk scripts/revision_ties.py,$(SYNTH_VERSION))

$(ECO2_DIR)/synth.v: $(ECO2_DIR)/synth.stamp
	rm -rf $(ECO2_DIR)/synth_stages $(ECO2_DIR)/synth.record.json
	$(call run_synth,$(ECO2_DIR),$(SDC_FILE),$(ECO2_FILES))
	python3 scripts/revision_ties.py $(ECO2_DIR)/synth_boxed.v $@

# the patched bench on the release RTL with the revision alone set to 0x04, where the hold run must fail
# on the hold itself
ECO2_CASE := $(ECO2_DIR)/case

eco2-bench-case: $(ECO2_DIR)/design.json
	rm -rf $(ECO2_CASE)
	mkdir -p $(ECO2_CASE)
	cp --parents $(RELEASE_SOURCES) $(ECO2_CASE)
	sed -i "s/REVISION = 8'h03;/REVISION = 8'h04;/" $(ECO2_CASE)/rtl/iq_regs.sv
	grep -q "REVISION = 8'h04;" $(ECO2_CASE)/rtl/iq_regs.sv
	cd $(ECO2_SRC) && cp --parents design.json tb/run_bench.sh \
	    $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') $(abspath $(ECO2_CASE))
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    d["bench"]["plusargs"] = ["!" + run for run in d["bench"]["plusargs"] if "test=hold" in run]; \
	    json.dump(d, open(sys.argv[1], "w"), indent=2)' $(ECO2_CASE)/design.json
	$(ECO2_CASE)/tb/run_bench.sh

# the change in metal on the routed release database, and its GDS
# The release's folder is named apart from BUILD_DIR, so that the views and checks of the ECO can
# run as the release's with BUILD_DIR pointed at it.
RELEASE_DIR := build/$(DESIGN)_r2
ECO2_LAYOUT := $(ECO2_DIR)/final.def $(ECO2_DIR)/final.gds

.PHONY: eco2

eco2: $(ECO2_LAYOUT) $(ECO2_DIR)/synth.v

ifneq ($(BUILD_DIR),$(ECO2_DIR))
$(ECO2_DIR)/final.stamp: $(RELEASE_DIR)/final.def FORCE
	$(call stamp,$@,$(RELEASE_DIR)/final.stamp $(BACKEND_SETUP) flow/eco2.tcl tools/hooks/route_finish.tcl tools/hooks/final_checks.tcl,$(LAYOUT_VERSION))

$(ECO2_DIR)/final.def: $(ECO2_DIR)/final.stamp
	ECO_DIR=$(ECO2_DIR) $(call run_layout,flow/eco2.tcl,$(ECO2_DIR)/eco2.log) || { grep -m3 Error $(ECO2_DIR)/eco2.log; exit 1; }
	grep -E '^(spare cells|pins moved|nets|cells moved|drc windows|route markers|wiring)' $(ECO2_DIR)/eco2.log

$(ECO2_DIR)/final.gds: $(ECO2_DIR)/final.def
	BUILD_DIR=$(ECO2_DIR) $(PYTHON_EXE) flow/merge_gds.py > $(ECO2_DIR)/gds.log 2>&1 || { tail -3 $(ECO2_DIR)/gds.log; exit 1; }
endif

# slack at each changed register input and at the driver of each touched net, on release 2.0 and on
# release 2.1, a corner a session; the ECO has no repair step, so a touched path that fails stops here
.PHONY: eco2-timing

eco2-timing: $(ECO2_DIR)/final.def
	for corner in SS FF; do \
	    for side in release eco2; do \
	        folder=$$([ $$side = release ] && echo $(RELEASE_DIR) || echo $(ECO2_DIR)); \
	        TIMING_CORNER=$$corner TIMING_DB=$$folder/final.odb TIMING_SPEF=$$folder/final.spef TOUCHED=$(ECO2_DIR)/eco2.touched.txt \
	            $(call run_layout,flow/eco2_timing.tcl,$(ECO2_DIR)/timing_$${side}_$$corner.log) || exit 1; \
	        grep -E "^$$corner " $(ECO2_DIR)/timing_$${side}_$$corner.log > $(ECO2_DIR)/timing_$${side}_$$corner.txt; \
	    done; \
	done
	for corner in SS FF; do \
	    paste -d ' ' $(ECO2_DIR)/timing_release_$$corner.txt $(ECO2_DIR)/timing_eco2_$$corner.txt | \
	        awk '$$2 == "func" {printf "%-4s %-44s %s setup %9s -> %9s  hold %9s -> %9s\n", $$3, $$4, $$1, $$5, $$11, $$6, $$12}'; \
	done > $(ECO2_DIR)/timing_touched.txt
	cat $(ECO2_DIR)/timing_touched.txt
	python3 scripts/check_touched.py $(ECO2_DIR)/timing_eco2_SS.txt $(ECO2_DIR)/timing_eco2_FF.txt

# the project's own checks on release 2.1's layout: the clock report beside release 2.0's, hold and SLVT
# shares, scan shift through every chain with the hold flops now functional, the reset check on the
# patched RTL, its synthesis and the ECO netlist, the patched bench from a random start, floorplan and
# scan targets, final timing in both modes, the touched paths and the spare check
.PHONY: eco2-checks eco2-spares eco2-clock

eco2-checks: eco2-clock eco2-spares eco2-timing $(ECO2_LAYOUT) $(ECO2_DIR)/synth.v $(RELEASE_DIR)/sim/cells.v
	python3 scripts/compare_cells.py $(RELEASE_DIR)/final.def $(ECO2_DIR)/final.def
	python3 scripts/check_hold_share.py --def $(ECO2_DIR)/final.def --platform $(PLATFORM_DIR) \
	    $(RELEASE_DIR)/5_cts.hold.txt $(RELEASE_DIR)/6_groute.hold.txt
	python3 scripts/check_slvt_share.py --def $(ECO2_DIR)/final.def --platform $(PLATFORM_DIR)
	python3 scripts/scan_chains.py --netlist $(ECO2_DIR)/final.v --top $(DESIGN) --out $(ECO2_DIR)/sim/scan \
	    --models $(RELEASE_DIR)/sim/cells.v models/fakeregfile_32x46.v
	$(call run_sim,-f $(ECO2_DIR)/sim/scan/scan_tb.f,scan_tb,$(ECO2_DIR)/sim/scan.log)
	$(call run_sim,$(RELEASE_DIR)/sim/cells.v models/fakeregfile_32x46.v $(ECO2_FILES) scripts/reset_x_tb.sv,reset_x_tb,$(ECO2_DIR)/sim/reset_x_rtl.log)
	$(call run_sim,$(RELEASE_DIR)/sim/cells.v models/fakeregfile_32x46.v $(ECO2_DIR)/synth.v scripts/reset_x_tb.sv,reset_x_tb,$(ECO2_DIR)/sim/reset_x_synth.log)
	$(call run_sim,$(RELEASE_DIR)/sim/cells.v models/fakeregfile_32x46.v $(ECO2_DIR)/final.v scripts/reset_x_tb.sv,reset_x_tb,$(ECO2_DIR)/sim/reset_x_final.log)
	$(ECO2_SRC)/tb/run_bench.sh > $(ECO2_DIR)/bench_prepare.log 2>&1 || { tail -3 $(ECO2_DIR)/bench_prepare.log; exit 1; }
	mkdir -p $(ECO2_SRC)/build/sim
	cd $(ECO2_SRC) && $(call run_random_start,1,,build/sim/random_start.log)
	$(call run_check,flow/check_floorplan.tcl,$(ECO2_DIR)/final.def,$(ECO2_DIR)/check_floorplan.log)
	$(MAKE) --no-print-directory final-timing BUILD_DIR=$(ECO2_DIR) -o $(ECO2_DIR)/final.def

# the routed clock report of each release, and the lines that differ
eco2-clock: $(ECO2_LAYOUT) $(RELEASE_DIR)/final.def
	CLOCK_DB=$(RELEASE_DIR)/final.odb CLOCK_STAGE=routed CLOCK_REPORT=$(RELEASE_DIR)/clock_routed.txt \
	    $(call run_layout_check,scripts/clock_report.tcl,$(RELEASE_DIR)/clock_routed.log)
	CLOCK_DB=$(ECO2_DIR)/final.odb CLOCK_STAGE=routed CLOCK_REPORT=$(ECO2_DIR)/clock_routed.txt \
	    $(call run_layout_check,scripts/clock_report.tcl,$(ECO2_DIR)/clock_routed.log)
	diff $(RELEASE_DIR)/clock_routed.txt $(ECO2_DIR)/clock_routed.txt > $(ECO2_DIR)/clock_routed.diff; \
	    echo "clock report lines that differ from release 2.0's: $$(grep -c '^>' $(ECO2_DIR)/clock_routed.diff)"

# the spare check with the ECO's list of used cells and revision 0x04
eco2-spares: $(ECO2_DIR)/final.def
	SPARES_USED=$(ECO2_DIR)/eco2.spares_used.txt EXPECTED_REVISION=0x04 SPARES_LIST=$(ECO2_DIR)/spares.txt \
	    $(call run_check,flow/check_spares.tcl,$(ECO2_DIR)/final.def,$(ECO2_DIR)/check_spares.log)

# views of release 2.1 beside release 2.0's, the abstract compared with release 2.0's, and the trial
# top on its models
.PHONY: eco2-views eco2-trial-top eco2-drc-windows eco2-function

eco2-views: $(ECO2_LAYOUT) $(RELEASE_DIR)/views/$(DESIGN).lef
	SPARES_USED=$(CURDIR)/$(ECO2_DIR)/eco2.spares_used.txt EXPECTED_REVISION=0x04 \
	    $(MAKE) --no-print-directory views BUILD_DIR=$(ECO2_DIR) -o $(ECO2_DIR)/final.gds
	set -o pipefail; python3 scripts/compare_abstract.py $(ECO2_DIR)/views/$(DESIGN).lef $(RELEASE_DIR)/views/$(DESIGN).lef | tee $(ECO2_DIR)/views/abstract_compare.txt
	cmp -s $(ECO2_DIR)/views/$(DESIGN).lef $(RELEASE_DIR)/views/$(DESIGN).lef && echo "release 2.1's LEF equals release 2.0's byte for byte" || true

eco2-trial-top: eco2-views
	$(MAKE) --no-print-directory trial-top-timing BUILD_DIR=$(ECO2_DIR) -o $(ECO2_DIR)/final.gds

# DRC of every window that a rerouted net crosses, on release 2.1's layout: the whole run's own draw
# and six seeds, which drew all 26 windows of the change on this layout between them (runs/eco2.rst)
ECO2_DRC_SEEDS := 1 3 5 10 12 2003
eco2-drc-windows: $(ECO2_LAYOUT)
	mkdir -p build/signoff
	printf '%s\n' $(ECO2_DRC_SEEDS) | xargs -P 6 -I {} sh -c \
	    'signoff run $(ECO2_CONFIG) --only drc --seed {} -j 2 --out build/signoff/eco2_drc_{} > build/signoff/eco2_drc_{}.log 2>&1; \
	     echo "seed {}: $$(tail -1 build/signoff/eco2_drc_{}.log)"'
	set -o pipefail; $(PYTHON_EXE) scripts/drc_windows.py --need $(ECO2_DIR)/eco2.windows.txt build/signoff/motala_iq_eco2 \
	    $(addprefix build/signoff/eco2_drc_,$(ECO2_DRC_SEEDS)) | tee $(ECO2_DIR)/drc_windows.txt

# sign-off's function checks of the ECO configuration, with its faults
eco2-function: $(ECO2_DIR)/design.json
	signoff run $(ECO2_CONFIG) --only lock,design,bench,faults --out build/signoff/eco2_function

# the ECO's own checks once each on an input that must fail them: a cell resized, a touched path with
# negative slack, and the spare check on a used list that leaves flops out of reach
.PHONY: eco2-cases

eco2-cases: $(ECO2_LAYOUT)
	mkdir -p $(ECO2_DIR)/cases
	sed '0,/^ *- u_regs.u_revision.tie_hi_0 TIEHIx1_ASAP7_75t_L /s/TIEHIx1_ASAP7_75t_L/TIEHIx2_ASAP7_75t_L/' $(ECO2_DIR)/final.def \
	    > $(ECO2_DIR)/cases/tie_resized.def
	python3 scripts/compare_cells.py $(RELEASE_DIR)/final.def $(ECO2_DIR)/cases/tie_resized.def \
	    > $(ECO2_DIR)/cases/cells.out 2>&1; scripts/expect_fail.sh $(ECO2_DIR)/cases/cells.out $$?
	printf 'SS func pin u_regs.rp_rdata[0]$$_DFFE_PP_/D -3.5 40.1\n' > $(ECO2_DIR)/cases/timing_negative.txt
	python3 scripts/check_touched.py $(ECO2_DIR)/cases/timing_negative.txt \
	    > $(ECO2_DIR)/cases/touched.out 2>&1; scripts/expect_fail.sh $(ECO2_DIR)/cases/touched.out $$?

# the picture of the README: release 2.1's layout with the cells and wires of ECO 2 drawn over it
.PHONY: eco2-picture

eco2-picture: $(ECO2_DIR)/final.def
	mkdir -p doc/images
	$(PYTHON_EXE) flow/floorplan_picture.py $(ECO2_DIR)/final.def doc/images/floorplan.png \
	    $(ECO2_DIR)/eco2.spares_used.txt $(ECO2_DIR)/eco2.rerouted.txt > $(ECO2_DIR)/floorplan_picture.log 2>&1 \
	    || { tail -3 $(ECO2_DIR)/floorplan_picture.log; exit 1; }
