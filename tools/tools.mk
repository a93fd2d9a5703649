# Commands of the synthesis and layout tools. The flow's make rules call only these variables.

SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)

# synthesis: $(1) output folder, $(2) constraints, $(3) sources
run_synth = gatesyn --run-record $(1)/synth.record.json tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1

# a layout stage: $(1) script, $(2) log
run_layout = laypnr -exit $(1) > $(2) 2>&1

# a check on a layout: $(1) script, $(2) DEF, $(3) log; the check's own lines are shown too
run_check = DEF_FILE=$(2) laypnr -exit $(1) > $(3) 2>&1; status=$$?; grep -E '^(PASS|FAIL|  |floorplan check)' $(3); exit $$status

# equivalence of the placed netlist with the RTL, in functional mode
.PHONY: equivalence
equivalence: $(BUILD_DIR)/4_place.def
	tools/eqcheck.sh $(BUILD_DIR)/4_place.v

# the equivalence check once on a netlist with one gate changed, which it must refuse with exit 1
.PHONY: equivalence-case
equivalence-case: $(BUILD_DIR)/4_place.def
	mkdir -p $(BUILD_DIR)/cases
	awk '!done && /^ AND2x2_ASAP7_75t_R /{sub(/AND2x2/, "OR2x2"); done = 1} {print}' $(BUILD_DIR)/4_place.v > $(BUILD_DIR)/cases/gate_changed.v
	tools/eqcheck.sh $(BUILD_DIR)/cases/gate_changed.v > $(BUILD_DIR)/cases/equivalence.out 2>&1; status=$$?; \
	    if [ $$status -eq 1 ] && grep -q NOT-EQUIVALENT $(BUILD_DIR)/cases/equivalence.out; then \
	        echo "caught: $$(grep -m1 Verdict $(BUILD_DIR)/cases/equivalence.out)"; \
	    else echo "not caught (exit $$status)"; exit 1; fi
