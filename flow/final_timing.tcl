set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set corner $::env(TIMING_CORNER)
set_thread_count 4

# libraries of one corner, as sign-off reads them
source [file join [file dirname [info script]] corner_libs.tcl]
read_corner_libs $platform $corner

# final layout and its parasitics, then the constraints of each mode
read_db $build/final.odb
read_spef $build/final.spef
set ::clock_tree_built 1
foreach mode {func shift} {
  set ::SIGNOFF_MODE $mode
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  report_checks -path_delay max -format end -group_path_count 20 > $build/8_final.setup_${mode}_$corner.rpt
  report_checks -path_delay min -format end -group_path_count 20 > $build/8_final.hold_${mode}_$corner.rpt
  report_checks -path_delay max -group_path_count 3 -fields {slew capacitance} > $build/8_final.paths_${mode}_$corner.rpt
  report_checks -path_delay min -group_path_count 3 -fields {slew capacitance} >> $build/8_final.paths_${mode}_$corner.rpt
  foreach side {max min} {
    with_output_to_variable worst {report_worst_slack -$side -digits 1}
    puts "$corner $mode [expr {$side eq "max" ? "setup" : "hold"}]: [lindex $worst end] ps"
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/8_final.limits_$corner.rpt
