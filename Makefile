# motala_iq: RTL to GDS on ASAP7, with the project's own checks and signoff

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/motala_iq_compact.toml

include flow/flow.mk
include flow/backend.mk
include flow/spares.mk
include flow/release1x.mk
include flow/release2x.mk
include flow/release30.mk
include flow/views.mk
include flow/drc.mk
include flow/trial.mk
include tools/tools.mk
include tools/backend.mk
include tools/views.mk

.PHONY: all bench function early ci signoff record signoff-timing release views ir-pictures

all: final

# testbench on the RTL, every run
bench:
	tb/run_bench.sh

# sign-off's function checks on the sources alone, with the faults that the bench must catch
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,faults --out build/signoff/function

# constraints and taps on the placed design
early: $(BUILD_DIR)/4_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/4_place.def

# the continuous-integration set, a line per step
ci:
	scripts/steps.sh function synth place check-floorplan equivalence early register-table

# the whole sign-off of release 4.0 from a clean checkout: its layout to GDS, the sign-off command with
# the release bars, and the project's own checks on the layout
signoff: final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --release || status=1; \
	scripts/steps.sh backend-checks check-floorplan check-spares || status=1; \
	exit $$status

# the main figures into runs/signoff.csv, after a change that moves them
record: final
	signoff run $(SIGNOFF_CONFIG) --record --out build/signoff/record

# the release run of release 4.0: the whole sign-off, then the views, the abstract against the outline
# and release 1.0's pins, and both trial tops; the DRC draws over the whole die (make drc-windows) and
# release 3.0's rebuild (make release30) take about an hour each and run on their own, release30 in a
# checkout of its own, since the faults check of sign-off copies the project with its build folder. The views and
# the rest go on when a sign-off fails, as a release goes on from the best database while a miss
# stands in signoff/pending.
release:
	status=0; \
	$(MAKE) signoff || status=1; \
	$(MAKE) views views-compare trial-top-timing trial-top-abstract || status=1; \
	exit $$status

# timing and electrical checks alone, between layouts
signoff-timing: final
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out build/signoff/timing

# drop map of each rail from the last IR check
IR_DIR ?= build/signoff/$(DESIGN)/ir
ir-pictures:
	mkdir -p doc/images
	python3 scripts/drop_map.py $(IR_DIR)/VDD.voltage.csv doc/images/ir_drop_vdd.png --rail-volts 0.7
	python3 scripts/drop_map.py $(IR_DIR)/VSS.voltage.csv doc/images/ir_drop_vss.png --rail-volts 0
