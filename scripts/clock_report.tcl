source [file join [file dirname [info script]] .. flow corners.tcl]
set_thread_count 4
set report $::env(CLOCK_REPORT)
file delete $report
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]

set insertion_limit 350.0
set skew_limit 80.0

# wires as the stage has them
switch $::env(CLOCK_STAGE) {
  tree {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  routed {
    # the hand-off views take the block's own parasitics, the checks extract them here
    if {[info exists ::env(CLOCK_SPEF)]} {
      set spef $::env(CLOCK_SPEF)
    } else {
      extract_parasitics -ext_model_file $platform/rcx_patterns.rules
      set spef $build/clock_report.spef
      write_spef $spef
    }
    foreach corner {SS FF} {
      read_spef -corner $corner $spef
    }
  }
  default {
    error "clock report: unknown stage $::env(CLOCK_STAGE)"
  }
}

proc driver_of {net} {
  if {$net eq "NULL"} { return "" }
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getIoType] eq "OUTPUT"} { return [$term getInst] }
  }
  return ""
}

proc behind_gate {net} {
  while {[set driver [driver_of $net]] ne ""} {
    if {[string match ICG* [[$driver getMaster] getName]]} { return 1 }
    set input [lindex [lmap term [$driver getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
    set net [$input getNet]
  }
  return 0
}

# sinks by group
# a sink is gated when a clock gate stands between it and the clock port
set groups {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {rclk wclk} {
    set pin [get_pins [$inst getName]/$name]
    if {[get_nets -quiet -of_objects $pin] eq ""} {
      error "clock report: [$inst getName]/$name is open"
    }
    if {[behind_gate [[$inst findITerm $name] getNet]]} {
      error "clock report: [$inst getName]/$name is behind a clock gate"
    }
    dict lappend groups macro $pin
  }
}
foreach pin [all_registers -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  set net [[$inst findITerm [get_name $pin]] getNet]
  if {$net eq "NULL"} {
    error "clock report: [get_full_name $pin] has no clock net"
  }
  dict lappend groups [expr {[behind_gate $net] ? "gated" : "free"}] $pin
}
foreach group {free gated macro} {
  if {![dict exists $groups $group]} {
    error "clock report: no sinks in group $group"
  }
}

# late arrival of the rising edge at every sink
proc late_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r +([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock report: no clock arrival at [get_full_name $pin] in $corner"
  }
  return $late
}

# the trunk ends at its last buffer's output, at the centre of the die
set trunk_ends [lsort -dictionary [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] clock_trunk_*]]
set lines {}
set failures {}
set register_arrivals {}
if {![llength $trunk_ends]} {
  lappend failures "no trunk buffers"
}

lappend lines [format "%-6s %-7s %6s %10s %10s %8s" corner group sinks "first ps" "last ps" "skew ps"]
foreach corner {SS FF} {
  if {[llength $trunk_ends]} {
    set arrival [late_arrival [get_pins [lindex $trunk_ends end]/Y] $corner]
    lappend lines [format "%-6s %-7s %6d %10.1f %10.1f %8s" $corner trunk 1 $arrival $arrival -]
  }
  set everything {}
  foreach group {free gated macro} {
    set arrivals [lmap pin [dict get $groups $group] {late_arrival $pin $corner}]
    if {$group ne "macro"} {
      foreach pin [dict get $groups $group] arrival $arrivals {
        dict set register_arrivals $corner [get_full_name $pin] $arrival
      }
    }
    lappend everything {*}$arrivals
    set first [tcl::mathfunc::min {*}$arrivals]
    set last [tcl::mathfunc::max {*}$arrivals]
    lappend lines [format "%-6s %-7s %6d %10.1f %10.1f %8.1f" $corner $group [llength $arrivals] $first $last [expr {$last - $first}]]
  }
  set first [tcl::mathfunc::min {*}$everything]
  set last [tcl::mathfunc::max {*}$everything]
  set skew [expr {$last - $first}]
  lappend lines [format "%-6s %-7s %6d %10.1f %10.1f %8.1f" $corner all [llength $everything] $first $last $skew]
  if {$last > $insertion_limit} {
    lappend failures [format "insertion %.1f ps at %s over %.0f ps" $last $corner $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "skew %.1f ps at %s over %.0f ps" $skew $corner $skew_limit]
  }
}

# registers off the mean arrival by more than 5% of the period, the window that sign-off holds the port
# registers to; the flow takes no useful skew, so each one listed here is left by the tree builder
set period [get_property [get_clocks clk] period]
set window [expr {0.05 * $period}]
set off_mean {}
dict for {corner arrivals} $register_arrivals {
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set count 0
  dict for {pin arrival} $arrivals {
    if {abs($arrival - $mean) > $window} {
      incr count
      lappend off_mean [format "  %-3s %-60s %8.1f ps, %+.1f ps from the mean" $corner $pin $arrival [expr {$arrival - $mean}]]
    }
  }
  lappend lines [format "%s: mean register arrival %.1f ps, %d registers more than %.1f ps from it" $corner $mean $count $window]
}
lappend lines {*}$off_mean

set file [open $report w]
puts $file "clock insertion and skew, $::env(CLOCK_STAGE) wires, late arrivals with derates, from the clk port"
puts $file ""
puts $file [join $lines \n]
puts $file ""
if {[llength $failures]} {
  puts $file "FAIL [join $failures {, }]"
} else {
  puts $file "PASS insertion within $insertion_limit ps and skew within $skew_limit ps at SS and FF"
}
close $file
puts [join $lines \n]
if {[llength $failures]} {
  puts "FAIL clock report: [join $failures {, }]"
  exit 1
}
puts "PASS clock report"
