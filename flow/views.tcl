set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set views $build/views
set_thread_count 4
file mkdir $views

# libraries of this corner alone
# With several corners loaded, write_timing_model mixes them (the fast model took the slow minimum period).
set nldm $platform/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $nldm/asap7sc7p5t_[format $group $vt $corner]
  }
}
read_liberty $nldm/fakeregfile_32x46.lib

# routed block and its parasitics
read_db $build/final.odb
read_spef $build/final.spef
set design [[ord::get_db_block] getName]

# functional constraints without the port drivers
# write_timing_model can count the driving cell of clk into every arc, so set_driving_cell is skipped
# while the constraints are read. The top gives the ports its own slews.
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
set_propagated_clock [all_clocks]

# timing model
set model $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $model

# derates of the arcs from clk to the outputs
# The model's setup and hold checks carry the constraints' derates, but its clock-to-output arcs do
# not, so every output read optimistic on setup and on hold at the top. The derate is the same on the
# cells and nets of those paths, so each table is scaled by it: late tables by the late derate, and
# the early ones, which stand in the groups with an sdf_cond, by the early.
set file [open $::env(SDC_FILE)]
set constraints [read $file]
close $file
foreach side {early late} {
  set factors {}
  foreach {line factor} [regexp -all -inline -line "^set_timing_derate -$side (\[0-9.\]+) -(?:cell|net)_delay\$" $constraints] {
    lappend factors $factor
  }
  set factors [lsort -unique $factors]
  if {[llength $factors] != 1} {
    error "views: no single $side derate on cells and nets in $::env(SDC_FILE): $factors"
  }
  set derate($side) [lindex $factors 0]
}
set file [open $model]
set lines [split [read $file] \n]
close $file
set arc ""
set side late
set scaled 0
set table 0
set file [open $model w]
foreach line $lines {
  if {[regexp {^\s*timing\(\)} $line]} {
    set arc ""
    set side late
  } elseif {[regexp {^\s*timing_type : (\S+);} $line -> arc]} {
  } elseif {[regexp {^\s*sdf_cond : } $line]} {
    set side early
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line]} {
    set table [expr {$arc eq "rising_edge"}]
    incr scaled $table
  } elseif {[regexp {^\s*\}} $line]} {
    set table 0
  } elseif {$table && [regexp {^(\s*(?:values\()?)"([^"]*)"(.*)$} $line -> head numbers tail]} {
    set numbers [lmap number [split $numbers ,] {format %.2f [expr {$number * $derate($side)}]}]
    set line "$head\"[join $numbers ,]\"$tail"
  }
  puts $file $line
}
close $file
if {!$scaled} {
  error "views: no clock-to-output table in $model"
}
puts "views: $scaled clock-to-output tables derated by $derate(early) and $derate(late)"

report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5

# abstract and the constraints of each mode, once, from the slow corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  # The first mode named takes over the constraints read above and drops them. Each mode then
  # starts from the whole file, port drivers included.
  foreach mode {func shift} {
    set ::SIGNOFF_MODE $mode
    read_sdc -mode $mode $::env(SDC_FILE)
    write_sdc -mode $mode $views/${design}_$mode.sdc
  }
}
