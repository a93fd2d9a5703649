source [file join [file dirname [info script]] corners.tcl]
read_db $build/4_place.odb
set ::SCAN_ENABLE_FREE 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set block [ord::get_db_block]

# estimates of clock wires
# the platform's clock value (51 ohm/um) is far above the M5 that the tree is routed on
set_wire_rc -clock -layer M5

proc late_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(clk \^\) r +([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return $late
  }
  error "no rising clock arrival at $pin in $corner"
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc on_macro {pin} {
  [[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getMaster] isBlock
}

proc microns {dbu} {
  expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# macro clock pins off the clock
# the tree builder would give the macros a tree of their own, far from the flops in latency
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set clock_net [get_nets -of_objects [get_ports clk]]
foreach inst $macros {
  foreach pin {rclk wclk} {
    disconnect_pin $clock_net [$inst getName]/$pin
  }
}
puts "macro clock pins taken off the clock: [expr {2 * [llength $macros]}]"

# trunk from the corner pin to the centre
# Clock cells are LVT. SLVT cells are held in reserve, should insertion come over its limit.
set vt L
set trunk_cell BUFx16f_ASAP7_75t_$vt
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set start_x [expr {max([$pin_box xMin], [$core xMin]) + 2 * $units}]
set start_y [expr {min([$pin_box yMax], [$core yMax]) - 2 * $units}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set trunk_length [microns [expr {abs($centre_x - $start_x) + abs($centre_y - $start_y)}]]
set trunk_stages [expr {max(2, int(ceil($trunk_length / 60.0)) + 1)}]

set trunk_input [get_name $clock_net]
set ::trunk_nets {}
for {set stage 0} {$stage < $trunk_stages} {incr stage} {
  set share [expr {double($stage) / ($trunk_stages - 1)}]
  set x [microns [expr {$start_x + $share * ($centre_x - $start_x)}]]
  set y [microns [expr {$start_y + $share * ($centre_y - $start_y)}]]
  set name clock_trunk_$stage
  make_instance $name $trunk_cell
  place_inst -name $name -location [list $x $y] -status PLACED
  make_net ${name}_out
  if {$stage == 0} {
    set loads [get_pins -of_objects $clock_net -filter "direction == input"]
  }
  connect_pin $trunk_input $name/A
  connect_pin ${name}_out $name/Y
  lappend ::trunk_nets $trunk_input
  set trunk_input ${name}_out
}
set tap_net $trunk_input

# every sink to the tap at the centre
foreach pin $loads {
  disconnect_pin $clock_net $pin
  connect_pin $tap_net $pin
}
puts "trunk of $trunk_stages buffers over [format %.1f $trunk_length] um, [llength $loads] loads moved to $tap_net"

# trunk rule, double width and spacing
create_ndr -name clock_trunk -width {M1:M5 *1 M6:M7 *2} -spacing {M1:M5 *1 M6:M7 *2}
foreach net $::trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
source $hooks/cts_trunk.tcl
detailed_placement
foreach stage [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] clock_trunk_*] {
  [$block findInst $stage] setPlacementStatus FIRM
  set_dont_touch [get_cells $stage]
}
foreach net $::trunk_nets {
  set_dont_touch [get_nets $net]
}

# tree below the tap
# The tree is built from the clock, with the trunk held, so that the builder takes the flops behind the
# gates as its sinks and balances them with the free ones. Listing the gated nets had it build each
# gated branch alone, and those flops came 80 ps after the free ones.
set gates [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] getName}] ICG*]
puts "clock gates: [llength $gates]"
set clock_buffers [lmap size {4 8 12f 16f} { format BUFx%s_ASAP7_75t_%s $size $vt }]
clock_tree_synthesis -buf_list $clock_buffers \
  -root_buf $trunk_cell \
  -max_skew 40 \
  -max_slew 60 \
  -apply_ndr none
estimate_parasitics -placement

proc driver_of {net} {
  if {$net eq "NULL"} { return "" }
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getIoType] eq "OUTPUT"} { return [$term getInst] }
  }
  return ""
}

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc clock_input {inst} {
  $inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [late_arrival $pin SS]}] }
  expr {$total / [llength $pins]}
}

proc sample {items count} {
  set step [expr {max(1, [llength $items] / $count)}]
  set kept {}
  for {set i 0} {$i < [llength $items]} {incr i $step} { lappend kept [lindex $items $i] }
  return $kept
}

