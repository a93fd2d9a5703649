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

# gates between a register input and the registers before it
proc input_cone {iterm} {
  set gates [dict create]
  set todo [list [$iterm getNet]]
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

# register inputs and ports that a gate reaches
proc gate_endpoints {inst} {
  set ends {}
  set seen [dict create]
  set todo [list $inst]
  while {[llength $todo]} {
    set gate [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    foreach output [$gate getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set net [$output getNet]
      foreach bterm [$net getBTerms] { lappend ends port:[$bterm getName] }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set next [$load getInst]
        if {[is_register $next]} {
          lappend ends [$next getName]/[[$load getMTerm] getName]
        } elseif {![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend todo $next
        }
      }
    }
  }
  return [lsort -unique $ends]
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
  set expression [cell_function [[$inst getMaster] getName] [[$driver getMTerm] getName]]
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set pin [[$input getMTerm] getName]
      regsub -all "\\m$pin\\M" $expression [net_value [$input getNet]] expression
    }
  }
  set values($name) [expr $expression]
  return $values($name)
}

# truth table of a net over every value of a register bus, given as QN nets from bit 0 up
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

proc qn_nets {pattern width} {
  set nets {}
  for {set bit 0} {$bit < $width} {incr bit} {
    set register [find_register [string map [list BIT "\\\[$bit\\\]"] $pattern]]
    lappend nets [[$register findITerm QN] getNet]
  }
  return $nets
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
global_route -start_incremental

# the netlist change
set added {}
set rewired {}
set touched_nets {}

proc add_gate {master name pins} {
  global block added touched_nets
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} { error "cannot create $name of $master" }
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
    lappend touched_nets $net
  }
  lappend added $inst
  return $inst
}

# a new gate's output net, named after it, since Verilog keeps cells and nets in one name space
proc new_net {name} {
  global block touched_nets
  set net [odb::dbNet_create $block ${name}_out]
  lappend touched_nets $net
  return $net
}

proc move_load {iterm net} {
  global rewired touched_nets
  lappend touched_nets [$iterm getNet] $net
  lappend rewired "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]: [[$iterm getNet] getName] -> [$net getName]"
  $iterm disconnect
  $iterm connect $net
}

