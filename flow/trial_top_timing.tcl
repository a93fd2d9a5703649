set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set corner $::env(TRIAL_CORNER)
set side $::env(TRIAL_SIDE)
set out $::env(TRIAL_OUT)
set_thread_count 4
file mkdir $out

# interfaces, by the port patterns of the constraints
set interfaces {
  dispatch {dp*}
  credits {cr_*}
  issue0 {is0_*}
  issue1 {is1_*}
  issue2 {is2_*}
  issue3 {is3_*}
  load {ld*}
  mispredict {mp_*}
  register {rp_*}
  reset {rst_n}
}

# worst slack and the number of timed ports of each interface, for setup and hold
proc interface_slacks {interfaces} {
  set found {}
  dict for {name pattern} $interfaces {
    set ports [get_ports $pattern]
    if {![llength $ports]} { error "trial top: no ports match $pattern" }
    foreach {check property} {setup slack_max hold slack_min} {
      set worst ""
      set timed 0
      foreach port $ports {
        set slack [get_property $port $property]
        if {![string is double -strict $slack] || abs($slack) > 1e20} continue
        incr timed
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
      dict set found $name $check [list $worst $timed [llength $ports]]
    }
  }
  return $found
}

# clock reconvergence credit of the worst path to an interface's output ports, for setup and hold
# The model gives outputs only the trunk's credit, so where the launching registers share more of the
# tree with the reference, flat timing reads better by the difference.
proc output_credits {interfaces} {
  set found {}
  dict for {name pattern} $interfaces {
    if {![llength [get_ports -quiet $pattern -filter "direction == output"]]} continue
    foreach {check side} {setup max hold min} {
      with_output_to_variable text [list report_checks -path_delay $side -to [get_ports $pattern] -digits 3]
      if {![regexp {(-?[0-9.]+) +-?[0-9.]+ +clock reconvergence pessimism} $text -> credit]} {
        error "trial top: no clock reconvergence line on the $check path of $name"
      }
      dict set found $name $check [expr {abs($credit)}]
    }
  }
  return $found
}

proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(clk \^\) r +([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "trial top: no clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# libraries of this corner alone
# With several corners loaded the fast model gets slow delays, so each corner has its own session.
set nldm $platform/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $nldm/asap7sc7p5t_[format $group $vt $corner]
  }
}

if {$side eq "flat"} {
  # routed block on its parasitics, with its own functional constraints
  read_liberty $nldm/fakeregfile_32x46.lib
  read_db $build/final.odb
  read_spef $build/final.spef
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE func
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]

  # The port budgets count from the reference register's arrival. Flat timing also gives outputs back
  # the common path of the launch clock and the reference, which is at least the trunk.
  set reference [lindex [at_mean_arrival clk] end]
  lassign [clock_arrival $reference] reference_early reference_late
  set trunk_end [lindex [lsort -dictionary [lmap cell [get_cells clock_trunk_*] {get_full_name $cell}]] end]
  lassign [clock_arrival [get_pins $trunk_end/Y]] trunk_early trunk_late
  set record [dict create \
    reference [get_full_name $reference] reference_early $reference_early reference_late $reference_late \
    trunk_end $trunk_end trunk_credit [expr {$trunk_late - $trunk_early}] \
    slacks [interface_slacks $interfaces] credits [output_credits $interfaces]]
  set file [open $out/flat_$corner.dict w]
  puts $file $record
  close $file
  puts "flat $corner: reference [dict get $record reference] $reference_early:$reference_late ps, trunk credit [format %.2f [dict get $record trunk_credit]] ps"
  exit 0
}

if {$side ne "top"} { error "trial top: unknown side $side" }
set file [open $out/flat_$corner.dict]
set flat [read $file]
close $file

# timing model and a top that passes every port through
set model_file $::env(TRIAL_MODEL)
read_liberty $model_file
set design motala_iq
set verilog [open $build/final.v]
set declarations {}
set names {}
while {[gets $verilog line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend names $name
  } elseif {[regexp {^\s*wire\s} $line]} {
    break
  }
}
close $verilog
set top [open $out/trial_top.v w]
puts $top "module trial_top ([join $names {, }]);"
puts $top [join $declarations \n]
puts $top "  $design u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $top "endmodule"
close $top
read_verilog $out/trial_top.v
link_design trial_top

