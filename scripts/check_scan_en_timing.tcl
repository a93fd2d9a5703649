# Shift-mode timing of scan_en on the routed layout, at one corner, with the constraints that sign-off
# reads: every pin that scan_en drives through buffers and inverters (the scan flops' SE pins and the
# clock gates' test enables) must end a timed path from scan_en, for setup and for hold, with a slack
# of 0 or better. A case value on scan_en in shift mode leaves those pins without a path, and fails.
#   TIMING_CORNER  SS or FF
#   CHECK_SDC      constraints to read (default the project's), run with SIGNOFF_MODE shift
#   CHECK_DB, CHECK_SPEF  layout and parasitics (default the build's final ones; an empty CHECK_SPEF
#                  times wires as zero, for trying the script on a placed database)
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set corner $::env(TIMING_CORNER)
set sdc constraints/motala_iq.sdc
if {[info exists ::env(CHECK_SDC)]} { set sdc $::env(CHECK_SDC) }
set db $build/final.odb
if {[info exists ::env(CHECK_DB)]} { set db $::env(CHECK_DB) }
set spef $build/final.spef
if {[info exists ::env(CHECK_SPEF)]} { set spef $::env(CHECK_SPEF) }
set_thread_count 4

source [file join [file dirname [info script]] .. flow corner_libs.tcl]
read_corner_libs $platform $corner
read_db $db
if {$spef ne ""} { read_spef $spef }
set ::clock_tree_built 1
set ::SIGNOFF_MODE shift
read_sdc $sdc
set_propagated_clock [all_clocks]

# the pins that scan_en reaches through buffers, inverters and delay cells
set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]
set expected {}
set pending [list $port_net]
set seen [dict create]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} { continue }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT"} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    } else {
      # odb escapes the brackets of a name, the timer does not
      lappend expected [string map {\\ ""} "[$inst getName]/[$mterm getName]"]
    }
  }
}
set expected [lsort -unique $expected]
set flops 0
set gates 0
foreach pin $expected {
  set master [get_property [get_cells [file dirname $pin]] ref_name]
  if {[string match SDFH* $master]} { incr flops } elseif {[string match ICG* $master]} { incr gates }
}
puts "corner $corner: scan_en reaches [llength $expected] pins, $flops scan flop SE pins and $gates clock gate SE pins"

set status 0
if {[llength $expected] == 0 || $flops == 0 || $gates == 0} {
  puts "FAIL scan_en $corner: the scan flops and clock gates that scan_en drives were not found"
  set status 1
}

foreach {side check} {max setup min hold} {
  set ends [find_timing_paths -from [get_ports scan_en] -path_delay $side \
              -group_path_count [expr {[llength $expected] + 100}] -endpoint_path_count 1 -unique_paths_to_endpoint]
  set timed [dict create]
  set worst ""
  foreach end $ends {
    set pin [string map {\\ ""} [get_full_name [$end pin]]]
    dict set timed $pin 1
    set slack [$end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  set missing {}
  foreach pin $expected {
    if {![dict exists $timed $pin]} { lappend missing $pin }
  }
  set worst_ps [expr {$worst eq "" ? "none" : [format %.1f [expr {$worst * 1e12}]]}]
  set line "scan_en shift $corner $check: [dict size $timed] endpoints timed, worst slack $worst_ps ps"
  if {[dict size $timed] == 0} {
    puts "FAIL $line, no path from scan_en"
    set status 1
  } elseif {[llength $missing] > 0} {
    puts "FAIL $line, [llength $missing] pins without a path, first [lindex $missing 0]"
    set status 1
  } elseif {$worst < 0} {
    puts "FAIL $line"
    set status 1
  } else {
    puts "PASS $line"
  }
}
exit $status