# staggered throttle windows
# Each bank compares the next phase with its throttle. For banks 1 to 3 the comparator's inputs of
# phase bits 2 and 3 are moved to new gates that subtract 4 times the bank number, modulo 16. The
# nets are told apart by their truth tables over the phase register, so either polarity serves.
set phase_qn [qn_nets {u_regs.phase_qBIT*} 4]
set phase_registers [lmap net $phase_qn { [[net_driver $net] getInst] getName }]
set allow_d {}
for {set bank 0} {$bank < 4} {incr bank} {
  lappend allow_d [[find_register "u_regs.allow_q\\\[$bank\\\]*"] findITerm D]
}
for {set phase 0} {$phase < 16} {incr phase} {
  set next [expr {($phase + 1) % 16}]
  for {set bit 0} {$bit < 4} {incr bit} { lappend next_bits($bit) [expr {($next >> $bit) & 1}] }
}
set created [dict create]
for {set bank 1} {$bank < 4} {incr bank} {
  set endpoint [lindex $allow_d $bank]
  set endpoint_name [[$endpoint getInst] getName]/D
  set gates [input_cone $endpoint]

  # gates that serve this bank's decision alone
  set own [dict create]
  dict for {name gate} $gates {
    if {[gate_endpoints $gate] eq [list $endpoint_name]} { dict set own $name $gate }
  }

  # the phase bits they read, with their polarity
  set phase_nets {}
  foreach net [nets_of $gates $phase_registers] {
    set table [truth_table $net $phase_qn]
    set meaning ""
    for {set bit 0} {$bit < 4} {incr bit} {
      if {$table eq $next_bits($bit)} { set meaning [list $bit 0] }
      if {$table eq [lmap v $next_bits($bit) { expr {!$v} }]} { set meaning [list $bit 1] }
    }
    if {$meaning ne ""} { dict set phase_nets [$net getName] [list $net {*}$meaning] }
  }
  set by_bit [dict create]
  dict for {name entry} $phase_nets { dict set by_bit [lindex $entry 1] $entry }
  foreach bit {2 3} {
    if {![dict exists $by_bit $bit]} { error "bank $bank: no net of next phase bit $bit in its cone" }
  }
  lassign [dict get $by_bit 2] bit2_net - bit2_inverted
  lassign [dict get $by_bit 3] bit3_net - bit3_inverted

  # each of the bank's own pins on a phase bit 2 or 3 net moves to the shifted bit
  set moved 0
  dict for {name gate} $own {
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set net_name [[$iterm getNet] getName]
      if {![dict exists $phase_nets $net_name]} continue
      lassign [dict get $phase_nets $net_name] net bit inverted
      if {$bit < 2} continue

      # bits 3 and 2 of the next phase, less the bank number (b1 b0)
      # new bit 2 = bit2 ^ b0; new bit 3 = bit3 ^ b1 ^ (b0 & !bit2), the borrow
      set bank_bit0 [expr {$bank & 1}]
      set bank_bit1 [expr {($bank >> 1) & 1}]
      if {$bit == 2} {
        if {!$bank_bit0} continue
        set key [list INV $net_name]
        set function INVx1_ASAP7_75t_R
        set inputs [list A $net]
      } elseif {$bank == 2} {
        set key [list INV $net_name]
        set function INVx1_ASAP7_75t_R
        set inputs [list A $net]
      } else {
        # bank 1 takes bit3 ^ !bit2 and bank 3 bit3 ^ bit2. The pin keeps the polarity of the bit 3
        # net that it reads, and an inverted bit 2 net turns XOR into XNOR.
        set flip [expr {($bank == 1) ^ $bit2_inverted}]
        set function [expr {$flip ? "XNOR2x1_ASAP7_75t_L" : "XOR2x1_ASAP7_75t_L"}]
        set key [list $function $net_name [$bit2_net getName]]
        set inputs [list A $net B $bit2_net]
      }
      if {![dict exists $created $key]} {
        set index [dict size $created]
        set output [new_net eco1_phase_$index]
        add_gate $function eco1_phase_$index [dict create {*}$inputs Y $output]
        dict set created $key $output
      }
      move_load $iterm [dict get $created $key]
      incr moved
    }
  }
  puts "bank $bank: [dict size $gates] gates in the decision, [dict size $own] its own, $moved pins moved"
  if {!$moved} { error "bank $bank: no pin moved" }
}

# revision 0x02
# A performed request to address 0, a read or a write, loads ID into rp_rdata. Bit 8 (1 in revision
# 0x01) is cleared and bit 9 set at the flops' data inputs in that case, which leaves every other
# request and the hold of rp_rdata between requests as they are.
set addr_qn [qn_nets {u_regs.addr_qBIT*} 8]
set addr_registers [lmap net $addr_qn { [[net_driver $net] getInst] getName }]
set request_qn [lmap pattern {u_regs.req_q* u_regs.ack_q* u_regs.ack_done_q*} { [[find_register $pattern] findITerm QN] getNet }]
set request_registers [lmap net $request_qn { [[net_driver $net] getInst] getName }]
set read_d {}
foreach bit {8 9} { lappend read_d [[find_register "u_regs.rp_rdata\\\[$bit\\\]*"] findITerm D] }
set gates [input_cone [lindex $read_d 0]]

set address_zero ""
set address_zero_table [lrepeat 256 0]
lset address_zero_table 0 1
foreach net [nets_of $gates $addr_registers] {
  if {[truth_table $net $addr_qn] eq $address_zero_table} { set address_zero $net; break }
}
set perform ""
set perform_table {0 1 0 0 0 0 0 0}
foreach net [nets_of $gates $request_registers] {
  if {[truth_table $net $request_qn] eq $perform_table} { set perform $net; break }
}
if {$address_zero eq "" || $perform eq ""} { error "no net of the address 0 decode or of the performed request" }
puts "address 0 decode [$address_zero getName], performed request [$perform getName]"

set id_read_n [new_net eco1_id_read_n]
add_gate NAND2x1_ASAP7_75t_R eco1_id_read_n [dict create A $perform B $address_zero Y $id_read_n]
set id_read [new_net eco1_id_read]
add_gate INVx1_ASAP7_75t_R eco1_id_read [dict create A $id_read_n Y $id_read]
set old_d8 [[lindex $read_d 0] getNet]
set new_d8 [new_net eco1_rdata_8]
add_gate AND2x2_ASAP7_75t_R eco1_rdata_8 [dict create A $old_d8 B $id_read_n Y $new_d8]
move_load [lindex $read_d 0] $new_d8
set old_d9 [[lindex $read_d 1] getNet]
set new_d9 [new_net eco1_rdata_9]
add_gate OR2x2_ASAP7_75t_R eco1_rdata_9 [dict create A $old_d9 B $id_read Y $new_d9]
move_load [lindex $read_d 1] $new_d9

