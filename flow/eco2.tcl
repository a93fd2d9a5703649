# ECO 2 on a copy of release 2.0's routed database: ISSUE_HOLD at 0x08 and revision 0x04, made from
# spare cells and the revision pairs alone. No cell is added, removed, moved or resized; only the
# touched nets are routed again. The cells by cluster are derived in the ECO's plan (runs/eco2.rst).
source [file join [file dirname [info script]] corners.tcl]
set eco $::env(ECO_DIR)
file mkdir $eco
read_db $build/final.odb
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# netlist queries

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match SDF* $master] || [string match DFF* $master] || [string match ICG* $master] || [[$inst getMaster] isBlock]}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc find_register {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    # the database keeps the netlist's escapes before brackets
    if {[string match $pattern [string map {\\ ""} [$inst getName]]] && [is_register $inst]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "register $pattern: [llength $found] matches" }
  return [lindex $found 0]
}

proc register_pin {pattern pin} {
  return [[find_register $pattern] findITerm $pin]
}

# registers and ports that a net depends on
proc net_leaves {net} {
  global leaves_of
  set name [$net getName]
  if {[info exists leaves_of($name)]} { return $leaves_of($name) }
  set driver [net_driver $net]
  if {$driver eq ""} {
    set result [list port:$name]
  } elseif {[is_register [$driver getInst]]} {
    set result [list [[$driver getInst] getName]]
  } else {
    set result {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set result [lsort -unique [concat $result [net_leaves [$iterm getNet]]]]
      }
    }
  }
  set leaves_of($name) $result
  return $result
}

# gates between register inputs and the registers before them
proc input_cone {iterms} {
  set gates [dict create]
  set todo [lmap iterm $iterms { $iterm getNet }]
  while {[llength $todo]} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    set driver [net_driver $net]
    if {$driver eq "" || [is_register [$driver getInst]]} continue
    set inst [$driver getInst]
    if {[dict exists $gates [$inst getName]]} continue
    dict set gates [$inst getName] $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend todo [$input getNet] }
    }
  }
  return $gates
}

# value of a net with the given registers' outputs set, from the cells' Liberty functions
proc cell_function {master pin} {
  global functions
  set key $master/$pin
  if {![info exists functions($key)]} {
    set function [get_property [lindex [get_lib_pins $key] 0] function]
    if {$function eq ""} { error "no function for $key" }
    set functions($key) [string map {* && + || ^ ^} $function]
  }
  return $functions($key)
}

proc net_value {net} {
  global values
  set name [$net getName]
  if {[info exists values($name)]} { return $values($name) }
  set driver [net_driver $net]
  if {$driver eq "" || [is_register [$driver getInst]]} { error "net $name is not set and has no gate driver" }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match TIEHI* $master] || [string match TIELO* $master]} {
    set values($name) [string match TIEHI* $master]
    return $values($name)
  }
  set expression [cell_function $master [[$driver getMTerm] getName]]
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set pin [[$input getMTerm] getName]
      regsub -all "\\m$pin\\M" $expression [net_value [$input getNet]] expression
    }
  }
  set values($name) [expr $expression]
  return $values($name)
}

# truth table of a net over every value of some registers, given as QN nets from bit 0 up
proc truth_table {net qn_nets} {
  global values
  set table {}
  set width [llength $qn_nets]
  for {set value 0} {$value < (1 << $width)} {incr value} {
    array unset values
    for {set bit 0} {$bit < $width} {incr bit} {
      set values([[lindex $qn_nets $bit] getName]) [expr {!(($value >> $bit) & 1)}]
    }
    lappend table [net_value $net]
  }
  return $table
}

# nets in a cone that depend on the given registers alone
proc nets_of {gates registers} {
  set found {}
  dict for {name gate} $gates {
    foreach iterm [$gate getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
      set leaves [net_leaves [$iterm getNet]]
      if {[llength $leaves] && [llength [lmap leaf $leaves { if {$leaf in $registers} continue; set leaf }]] == 0} {
        lappend found [$iterm getNet]
      }
    }
  }
  return [lsort -unique $found]
}

