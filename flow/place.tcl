source [file dirname [info script]]/setup.tcl
read_db $build/3_scan.odb

# The scan enable stays free here, so that repair sees shift paths beside the functional ones.
set ::SCAN_ENABLE_FREE 1
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-M7 -clock M4-M7

# The scan inputs share one tie net until the chains are stitched. Repair during timing-driven
# placement buffered its 6,447 sinks down to the fanout limit, and the stitch then left those
# buffers undriven, so the net is kept from repair.
set_dont_touch [get_nets scan_tie_low]

# global placement
# Cells swell where the placer's routes reach 90% of capacity rather than 100%. The lane muxes of the
# payload writes and the register port's select lines meet at the die centre, and their wires crossing
# it left global routing over capacity there at 100%.
global_placement -timing_driven -density 0.60 -routability_target_rc_metric 0.9 -random_seed 1
estimate_parasitics -placement
report_wns -digits 1 > $build/4_global_place.timing.rpt
report_tns -digits 1 >> $build/4_global_place.timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $build/4_global_place.timing.rpt

# spare clusters and revision tie pairs, then the scan chains by location
unset_dont_touch [get_nets scan_tie_low]
source [file dirname [info script]]/spares.tcl
source [file dirname [info script]]/scan_stitch.tcl

# port buffers, design repair and legal places
buffer_ports
repair_design

# The layout timer takes tie nets as constants and checks no slew on them, while sign-off does. On
# one layout an RVT INVx4 that repair put between a tie cell and 14 write-mask pins of a macro gave
# 283 ps at SS against the limit of 250. Each buffer and inverter that drives macro pins from a tie
# cell therefore takes the LVT x8 size and is kept so.
set block [ord::get_db_block]
set db [ord::get_db]
set upsized 0
foreach inst [$block getInsts] {
  if {![regexp {^(INV|BUF)x\d+f?_ASAP7_75t_\w+$} [[$inst getMaster] getName] -> kind]} { continue }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL"} { continue }
  set tied 0
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
  }
  set macro 0
  foreach iterm [$output getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set macro 1 }
  }
  if {$tied && $macro} {
    $inst swapMaster [$db findMaster ${kind}x8_ASAP7_75t_L]
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [$output getName]]
    incr upsized
  }
}
puts "tie buffers into macro pins: $upsized set to x8 LVT"
detailed_placement
optimize_mirroring

# Spare cells stay in their clusters from here on. The repair of the later stages places cells again
# to shorten wires, and a spare has no wire but its cluster's tie net and its chain, so that repair
# pulled whole clusters up to 52 um from their sites and left flops 28 um from a spare of a type.
# Firm cells are left where they are by detailed placement and repair.
set held 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr held
  }
}
puts "spare cells held firm: $held"
check_placement

estimate_parasitics -placement
report_wns -digits 1 > $build/4_place.timing.rpt
report_tns -digits 1 >> $build/4_place.timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $build/4_place.timing.rpt
report_design_area >> $build/4_place.timing.rpt
report_checks -path_delay max -group_path_count 200 -format end > $build/4_place.ends.rpt
report_worst_slack -min -digits 1 >> $build/4_place.ends.rpt

write_db $build/4_place.odb
write_def $build/4_place.def

# netlist for the equivalence check, without taps
set block [ord::get_db_block]
set physical [lsort -unique [lmap inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match TAPCELL_* $master]} { continue }
    set master
}]]
write_verilog -remove_cells $physical $build/4_place.v
