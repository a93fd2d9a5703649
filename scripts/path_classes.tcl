# worst path of each of the slowest endpoints, with start, end, logic depth and wire length
source [file dirname [info script]]/../flow/setup.tcl
read_db $::env(CLASS_DB)
set ::SCAN_ENABLE_FREE 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

set limit [expr {[info exists ::env(CLASS_SLACK)] ? $::env(CLASS_SLACK) : 100}]
set count [expr {[info exists ::env(CLASS_COUNT)] ? $::env(CLASS_COUNT) : 5000}]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL"} {
    return [lrange [$iterm getAvgXY] 1 2]
  }
  set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set out [open $::env(CLASS_REPORT) w]
puts $out "slack_ps\tstart\tend\tcells\twire_um"
foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -slack_max $limit] {
  set pins [lreverse [[$path_end path] pins]]

  # start at the launching flop's output, or at the input port
  set first 0
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} { break }
    incr first
  }
  if {$first == [llength $pins]} { set first 0 }
  set pins [lrange $pins $first end]

  set cells 0
  set wire 0
  set previous ""
  foreach pin $pins {
    if {$previous ne "" && ([sta::pin_direction $pin] eq "input" || [$pin is_top_level_port])} {
      lassign [pin_xy $previous] x0 y0
      lassign [pin_xy $pin] x1 y1
      set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    if {$previous ne "" && [sta::pin_direction $pin] eq "output"} {
      incr cells
    }
    set previous $pin
  }
  set start [get_full_name [lindex $pins 0]]
  set end [get_full_name [lindex $pins end]]
  puts $out [format "%.1f\t%s\t%s\t%d\t%.1f" [expr {[$path_end slack] * 1e12}] $start $end $cells [expr {double($wire) / $dbu}]]
}
close $out
