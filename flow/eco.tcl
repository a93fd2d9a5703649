source [file join [file dirname [info script]] corners.tcl]
read_db $build/7_route.odb
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# parasitics of the routed wires, then the constraints
# The port budgets count from the register whose clock arrives at the mean, and the constraints
# choose that register when they are read. Read before the wires are known, they chose one that
# later lay 7 ps early at FF, and hold at the ports then read that much better here than in sign-off.
# Extraction reaches the timer only through a SPEF.
extract_routed
write_spef $build/8_eco.routed.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/8_eco.routed.spef
}
set ::SCAN_ENABLE_FREE 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  report_checks -scenes $corner -path_delay max -format end -group_path_count 10 > $build/8_eco.before_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -format end -group_path_count 10 > $build/8_eco.before_hold_$corner.rpt
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair
# Hold aims at 10 ps over sign-off's bound, and setup at 5 ps. The margins cover the spread between
# placement seeds and the block's hold reading worse in flat timing at the core's top.
set setup_margin 5
set hold_margin 10
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
source $hooks/eco_repair.tcl
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { lappend added [$inst getName] }
}
set file [open $build/8_eco.added.txt w]
puts $file [join [lsort $added] \n]
close $file
puts "cells added: [llength $added]"
check_placement

# database first, since extraction drops the router's patches
write_db $build/8_eco.odb
extract_routed
write_spef $build/8_eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/8_eco.spef
}
foreach corner {SS FF} {
  report_checks -scenes $corner -path_delay max -format end -group_path_count 10 > $build/8_eco.setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -format end -group_path_count 10 > $build/8_eco.hold_$corner.rpt
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_design_area
