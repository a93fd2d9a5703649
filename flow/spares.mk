# Spare cells and revision ties on the routed layout, and the faulty copies that the check must fail.
# EXPECTED_REVISION (0x03 when unset) is taken from the environment.

.PHONY: check-spares spares-cases

SPARES_CASES := spare_input_floating spare_output_joined spare_flop_d_joined spare_flop_off_chain \
                spare_flop_off_tree revision_both_ties revision_no_tie

check-spares: $(BUILD_DIR)/final.def
	SPARES_LIST=$(BUILD_DIR)/spares.txt $(call run_check,flow/check_spares.tcl,$(BUILD_DIR)/final.def,$(BUILD_DIR)/check_spares.log)

spares-cases: $(BUILD_DIR)/final.def
	mkdir -p $(BUILD_DIR)/cases
	CASE_DB=$(BUILD_DIR)/final.odb CASE_DIR=$(BUILD_DIR)/cases \
	    $(call run_layout,tests/cases/make_spares_cases.tcl,$(BUILD_DIR)/cases/spares_cases.log)
	status=0; \
	for case in $(SPARES_CASES); do \
	    ( SPARES_LIST=$(BUILD_DIR)/cases/$$case.spares.txt \
	      $(call run_check,flow/check_spares.tcl,$(BUILD_DIR)/cases/$$case.def,$(BUILD_DIR)/cases/$$case.log) ) \
	        > $(BUILD_DIR)/cases/$$case.out 2>&1; \
	    verdict=$$?; printf '%s ' $$case; scripts/expect_fail.sh $(BUILD_DIR)/cases/$$case.out $$verdict || status=1; \
	done; \
	exit $$status