# The hand-off constraints of the functional mode, with the reference register's arrival from flat
# timing added to each port delay. The model already carries the block's derates.
set budgets [open $build/views/${design}_func.sdc]
set constraints [open $out/trial_top_$corner.sdc w]
set reference {-reference_pin \[get_pins \{[^\}]*\}\] }
set input_max [dict get $flat reference_late]
set input_min [dict get $flat reference_early]
set output_max [expr {-[dict get $flat reference_early] - [dict get $flat trunk_credit]}]
set output_min [expr {-[dict get $flat reference_late] + [dict get $flat trunk_credit]}]
while {[gets $budgets line] >= 0} {
  if {[string match set_timing_derate* $line]} continue
  if {[regexp {^set_(input|output)_delay ([-0-9.]+) (.* -(max|min) .*)$} $line -> direction delay rest side_name]} {
    regsub -- $reference $rest {} rest
    set delay [expr {$delay + [set ${direction}_$side_name]}]
    set line "set_${direction}_delay $delay $rest"
  } elseif {[string match *reference_pin* $line]} {
    error "trial top: unread constraint $line"
  }
  puts $constraints $line
}
close $budgets
close $constraints
read_sdc $out/trial_top_$corner.sdc

# comparison
# The worst port of an interface has come within 4.3 ps of flat timing on the layouts tried, most
# within 1 ps, once an output's credit beyond the trunk is taken off. 5 ps is allowed, which stays
# under the 8 ps hold uncertainty, and a lost arc is caught by the count of timed ports whatever its
# slack.
set tolerance 5.0
set top_slacks [interface_slacks $interfaces]
set lines {}
set failures {}
lappend lines [format "%-10s %-5s %9s %9s %7s %7s %11s" interface check "flat ps" "model ps" "diff" "credit" "timed"]
dict for {name pattern} $interfaces {
  foreach check {setup hold} {
    lassign [dict get $flat slacks $name $check] flat_slack flat_timed count
    lassign [dict get $top_slacks $name $check] top_slack top_timed
    set credit 0.0
    if {[dict exists $flat credits $name $check]} {
      set credit [expr {[dict get $flat credits $name $check] - [dict get $flat trunk_credit]}]
    }
    if {$flat_slack eq "" || $top_slack eq ""} {
      set difference -
      lappend failures "$name $check has no slack"
    } else {
      set difference [format %+.1f [expr {$top_slack - $flat_slack}]]
      if {abs($top_slack - $flat_slack + $credit) > $tolerance} {
        lappend failures "$name $check differs by $difference ps, of which $credit ps is the tree's credit beyond the trunk"
      }
    }
    if {$flat_timed != $top_timed} {
      lappend failures "$name $check times $top_timed ports against $flat_timed flat"
    }
    lappend lines [format "%-10s %-5s %9s %9s %7s %7.1f %5d/%-5d" $name $check \
      [expr {$flat_slack eq "" ? "-" : [format %.1f $flat_slack]}] \
      [expr {$top_slack eq "" ? "-" : [format %.1f $top_slack]}] $difference $credit $top_timed $flat_timed]
  }
}

set report [open $out/trial_top_$corner.txt w]
puts $report "interface slack at $corner, timing model at a trial top against the routed block timed flat"
puts $report "model [file tail $model_file], reference [dict get $flat reference], tolerance $tolerance ps"
puts $report ""
puts $report [join $lines \n]
puts $report ""
if {[llength $failures]} {
  puts $report "FAIL [join $failures {, }]"
} else {
  puts $report "PASS every interface within $tolerance ps at $corner"
}
close $report
puts [join $lines \n]
if {[llength $failures]} {
  puts "FAIL trial top $corner: [join $failures {, }]"
  exit 1
}
puts "PASS trial top $corner"
