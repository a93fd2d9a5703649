source [file join [file dirname [info script]] corners.tcl]
read_db $build/8_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]

# M8 and M9 carry only the grid, and the platform gives them no resistance
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.0

# fillers and supplies
# the deck has no density rule, so no metal fill is added
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
global_connect
check_placement

# wires, rules and antennas
check_antennas -report_file $build/8_final.antenna.rpt
source $hooks/final_checks.tcl

# outputs, written ahead of extraction
write_db $build/final.odb
write_def $build/final.def
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[string match TAPCELL_* $master] || [string match FILLER* $master]} { lappend physical $master }
}
write_verilog -remove_cells $physical $build/final.v
write_sdc $build/final.sdc

# parasitics of the final wires
extract_routed
write_spef $build/final.spef
report_design_area
