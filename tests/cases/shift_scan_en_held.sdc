# A bad input of make check-cases: the project's constraints with scan_en held at 1 in shift mode,
# which leaves its paths untimed. scripts/check_scan_en_timing.tcl must fail on it.
source constraints/motala_iq.sdc
set_case_analysis 1 [get_ports scan_en]
