# Trial figures of a floorplan, on the placed database with its clock tree: row fill of the bands
# north and south of the macro row, the channel demand of each macro pair, the nets that cross the
# macro row, and one global route with the flow's layer adjustments with its overflow by layer and
# by region. flow/trial_picture.tcl draws the congestion. TRIAL_DB names the database, TRIAL_DIR the folder.
source [file dirname [info script]]/setup.tcl
read_db $::env(TRIAL_DB)
set out_dir $::env(TRIAL_DIR)
file mkdir $out_dir
set report [open $out_dir/trial.txt w]
proc say {text} {
  puts $::report $text
  puts "trial: $text"
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# bands
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set macros {}
set row_ly $core_uy
set row_uy $core_ly
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    set row_ly [expr {min($row_ly, [um [$box yMin]])}]
    set row_uy [expr {max($row_uy, [um [$box yMax]])}]
  }
}
if {[llength $macros] != 16} {
  error "trial: [llength $macros] macros, expected 16"
}
say [format "core %.3f x %.3f um, macro row %.2f to %.2f um" [expr {$core_ux - $core_lx}] \
         [expr {$core_uy - $core_ly}] $row_ly $row_uy]

# Row fill: cell area (taps, spares and tree included) over the row area of each band, with the
# blocked part of the macro row's rows counted out. A cell counts in the band of its centre.
set bands [list south $core_ly $row_ly north $row_uy $core_uy]
set area_south 0.0
set area_north 0.0
set area_row 0.0
set cells_south 0
set cells_north 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} { continue }
  set box [$inst getBBox]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {$y < $row_ly} {
    set area_south [expr {$area_south + $area}]
    incr cells_south
  } elseif {$y > $row_uy} {
    set area_north [expr {$area_north + $area}]
    incr cells_north
  } else {
    set area_row [expr {$area_row + $area}]
  }
}
set width [expr {$core_ux - $core_lx}]
foreach {name low high} $bands {
  set room [expr {$width * ($high - $low)}]
  set area [set area_$name]
  say [format "row fill %s band: %.1f um tall, %d cells, %.1f of %.1f um2, %.1f%%" $name \
           [expr {$high - $low}] [set cells_$name] $area $room [expr {100.0 * $area / $room}]]
}
say [format "cells beside the macros in the row's height: %.1f um2" $area_row]

# Channel demand: the signal nets on the pins of each mirrored pair, a net counted once a pair. A
# net that a tie cell drives, alone or through buffers that a tie cell drives, needs no wire across
# the channel's mouth beyond its own, and is counted apart.
proc tied_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set master [[$iterm getInst] getMaster]
    if {[string match TIE* [$master getName]]} { return 1 }
    if {[regexp {^(BUF|INV)} [$master getName]]} {
      set input [[[$iterm getInst] findITerm A] getNet]
      if {$input ne "NULL"} {
        foreach driver [$input getITerms] {
          if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
            return 1
          }
        }
      }
    }
  }
  return 0
}
set placed [lsort -real -index 1 [lmap inst $macros {list $inst [um [lindex [$inst getLocation] 0]]}]]
set m3 [$tech findLayer M3]
set m5 [$tech findLayer M5]
set m7 [$tech findLayer M7]
for {set pair 0} {$pair < 8} {incr pair} {
  set west [lindex $placed [expr {2 * $pair}] 0]
  set east [lindex $placed [expr {2 * $pair + 1}] 0]
  set nets {}
  set tied {}
  set pins 0
  foreach inst [list $west $east] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
      incr pins
      if {[tied_net $net]} {
        dict set tied [$net getName] 1
      } else {
        dict set nets [$net getName] 1
      }
    }
  }
  set channel [expr {[um [[$east getBBox] xMin]] - [um [[$west getBBox] xMax]]}]
  set tracks 0
  foreach layer [list $m3 $m5 $m7] {
    incr tracks [expr {int($channel * $dbu / [$layer getPitch])}]
  }
  say [format "channel %d: %.2f um, %d signal pins, %d wires, %d tie nets apart, %d vertical tracks on M3, M5 and M7, %.0f%%" \
           $pair $channel $pins [dict size $nets] [dict size $tied] $tracks [expr {100.0 * [dict size $nets] / $tracks}]]
}

# Nets across the macro row: a pin (or port) below the row and another above it.
set crossing 0
set kinds {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set below 0
  set above 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { continue }
    set box [[$iterm getInst] getBBox]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$y < $row_ly} { set below 1 } elseif {$y > $row_uy} { set above 1 }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$y < $row_ly} { set below 1 } elseif {$y > $row_uy} { set above 1 }
  }
  if {$below && $above} {
    incr crossing
    set kind ports
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set kind [lindex [split [string map {\\ ""} [[$iterm getInst] getName]] .] 0]
        if {![string match u_* $kind]} { set kind "top level" }
      }
    }
    dict incr kinds $kind
  }
}
say "nets across the macro row: $crossing"
foreach {kind count} [lsort -stride 2 -integer -index 1 -decreasing $kinds] {
  say "  driven from $kind: $count"
}

# one global route with the flow's adjustments
set ::SCAN_ENABLE_FREE 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source [file join [file dirname [info script]] route_layers.tcl]
set congestion $out_dir/congestion.rpt
file delete $congestion
global_route -verbose -allow_congestion -congestion_report_file $congestion

# overflow by region: each box of the report in the band of its centre, or the macro row
set regions {south 0 row 0 north 0}
set layers {}
if {[file exists $congestion]} {
  set file [open $congestion]
  foreach line [split [read $file] \n] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      set y [expr {($y0 + $y1) / 2}]
      if {$y < $row_ly} { dict incr regions south } elseif {$y > $row_uy} { dict incr regions north } else { dict incr regions row }
    }
    if {[regexp {^violation type: (\S+)} $line]} { continue }
    if {[regexp {layer[s]?:? *(M[0-9])} $line -> layer]} { dict incr layers $layer }
  }
  close $file
}
say "overflowing gcells by region: $regions"
say "overflowing gcells by layer: [expr {[dict size $layers] ? $layers : {none}}]"

close $report
