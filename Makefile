# motala_iq: RTL to GDS on ASAP7, with the project's own checks and signoff

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/motala_iq.toml

include flow/flow.mk
include flow/backend.mk
include flow/views.mk
include tools/tools.mk
include tools/backend.mk
include tools/views.mk

.PHONY: all bench function early ci signoff signoff-timing release views ir-pictures

all: final

# testbench on the RTL, every run
bench:
	tb/run_bench.sh

# sign-off's function checks on the sources alone
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# constraints and taps on the placed design
early: $(BUILD_DIR)/4_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/4_place.def

# the continuous-integration set, a line per step
ci:
	scripts/steps.sh function synth place check-floorplan equivalence early

# the whole sign-off, from a clean checkout to GDS
signoff: final
	signoff run $(SIGNOFF_CONFIG)

# the release run: the whole sign-off with its figures recorded, the release bars on the same build,
# the views and the project's own checks
release: final
	signoff run $(SIGNOFF_CONFIG) --record
	signoff run $(SIGNOFF_CONFIG) --release --out build/signoff/release
	$(MAKE) views backend-checks trial-top-timing trial-top-abstract

# timing and electrical checks alone, between layouts
signoff-timing: final
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out build/signoff/timing

# drop map of each rail from the last IR check
IR_DIR ?= build/signoff/$(DESIGN)/ir
ir-pictures:
	mkdir -p doc/images
	python3 scripts/drop_map.py $(IR_DIR)/VDD.voltage.csv doc/images/ir_drop_vdd.png --rail-volts 0.7
	python3 scripts/drop_map.py $(IR_DIR)/VSS.voltage.csv doc/images/ir_drop_vss.png --rail-volts 0
