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
detailed_placement
optimize_mirroring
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
