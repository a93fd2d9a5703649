# motala_iq: RTL to GDS on ASAP7, with the project's own checks and signoff

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/motala_iq.toml

include flow/flow.mk
include flow/backend.mk
include flow/views.mk
include tools/tools.mk
include tools/backend.mk
include tools/views.mk

.PHONY: all bench function early ci signoff signoff-timing views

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

# timing and electrical checks alone, between layouts
signoff-timing: final
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out build/signoff/timing
