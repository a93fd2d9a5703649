# Writes two faulty copies of a routed layout for the floorplan check: one scan chain with an inverter
# in front of a flop's scan input, and one signal net with a wire on M8.
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set out $::env(CASE_DIR)

# an inverter ahead of the scan input of the first scan flop that the database lists
set flop ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[[$inst findITerm SI] getNet] getName] ne ""} {
    set flop $inst
    break
  }
}
set scan_input [$flop findITerm SI]
set old_net [$scan_input getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] case_scan_inverter]
$inverter setLocation {*}[$flop getLocation]
$inverter setPlacementStatus PLACED
set new_net [odb::dbNet_create $block case_scan_inverted]
[$inverter findITerm A] connect $old_net
[$inverter findITerm Y] connect $new_net
$scan_input disconnect
$scan_input connect $new_net
write_def $out/scan_inverted.def
odb::dbInst_destroy $inverter
$scan_input disconnect
$scan_input connect $old_net
odb::dbNet_destroy $new_net

# a signal wire on M8
set net [[$flop findITerm QN] getNet]
set encoder [odb::dbWireEncoder]
$encoder begin [$net getWire]
$encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
lassign [$flop getLocation] x y
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 2000}] $y
$encoder end
write_def $out/signal_on_m8.def
