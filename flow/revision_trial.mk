# Revision trial on a copy of release 2.0's routed database: the revision set to 0x04 by wires alone,
# with the patched sources and their synthesis as the reference of the trial's sign-off.

REVTRIAL_DIR := build/revision_trial
REVTRIAL_CONFIG := signoff/motala_iq_rev4.toml
REVTRIAL_SRC := $(REVTRIAL_DIR)/src
REVTRIAL_PATCH := eco/revision_0x04.patch
REVTRIAL_SOURCES := design.json $(DESIGN_FILES) $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
    tb/run_bench.sh models/fakeregfile_32x46.v
REVTRIAL_FILES = $(addprefix $(REVTRIAL_SRC)/,$(DESIGN_FILES))

.PHONY: revision-trial trial-sources trial-synth

trial-sources: $(REVTRIAL_DIR)/design.json
trial-synth: $(REVTRIAL_DIR)/synth.v

# copy of the sources with the revision at 0x04
$(REVTRIAL_DIR)/src.stamp: FORCE
	$(call stamp,$@,$(REVTRIAL_SOURCES) $(REVTRIAL_PATCH),$(REVTRIAL_SOURCES))

$(REVTRIAL_DIR)/design.json: $(REVTRIAL_DIR)/src.stamp
	rm -rf $(REVTRIAL_SRC)
	mkdir -p $(REVTRIAL_SRC)
	cp --parents $(REVTRIAL_SOURCES) $(REVTRIAL_SRC)
	patch -p1 -s -d $(REVTRIAL_SRC) < $(REVTRIAL_PATCH)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = lambda n: sys.argv[2] + "/" + n; \
	    d["files"] = [p(n) for n in d["files"]]; d["bench"]["files"] = [p(n) for n in d["bench"]["files"]]; \
	    d["model"] = p(d["model"]); json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	    $(REVTRIAL_SRC)/design.json $(REVTRIAL_SRC) $@

# synthesis of the patched copy
$(REVTRIAL_DIR)/synth.stamp: $(REVTRIAL_DIR)/design.json FORCE
	$(call stamp,$@,$(REVTRIAL_FILES) $(SDC_FILE) tools/synth.tcl tools/tools.mk scripts/revision_ties.py,$(SYNTH_VERSION))

$(REVTRIAL_DIR)/synth.v: $(REVTRIAL_DIR)/synth.stamp
	rm -rf $(REVTRIAL_DIR)/synth_stages $(REVTRIAL_DIR)/synth.record.json
	$(call run_synth,$(REVTRIAL_DIR),$(SDC_FILE),$(REVTRIAL_FILES))
	python3 scripts/revision_ties.py $(REVTRIAL_DIR)/synth_boxed.v $@

# the change of wires and its GDS
$(REVTRIAL_DIR)/final.stamp: $(BUILD_DIR)/final.def FORCE
	$(call stamp,$@,$(BUILD_DIR)/final.stamp $(BACKEND_SETUP) flow/revision_trial.tcl tools/hooks/route_finish.tcl tools/hooks/final_checks.tcl,$(LAYOUT_VERSION))

$(REVTRIAL_DIR)/final.def: $(REVTRIAL_DIR)/final.stamp
	TRIAL_DIR=$(REVTRIAL_DIR) REVISION=0x04 $(call run_layout,flow/revision_trial.tcl,$(REVTRIAL_DIR)/trial.log) || { grep -m3 Error $(REVTRIAL_DIR)/trial.log; exit 1; }
	grep -E '^(bit|revision|cells moved|nets rerouted|route markers|wiring)' $(REVTRIAL_DIR)/trial.log

$(REVTRIAL_DIR)/final.gds: $(REVTRIAL_DIR)/final.def
	BUILD_DIR=$(REVTRIAL_DIR) $(PYTHON_EXE) flow/merge_gds.py > $(REVTRIAL_DIR)/gds.log 2>&1 || { tail -3 $(REVTRIAL_DIR)/gds.log; exit 1; }

# the trial's sign-off (equivalence with the patched sources, the frozen base layers, routing) and the
# spare check, which reads the revision from the tie pairs
revision-trial: $(REVTRIAL_DIR)/final.gds $(REVTRIAL_DIR)/synth.v
	signoff run $(REVTRIAL_CONFIG) --only logic,routing --out build/signoff/revision_trial
	EXPECTED_REVISION=0x04 SPARES_LIST=$(REVTRIAL_DIR)/spares.txt \
	    $(call run_check,flow/check_spares.tcl,$(REVTRIAL_DIR)/final.def,$(REVTRIAL_DIR)/check_spares.log)