# the first net of a cone whose truth table is the given one
proc net_with_table {gates qn_nets table what} {
  set registers [lmap net $qn_nets { [[net_driver $net] getInst] getName }]
  foreach net [nets_of $gates $registers] {
    if {[truth_table $net $qn_nets] eq $table} { return $net }
  }
  error "no net of $what"
}

proc table_of {width script} {
  set table {}
  for {set value 0} {$value < (1 << $width)} {incr value} { lappend table [expr [string map [list V $value] $script]] }
  return $table
}

# the input of an inverter that drives a net, or nothing
proc inverted_input {net} {
  set driver [net_driver $net]
  if {$driver eq "" || ![string match INV* [[[$driver getInst] getMaster] getName]]} { return "" }
  return [[[$driver getInst] findITerm A] getNet]
}

# wires and places of the release
proc wire_shape {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  set box [$wire getBBox]
  return [list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set release_wires [dict create]
foreach net [$block getNets] { dict set release_wires [$net getName] [wire_shape $net] }
set release_places [dict create]
foreach inst [$block getInsts] {
  dict set release_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# signals of release 2.0, by function
set signal [dict create]
set addr_qn {}
for {set bit 0} {$bit < 8} {incr bit} {
  set net [[register_pin "u_regs.addr_q\\\[$bit\\\]*" QN] getNet]
  lappend addr_qn $net
  dict set signal addr_n$bit $net
}
set read_d {}
for {set bit 0} {$bit < 16} {incr bit} { lappend read_d [register_pin "u_regs.rp_rdata\\\[$bit\\\]*" D] }
set read_cone [input_cone $read_d]
dict set signal addr0 [net_with_table $read_cone $addr_qn [table_of 8 {V & 1}] "address bit 0"]
dict set signal upper_zero [net_with_table $read_cone $addr_qn [table_of 8 {(V >> 4) == 0}] "address bits 7 to 4 at 0"]

# perform = req & !ack & !ack_done; bits 0 to 3 of V are req, ack, ack_done and write
set request_qn [lmap pattern {u_regs.req_q* u_regs.ack_q* u_regs.ack_done_q* u_regs.write_q*} { [register_pin $pattern QN] getNet }]
dict set signal perform [net_with_table $read_cone [lrange $request_qn 0 2] [table_of 3 {V == 1}] "the performed request"]
set allow_d {}
for {set bank 0} {$bank < 4} {incr bank} { lappend allow_d [register_pin "u_regs.allow_q\\\[$bank\\\]*" D] }
dict set signal perform_write [net_with_table [input_cone $allow_d] $request_qn [table_of 4 {V == 9}] "the performed write"]

for {set bit 0} {$bit < 4} {incr bit} {
  set net [[register_pin "u_regs.wdata_q\\\[$bit\\\]*" QN] getNet]
  dict set signal wdata_n$bit $net
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
      dict set signal wdata$bit [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}

# reset and its complement, from the reset register through the buffers and inverters of its tree
set reset_nets [dict create]
set todo [list [[register_pin {reset$*} QN] getNet] 1]
while {[llength $todo]} {
  lassign [lrange $todo end-1 end] net inverted
  set todo [lrange $todo 0 end-2]
  if {[dict exists $reset_nets [$net getName]]} continue
  dict set reset_nets [$net getName] [list $net $inverted]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend todo [[[$iterm getInst] findITerm Y] getNet] $inverted
    } elseif {[string match INV* $master]} {
      lappend todo [[[$iterm getInst] findITerm Y] getNet] [expr {!$inverted}]
    }
  }
}

# the net of the wanted polarity whose driver lies nearest a point
proc reset_net {inverted x y} {
  global reset_nets
  set best ""
  set best_distance Inf
  dict for {name entry} $reset_nets {
    lassign $entry net polarity
    if {$polarity != $inverted} continue
    lassign [[[net_driver $net] getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no reset net of polarity $inverted" }
  return $best
}

global_route -start_incremental

# the cells of the plan: role, cluster, type and pins; a pin names the signal it takes, "tie" keeps it
# on the cluster's tie net, and the output pin names the signal it drives
# The read mux adds hold & read to each bit of rp_rdata, and the gating of each allow flop takes the
# hold flop's own D net, which holds the reset already. The spare flop has only QN, so the hold value
# is read inverted.
set plan {
  address_12    g107     nand2 {A addr_n1 B addr_n2 Y address_12_any}
  address_low   g107     nor2  {A address_12_any B addr0 Y address_low_zero}
  address_low8  regport  nand2 {A address_low_zero B upper_zero Y address_not_low8}
  address_8     regport  nor2  {A address_not_low8 B addr_n3 Y address_8}
  read_hold     regport  aoi21 {A1 perform A2 address_8 B tie Y read_hold_n}
  write_hold    g117     nand2 {A perform_write B address_8 Y write_hold_n}
  write_hold_p  g117     inv   {A write_hold_n Y write_hold}
  load          g117     nand2 {A write_hold B reset_n Y load_n}
  keep          g117     aoi21 {A1 write_hold_n A2 reset_n B tie Y keep_n}
  load_p        throttle nor2  {A write_hold_n B reset Y load}
  hold_flop0    regport  flop  {D hold_next0 QN hold_n0}
  hold_next0    regport  oai22 {A1 load_n A2 wdata_n0 B1 keep_n B2 hold_n0 Y hold_next0}
  read0         regport  aoi22 {A1 read_old_n0 A2 read_hold_n B1 read_old_n0 B2 hold_n0 Y read_new0}
  line0         regport  buf   {A hold_next0 Y hold_line0}
  hold_flop1    throttle flop  {D hold_next1 QN hold_n1}
  load_bit1     throttle nand2 {A load B wdata1 Y load_bit1_n}
  hold_next1    g127     oai21 {A1 keep_n A2 hold_n1 B load_bit1_n Y hold_next1}
  read1_inv     regport  inv   {A read_old1 Y read_old_n1}
  read1         regport  oai21 {A1 read_hold_n A2 hold_n1 B read_old_n1 Y read_new1}
  line1         throttle buf   {A hold_next1 Y hold_line1}
  line1_mid     g115     buf   {A hold_line1 Y hold_far1}
  hold_flop2    g117     flop  {D hold_next2 QN hold_n2}
  hold_next2    g117     oai22 {A1 load_n A2 wdata_n2 B1 keep_n B2 hold_n2 Y hold_next2}
  read2         g117     oai21 {A1 read_hold_n A2 hold_n2 B read_old_n2 Y read_new2}
  line2         g117     buf   {A hold_next2 Y hold_line2}
  line2_mid     g115     buf   {A hold_line2 Y hold_far2}
  hold_flop3    g127     flop  {D hold_next3 QN hold_n3}
  hold_next3    g127     oai22 {A1 load_n A2 wdata_n3 B1 keep_n B2 hold_n3 Y hold_next3}
  read3         g117     aoi22 {A1 read_old_n3 A2 read_hold_n B1 read_old_n3 B2 hold_n3 Y read_new3}
  line3         g127     buf   {A hold_next3 Y hold_line3}
  allow0_inv    g116     inv   {A allow_old0 Y allow_old_n0}
  allow0        g116     nor2  {A allow_old_n0 B hold_line0 Y allow_new0}
  allow3_inv    g116     inv   {A allow_old3 Y allow_old_n3}
  allow3        g116     nor2  {A allow_old_n3 B hold_line3 Y allow_new3}
  allow1        g114     nor2  {A allow_old_n1 B hold_far1 Y allow_new1}
  allow2_inv    g114     inv   {A allow_old2 Y allow_old_n2}
  allow2        g114     nor2  {A allow_old_n2 B hold_far2 Y allow_new2}
}

# the old data inputs of rp_rdata[3:0] and the allow flops, and their complements where an inverter
# drives them already
for {set bit 0} {$bit < 4} {incr bit} {
  set net [[lindex $read_d $bit] getNet]
  dict set signal read_old$bit $net
  if {[set inverse [inverted_input $net]] ne ""} { dict set signal read_old_n$bit $inverse }
  set net [[lindex $allow_d $bit] getNet]
  dict set signal allow_old$bit $net
  if {[set inverse [inverted_input $net]] ne ""} { dict set signal allow_old_n$bit $inverse }
}

# the spare cells: the last free cell of each type in its cluster, so that cell 0 stays free
set used {}
set chosen [dict create]
foreach {role cluster type pins} $plan {
  set found ""
  for {set index 3} {$index >= 0} {incr index -1} {
    set inst [$block findInst spare_${cluster}_${type}_$index]
    if {$inst ne "NULL" && $inst ni [dict values $chosen]} {
      set found $inst
      break
    }
  }
  if {$found eq ""} { error "no free $type in cluster $cluster for $role" }
  dict set chosen $role $found
}

# the new nets, driven by the outputs, and the hold flops' QN nets as they are
set new_nets {}
set touched [dict create]
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}
foreach {role cluster type pins} $plan {
  set inst [dict get $chosen $role]
  dict for {pin name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "$role: [$inst getName] has no pin $pin" }
    if {[$iterm isOutputSignal]} {
      if {$type eq "flop"} {
        dict set signal $name [$iterm getNet]
      } else {
        set net [odb::dbNet_create $block eco2_$name]
        if {$net eq "NULL"} { error "cannot create net eco2_$name" }
        dict set signal $name $net
        lappend new_nets $net
      }
    }
  }
}

# each used cell's inputs leave the tie net for their signals
set tie_lo [dict create]
foreach {role cluster type pins} $plan {
  set inst [dict get $chosen $role]
  $inst setDoNotTouch 0
  dict for {pin name} $pins {
    set iterm [$inst findITerm $pin]
    if {$name eq "tie"} continue
    if {$name eq "reset" || $name eq "reset_n"} {
      lassign [$inst getLocation] x y
      set net [reset_net [expr {$name eq "reset_n"}] $x $y]
    } elseif {![dict exists $signal $name]} {
      error "$role: no signal $name"
    } else {
      set net [dict get $signal $name]
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {[$iterm isOutputSignal] && $type eq "flop"} continue
      if {[$iterm isOutputSignal]} { error "$role: [$inst getName]/$pin is already driven" }
      $old setDoNotTouch 0
      touch $old
      $iterm disconnect
    }
    $iterm connect $net
    touch $net
  }
  $inst setDoNotTouch 1
  lappend used [list [$inst getName] $type $cluster $role]
}

# the new data inputs
proc move_load {iterm net} {
  global moved_pins
  touch [$iterm getNet]
  touch $net
  lappend moved_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]: [[$iterm getNet] getName] -> [$net getName]"
  $iterm disconnect
  $iterm connect $net
}
set moved_pins {}
for {set bit 0} {$bit < 4} {incr bit} {
  move_load [lindex $read_d $bit] [dict get $signal read_new$bit]
  move_load [lindex $allow_d $bit] [dict get $signal allow_new$bit]
}

# revision 0x03 to 0x04: bits 0 and 1 to the low tie of their pair, bit 2 to the high one
foreach {bit from to} {0 hi lo 1 hi lo 2 lo hi} {
  set source [$block findInst "u_regs.u_revision.tie_${from}_$bit"]
  set target [$block findInst "u_regs.u_revision.tie_${to}_$bit"]
  set source_pin [$source findITerm [expr {$from eq "hi" ? "H" : "L"}]]
  set target_pin [$target findITerm [expr {$to eq "hi" ? "H" : "L"}]]
  set net [$source_pin getNet]
  if {$net eq "NULL" || [$target_pin getNet] ne "NULL"} { error "revision bit $bit is not wired to its $from tie alone" }
  foreach object [list $net $source $target] { $object setDoNotTouch 0 }
  $source_pin disconnect
  $target_pin connect $net
  foreach object [list $net $source $target] { $object setDoNotTouch 1 }
  touch $net
  lappend moved_pins "revision bit $bit: [$net getName] from [$source getName] to [$target getName]"
}

foreach net $new_nets { touch $net }
puts "spare cells used: [llength $used]"
foreach entry $used { puts "  [join $entry { }]" }
puts "pins moved: [llength $moved_pins]"
foreach line $moved_pins { puts "  $line" }
puts "nets touched: [dict size $touched]"

# lists for the spare check and the timing of the touched paths
set file [open $eco/eco2.spares_used.txt w]
puts $file "# spare cells used by ECO 2, written by flow/eco2.tcl: instance, type, cluster, role"
foreach entry $used { puts $file [join $entry { }] }
close $file
set file [open $eco/eco2.touched.txt w]
foreach iterm [concat [lrange $read_d 0 3] $allow_d] { puts $file "pin [[$iterm getInst] getName]/D" }
foreach {role cluster type pins} $plan {
  if {$type eq "flop"} { puts $file "pin [[dict get $chosen $role] getName]/D" }
}
dict for {name net} $touched { puts $file "net $name" }
close $file

# nothing placed may differ, fillers included
set changed 0
dict for {name place} $release_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $place} { incr changed }
}
set added [expr {[llength [$block getInsts]] - [dict size $release_places]}]
puts "cells moved, resized or removed: $changed, added: $added"
if {$changed || $added} { error "the ECO changed cells" }

