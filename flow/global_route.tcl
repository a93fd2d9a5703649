source [file join [file dirname [info script]] corners.tcl]
read_db $build/5_cts.odb
set ::SCAN_ENABLE_FREE 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

source [file join [file dirname [info script]] route_layers.tcl]
set congestion $build/6_groute.congestion.rpt
file delete $congestion
global_route -verbose -congestion_report_file $congestion

# cells of the crowded gcells spread
# Every cell within a gcell of an edge over capacity gets a free site on each side and is legalized
# again, and the design is routed anew. The rounds add up, as an edge that is relieved can move the
# crowding next door.
proc crowded_boxes {report} {
  set boxes {}
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] \n] {
      if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        lappend boxes [list $x0 $y0 $x1 $y1]
      }
    }
    close $file
  }
  return $boxes
}
set units [$block getDbUnitsPerMicron]
set padded {}
for {set round 1} {$round <= 4} {incr round} {
  set boxes [crowded_boxes $congestion]
  puts "crowded gcells, route $round: [llength $boxes]"
  if {![llength $boxes]} break
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock] || [string match clock_trunk_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set x [expr {double($x) / $units}]
    set y [expr {double($y) / $units}]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set reach [expr {$x1 - $x0}]
      if {$x >= $x0 - $reach && $x <= $x1 + $reach && $y >= $y0 - $reach && $y <= $y1 + $reach} {
        dict set padded [$inst getName] 1
        break
      }
    }
  }
  puts "cells spread: [dict size $padded]"
  if {![dict size $padded]} break
  set_placement_padding -instances [get_cells [dict keys $padded]] -left 1 -right 1
  detailed_placement
  file delete $congestion
  global_route -verbose -congestion_report_file $congestion
}
if {[dict size $padded]} {
  set_placement_padding -instances [get_cells [dict keys $padded]] -left 0 -right 0
}
estimate_parasitics -global_routing

# constraints again on the routed estimate, so that the port budgets count from the register that
# now sits at the mean clock arrival
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on the global routes
repair_design
repair_timing -setup -setup_margin 0
# Hold is padded to 15 ps, because the block's hold reads some 5 ps worse in flat timing at the
# core's top level, and sign-off extracts its own wires.
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_timing -hold -hold_margin 15 -max_buffer_percent 10
set hold_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { lappend hold_cells [$inst getName] }
}
set file [open $build/6_groute.hold.txt w]
puts $file [join [lsort $hold_cells] \n]
close $file
puts "hold cells: [llength $hold_cells]"
detailed_placement
check_placement

# routes again for what repair moved
global_route -start_incremental
file delete $congestion
global_route -end_incremental -verbose -congestion_report_file $congestion
puts "crowded gcells at the end: [llength [crowded_boxes $congestion]]"
estimate_parasitics -global_routing

foreach corner {SS FF} {
  report_checks -scenes $corner -path_delay max -format end -group_path_count 20 > $build/6_groute.setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -format end -group_path_count 20 > $build/6_groute.hold_$corner.rpt
}
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance} > $build/6_groute.paths.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
write_db $build/6_groute.odb