set touched_nets [lsort -unique $touched_nets]
set file [open $eco/eco1.touched.txt w]
foreach iterm [concat [lrange $allow_d 1 end] $read_d] { puts $file "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
foreach net $touched_nets { puts $file "net [$net getName]" }
close $file
puts "cells added: [llength $added]"
puts "pins moved: [llength $rewired]"
puts "nets touched: [llength $touched_nets]"
foreach line $rewired { puts "  $line" }

# placement
# The fillers are taken out and every cell of the release is fixed, so that the legalizer moves only
# the new cells, from the middle of the pins that each joins to the nearest free sites. The fillers
# are then laid again, so that only those beside a new cell change.
remove_fillers
set release_status [dict create]
foreach inst [$block getInsts] {
  if {$inst in $added} continue
  dict set release_status [$inst getName] [$inst getPlacementStatus]
  if {![$inst isFixed]} { $inst setPlacementStatus FIRM }
}
set placed {}
foreach inst $added {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other getInst] in $added && [$other getInst] ni $placed} continue
      lassign [[$other getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  $inst setLocation [expr {round([::tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([::tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setPlacementStatus PLACED
  lappend placed $inst
}
detailed_placement
dict for {name status} $release_status { [$block findInst $name] setPlacementStatus $status }
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
global_connect
check_placement

set file [open $eco/eco1.cells.txt w]
foreach inst $added {
  lassign [$inst getLocation] x y
  set line [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $units}] [expr {double($y) / $units}]]
  puts $file $line
  puts "placed $line"
}
close $file

# release cells moved, and fillers taken out or laid anew
set moved 0
set fillers_out {}
dict for {name place} $release_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {[string match FILLER* [lindex $place 0]]} { lappend fillers_out $name } else { incr moved }
  } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $place} {
    if {[string match FILLER* [lindex $place 0]]} { lappend fillers_out $name } else { incr moved }
  }
}
set fillers_in 0
foreach inst [$block getInsts] {
  if {![dict exists $release_places [$inst getName]] && [string match FILLER* [[$inst getMaster] getName]]} { incr fillers_in }
}
puts "release cells moved or removed: $moved"
puts "fillers taken out: [llength $fillers_out], laid anew: $fillers_in"
set file [open $eco/eco1.fillers.txt w]
puts $file [join [lsort $fillers_out] \n]
close $file
if {$moved} { error "$moved cells of the release moved" }

# routing of the touched nets alone
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $eco/eco1.route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
source $hooks/route_finish.tcl

set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $release_wires $name] || [dict get $release_wires $name] ne [wire_shape $net]} { lappend rerouted $name }
}
puts "nets rerouted: [llength $rerouted]"
set file [open $eco/eco1.rerouted.txt w]
puts $file [join [lsort $rerouted] \n]
close $file

# the DRC windows of about 10 um that hold the new cells and the rerouted wires, as column and row
set die [$block getDieArea]
set columns [expr {int(ceil([$die dx] / (10.0 * $units) - 1e-6))}]
set rows [expr {int(ceil([$die dy] / (10.0 * $units) - 1e-6))}]
set boxes [lmap inst $added { $inst getBBox }]
foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { lappend boxes [$wire getBBox] }
}
set windows {}
foreach box $boxes {
  for {set column [expr {[$box xMin] * $columns / [$die dx]}]} {$column <= min([$box xMax] * $columns / [$die dx], $columns - 1)} {incr column} {
    for {set row [expr {[$box yMin] * $rows / [$die dy]}]} {$row <= min([$box yMax] * $rows / [$die dy], $rows - 1)} {incr row} {
      lappend windows "$column $row"
    }
  }
}
set windows [lsort -unique $windows]
puts "drc windows of the change: [llength $windows] of [expr {$columns * $rows}]"
set file [open $eco/eco1.windows.txt w]
puts $file [join $windows \n]
close $file

# checks and outputs, the database ahead of extraction
check_antennas -report_file $eco/eco1.antenna.rpt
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