# routing of the touched nets alone
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $eco/eco2.route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
source $hooks/route_finish.tcl

set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $release_wires $name] || [dict get $release_wires $name] ne [wire_shape $net]} { lappend rerouted $name }
}
set untouched [lmap name $rerouted { expr {[dict exists $touched $name] ? [continue] : $name} }]
puts "nets rerouted: [llength $rerouted], of which not touched: [llength $untouched] ([join [lsort $untouched] {, }])"
set file [open $eco/eco2.rerouted.txt w]
puts $file [join [lsort $rerouted] \n]
close $file

# the DRC windows of about 10 um that the rerouted wires cross, as column and row
set die [$block getDieArea]
set columns [expr {int(ceil([$die dx] / (10.0 * $units) - 1e-6))}]
set rows [expr {int(ceil([$die dy] / (10.0 * $units) - 1e-6))}]
set windows {}
foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} continue
  set box [$wire getBBox]
  for {set column [expr {[$box xMin] * $columns / [$die dx]}]} {$column <= min([$box xMax] * $columns / [$die dx], $columns - 1)} {incr column} {
    for {set row [expr {[$box yMin] * $rows / [$die dy]}]} {$row <= min([$box yMax] * $rows / [$die dy], $rows - 1)} {incr row} {
      lappend windows "$column $row"
    }
  }
}
set windows [lsort -unique $windows]
puts "drc windows of the change: [llength $windows] of [expr {$columns * $rows}]"
set file [open $eco/eco2.windows.txt w]
puts $file [join $windows \n]
close $file

# checks and outputs, the database ahead of extraction
check_antennas -report_file $eco/eco2.antenna.rpt
set build $eco
source $hooks/final_checks.tcl
write_db $eco/final.odb
write_def $eco/final.def
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[string match TAPCELL_* $master] || [string match FILLER* $master]} { lappend physical $master }
}
write_verilog -remove_cells $physical $eco/final.v
extract_routed
write_spef $eco/final.spef
