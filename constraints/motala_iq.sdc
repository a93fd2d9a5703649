# times in ps, loads in fF
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift}} {
    error "motala_iq.sdc: unknown mode $mode"
}

# clk
if {$mode eq "func"} {
    set period 1250
} else {
    set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable
# The layout flow sets SCAN_ENABLE_FREE to leave scan_en unconstrained, so that repair sees the
# functional and the shift paths in one session and pads hold on both.
if {[info exists ::SCAN_ENABLE_FREE] && $::SCAN_ENABLE_FREE} {
    # Left free, scan_en would be timed at the functional period, which it never runs at: sign-off
    # holds it at 0 in functional mode and times its paths in shift mode at 10 ns. Its paths take
    # the shift period here, a setup multicycle of 10 ns over the period (8 at 1.25 ns) with the hold
    # check kept at the same edge, so that setup repair leaves the hold cells on them alone.
    set shift_cycles [expr {10000 / $period}]
    set_multicycle_path -setup $shift_cycles -from [get_ports scan_en]
    set_multicycle_path -hold [expr {$shift_cycles - 1}] -from [get_ports scan_en]
} elseif {$mode eq "func"} {
    # functional mode holds the scan flops on their data inputs and the clock gates on their enables
    set_case_analysis 0 [get_ports scan_en]
}
# Shift mode sets no case value on scan_en, so that its paths to the scan flops' SE pins and the
# clock gates' test enables are timed at the shift period, with the port's budget and no exception.
# The functional paths are then timed at the shift period too, alongside the scan paths.

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# electrical limits
# Data slews stay under 250 ps, below the 320 ps to which the cells are characterized at SS, so that
# sign-off's extraction can add to a slew without reading the tables at their edge. A select line of
# a bank's write mux or of the dispatch lanes drives up to 64 mux inputs, and a wider net is split.
set_max_transition 250 [current_design]
set_max_fanout 64 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The payload macro has a typical view only, so its own arcs take twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$mode eq "func"} {
    # dispatch in and reset, north
    set_input_delay {*}$outside -max 500 [get_ports {dp* rst_n}]
    set_input_delay {*}$outside -min 0 [get_ports {dp* rst_n}]

    # credits out, north
    set_output_delay {*}$outside -max 500 [get_ports cr_*]
    set_output_delay {*}$outside -min 0 [get_ports cr_*]

    # issue ports, south
    set_output_delay {*}$outside -max 560 [get_ports is*]
    set_output_delay {*}$outside -min 0 [get_ports is*]

    # mispredict, west
    set_input_delay {*}$outside -max 625 [get_ports mp_*]
    set_input_delay {*}$outside -min 0 [get_ports mp_*]

    # load results, west
    set_input_delay {*}$outside -max 690 [get_ports ld*]
    set_input_delay {*}$outside -min 0 [get_ports ld*]

    # register port, east
    set_input_delay {*}$outside -max 440 [get_ports {rp_req rp_write rp_addr* rp_wdata*}]
    set_input_delay {*}$outside -min 0 [get_ports {rp_req rp_write rp_addr* rp_wdata*}]
    set_output_delay {*}$outside -max 440 [get_ports {rp_ack rp_rdata*}]
    set_output_delay {*}$outside -min 0 [get_ports {rp_ack rp_rdata*}]

    # scan, east
    set_input_delay {*}$outside -max 500 [get_ports {scan_en scan_in*}]
    set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
    set_output_delay {*}$outside -max 500 [get_ports scan_out*]
    set_output_delay {*}$outside -min 0 [get_ports scan_out*]
} else {
    # every port in shift, 40% of the period
    set shift_budget [expr {0.4 * $period}]
    set shift_inputs [all_inputs -no_clocks]
    set_input_delay {*}$outside -max $shift_budget $shift_inputs
    set_input_delay {*}$outside -min 0 $shift_inputs
    set_output_delay {*}$outside -max $shift_budget [all_outputs]
    set_output_delay {*}$outside -min 0 [all_outputs]
}
