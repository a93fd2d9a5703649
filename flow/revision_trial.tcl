# Revision trial: the ID revision set by wires alone on a copy of the routed database. Each bit whose
# value changes moves from one cell of its tie pair to the other; no cell is added, moved or removed.
source [file join [file dirname [info script]] corners.tcl]
set trial $::env(TRIAL_DIR)
set revision [expr {$::env(REVISION)}]
file mkdir $trial
read_db $build/final.odb
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# places and wires before the change
proc wire_shape {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  set box [$wire getBBox]
  return [list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set base_wires [dict create]
foreach net [$block getNets] { dict set base_wires [$net getName] [wire_shape $net] }
set base_places [dict create]
foreach inst [$block getInsts] {
  dict set base_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# each bit to the tie cell of its new value
set changed {}
set old_value 0
for {set bit 0} {$bit < 8} {incr bit} {
  set high [[$block findInst "u_regs.u_revision.tie_hi_$bit"] findITerm H]
  set low [[$block findInst "u_regs.u_revision.tie_lo_$bit"] findITerm L]
  if {([$high getNet] eq "NULL") == ([$low getNet] eq "NULL")} {
    error "revision bit $bit is not wired to exactly one cell of its pair"
  }
  if {[$high getNet] ne "NULL"} {
    set old_value [expr {$old_value | (1 << $bit)}]
    lassign [list $high $low] from to
  } else {
    lassign [list $low $high] from to
  }
  if {(($revision >> $bit) & 1) == (($old_value >> $bit) & 1)} { continue }
  # the pair and the bit's net are kept under dont_touch, which is lifted for the change alone
  set net [$from getNet]
  set kept [list $net [$from getInst] [$to getInst]]
  foreach object $kept { $object setDoNotTouch 0 }
  $from disconnect
  $to connect $net
  foreach object $kept { $object setDoNotTouch 1 }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend changed $net
  puts "bit $bit: [$net getName] from [[$from getInst] getName] to [[$to getInst] getName]"
}
puts [format "revision 0x%02x -> 0x%02x, %d bits rewired" $old_value $revision [llength $changed]]

global_route -end_incremental
detailed_route -output_drc $trial/route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
source $hooks/route_finish.tcl

# nothing placed may differ, fillers included
set moved 0
dict for {name place} $base_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $place} {
    incr moved
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $base_places]}]
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $base_wires $name] || [dict get $base_wires $name] ne [wire_shape $net]} { lappend rerouted $name }
}
puts "cells moved or removed: $moved, added: $added"
puts "nets rerouted: [llength $rerouted] ([join [lsort $rerouted] {, }])"
if {$moved || $added} { error "the trial changed cells" }

# checks and outputs, the database ahead of extraction
check_antennas -report_file $trial/antenna.rpt
set build $trial
source $hooks/final_checks.tcl
write_db $trial/final.odb
write_def $trial/final.def
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[string match TAPCELL_* $master] || [string match FILLER* $master]} { lappend physical $master }
}
write_verilog -remove_cells $physical $trial/final.v
extract_routed
write_spef $trial/final.spef
