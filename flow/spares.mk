# Spare cells and revision ties on the routed layout, and the faulty copies that the check must fail.
# EXPECTED_REVISION (0x04 when unset) and SPARES_USED, the list of spares that a metal fix took (none
# when unset), are taken from the environment.

.PHONY: check-spares spares-cases

SPARES_CASE_DIR ?= $(BUILD_DIR)/cases

# Each case is its name and the one check that must fail on it. The layout cases have a DEF of their
# own, and the list cases read the layout as it is with a list of used spares.
SPARES_CASES := spare_input_floating:spare_inputs spare_output_joined:spare_outputs \
                spare_flop_d_joined:spare_inputs spare_flop_off_chain:spare_scan spare_flop_off_tree:spare_clock \
                revision_both_ties:revision revision_no_tie:revision spare_reach_oai22:spare_reach
SPARES_LIST_CASES := spare_list_not_spare:spares_used spare_listed_tied:spare_used

check-spares: $(BUILD_DIR)/final.def
	SPARES_LIST=$(BUILD_DIR)/spares.txt $(call run_check,flow/check_spares.tcl,$(BUILD_DIR)/final.def,$(BUILD_DIR)/check_spares.log)

spares-cases: $(BUILD_DIR)/final.def
	mkdir -p $(SPARES_CASE_DIR)
	rm -f $(SPARES_CASE_DIR)/*.used
	CASE_DB=$(BUILD_DIR)/final.odb CASE_DIR=$(SPARES_CASE_DIR) \
	    $(call run_layout,tests/cases/make_spares_cases.tcl,$(SPARES_CASE_DIR)/spares_cases.log)
	status=0; \
	for entry in $(SPARES_CASES) $(SPARES_LIST_CASES); do \
	    name=$${entry%%:*}; item=$${entry#*:}; \
	    def=$(SPARES_CASE_DIR)/$$name.def; \
	    case " $(SPARES_LIST_CASES) " in *" $$entry "*) def=$(BUILD_DIR)/final.def;; esac; \
	    used=$(SPARES_CASE_DIR)/$$name.used; \
	    ( if [ -f $$used ]; then export SPARES_USED=$$used; else unset SPARES_USED; fi; \
	      SPARES_LIST=$(SPARES_CASE_DIR)/$$name.spares.txt \
	      $(call run_check,flow/check_spares.tcl,$$def,$(SPARES_CASE_DIR)/$$name.log) ) \
	        > $(SPARES_CASE_DIR)/$$name.out 2>&1; \
	    verdict=$$?; printf '%s ' $$name; scripts/expect_fail.sh $(SPARES_CASE_DIR)/$$name.out $$verdict || status=1; \
	    failed=$$(sed -n 's/^FAIL \([a-z_]*\):.*/\1/p' $(SPARES_CASE_DIR)/$$name.out | grep -vx spares | sort -u | xargs); \
	    if [ "$$failed" != "$$item" ]; then echo "  failed on '$$failed' where only $$item must fail"; status=1; fi; \
	done; \
	exit $$status