# register clock pins by the gate above them
set free_pins {}
set gated_pins {}
foreach pin [all_registers -clock_pins] {
  if {[on_macro $pin]} continue
  set net [[$block findITerm [get_full_name $pin]] getNet]
  set gate ""
  while {[set driver [driver_of $net]] ne ""} {
    if {[is_gate $driver]} {
      set gate [$driver getName]
      break
    }
    set net [[clock_input $driver] getNet]
  }
  if {$gate eq ""} {
    lappend free_pins $pin
  } else {
    dict lappend gated_pins $gate $pin
  }
}
puts "register clock pins: [llength $free_pins] free, [dict size $gated_pins] gates"

foreach {group pins} [list free $free_pins gated [concat {*}[dict values $gated_pins]]] {
  puts [format "%s flops at SS: mean %.1f ps" $group [mean_arrival [sample $pins 400]]]
}
set flop_mean [mean_arrival [sample [concat $free_pins {*}[dict values $gated_pins]] 400]]
puts "all flops at SS: mean [format %.1f $flop_mean] ps"

# macro clock pins hung on the register tree
# Each macro gets a buffer beside its pins. It is fed from the net ahead of one of the nearest leaf
# drivers of free flops, or from the net a level above that, with the feed and size that land it nearest
# the flop mean. Gated nets are never feeds, because the macro clocks run free.
set leaf_drivers {}
foreach pin $free_pins {
  set driver [driver_of [[$block findITerm [get_full_name $pin]] getNet]]
  if {$driver ne "" && ![string match clock_trunk_* [$driver getName]]} {
    dict set leaf_drivers [$driver getName] $driver
  }
}
set macro_buffers [lmap size {4 8 12f 16f} { format BUFx%s_ASAP7_75t_%s $size $vt }]
set index 0
foreach inst $macros {
  lassign [pin_centre [$inst findITerm rclk]] pin_x pin_y
  set nearest {}
  dict for {name driver} $leaf_drivers {
    lassign [$driver getLocation] x y
    lappend nearest [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $driver]
  }
  set feeds {}
  foreach entry [lrange [lsort -real -index 0 $nearest] 0 2] {
    set feed [[clock_input [lindex $entry 1]] getNet]
    lappend feeds [$feed getName]
    set above [driver_of $feed]
    if {$above ne "" && ![string match clock_trunk_* [$above getName]]} {
      lappend feeds [[[clock_input $above] getNet] getName]
    }
  }
  set feeds [lsort -unique $feeds]

  set box [$inst getBBox]
  if {$pin_y > ([$box yMin] + [$box yMax]) / 2} {
    set y [expr {[$box yMax] + $units}]
  } else {
    set y [expr {[$box yMin] - 2 * $units}]
  }
  set name macro_clock_$index
  make_instance $name [lindex $macro_buffers 0]
  place_inst -name $name -location [list [microns $pin_x] [microns $y]] -status PLACED
  make_net ${name}_out
  connect_pin ${name}_out $name/Y
  foreach pin {rclk wclk} {
    connect_pin ${name}_out [$inst getName]/$pin
  }

  set best {}
  set best_gap Inf
  set feed_now ""
  foreach feed $feeds {
    if {$feed_now ne ""} { disconnect_pin $feed_now $name/A }
    connect_pin $feed $name/A
    set feed_now $feed
    foreach cell $macro_buffers {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
      estimate_parasitics -placement
      set gap [expr {[late_arrival [$inst getName]/rclk SS] - $flop_mean}]
      if {abs($gap) < abs($best_gap)} {
        set best [list $feed $cell]
        set best_gap $gap
      }
    }
  }
  lassign $best feed cell
  disconnect_pin $feed_now $name/A
  connect_pin $feed $name/A
  replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
  set_dont_touch [get_cells $name]
  puts [format "%s: %s from %s, %+.1f ps from the flop mean" [$inst getName] $cell $feed $best_gap]
  incr index
}
detailed_placement
estimate_parasitics -placement
source $hooks/cts_tree.tcl
report_cts -out_file $build/5_cts.tree.rpt
report_clock_skew > $build/5_cts.skew.rpt
report_clock_latency > $build/5_cts.latency.rpt

# constraints again, against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup then hold, at SS and FF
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
set file [open $build/5_cts.hold.txt w]
puts $file [join [lsort $hold_cells] \n]
close $file
puts "hold cells: [llength $hold_cells]"
detailed_placement
check_placement
estimate_parasitics -placement

foreach corner {SS FF} {
  report_checks -scenes $corner -path_delay max -format end -group_path_count 20 > $build/5_cts.setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -format end -group_path_count 20 > $build/5_cts.hold_$corner.rpt
}
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance} > $build/5_cts.paths.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
write_db $build/5_cts.odb
write_def $build/5_cts.def
