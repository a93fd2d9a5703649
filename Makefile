# motala_iq: RTL to GDS on ASAP7, with the project's own checks and signoff

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/motala_iq.toml

include flow/flow.mk
include flow/backend.mk
include flow/views.mk
include flow/eco1.mk
include tools/tools.mk
include tools/backend.mk
include tools/views.mk

.PHONY: all bench function eco1-function early ci signoff record signoff-timing release views ir-pictures

all: final

# testbench on the RTL, every run
bench:
	tb/run_bench.sh

# sign-off's function checks on the sources alone
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# the same on ECO 1's patched sources, without coverage and mutants, which the whole run makes
eco1-function: eco1-sources
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out build/signoff/eco1_function

# constraints and taps on the placed design
early: $(BUILD_DIR)/4_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/4_place.def

# the continuous-integration set, a line per step
ci:
	scripts/steps.sh function eco1-function eco1-bench-case synth place check-floorplan equivalence early register-table

# the whole sign-off, from a clean checkout: release 1.0 and ECO 1 to GDS, the sign-off command on
# both with the release bars, and the project's own checks on both layouts
signoff: final eco1
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --release || status=1; \
	signoff run $(ECO1_CONFIG) --release || status=1; \
	scripts/steps.sh backend-checks check-floorplan eco1-checks || status=1; \
	exit $$status

# the main figures of both into runs/signoff.csv, after a change that moves them
record: final eco1
	signoff run $(SIGNOFF_CONFIG) --record --out build/signoff/record
	signoff run $(ECO1_CONFIG) --record --out build/signoff/record_eco1

# the release run: the whole sign-off, then the views and trial tops of both layouts and the DRC
# draws that cover ECO 1's windows
release: signoff
	$(MAKE) views trial-top-timing trial-top-abstract eco1-views eco1-trial-top eco1-drc-windows

# timing and electrical checks alone, between layouts
signoff-timing: final
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out build/signoff/timing

# drop map of each rail from the last IR check
IR_DIR ?= build/signoff/$(DESIGN)/ir
ir-pictures:
	mkdir -p doc/images
	python3 scripts/drop_map.py $(IR_DIR)/VDD.voltage.csv doc/images/ir_drop_vdd.png --rail-volts 0.7
	python3 scripts/drop_map.py $(IR_DIR)/VSS.voltage.csv doc/images/ir_drop_vss.png --rail-volts 0
