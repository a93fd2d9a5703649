# Spare clusters and the revision tie pairs, after global placement and before the scan chains.
# Sizes and places are derived in the specification's section on spare cells.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# one cluster: type, cell, count
set spare_mix {
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2 NOR2x1_ASAP7_75t_L 2
  inv INVx2_ASAP7_75t_L 2
  inv INVx4_ASAP7_75t_L 1
  buf BUFx2_ASAP7_75t_L 1
  buf BUFx4_ASAP7_75t_L 1
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  aoi22 AOI22x1_ASAP7_75t_L 1
  oai22 OAI22x1_ASAP7_75t_L 1
  xor2 XOR2x1_ASAP7_75t_L 1
  xnor2 XNOR2x1_ASAP7_75t_L 1
  flop SDFHx1_ASAP7_75t_L 2
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# standard-cell bands south and north of the macro row
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ux [um [$core xMax]]
set row_ly [um [$core yMax]]
set row_uy [um [$core yMin]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set row_ly [expr {min($row_ly, [um [$box yMin]])}]
    set row_uy [expr {max($row_uy, [um [$box yMax]])}]
  }
}
set bands [list [list [um [$core yMin]] $row_ly 1 7] [list $row_uy [um [$core yMax]] 4 8]]

# grid clusters at the centres of equal tiles of each band
set sites {}
set band_index 0
foreach band $bands {
  lassign $band band_ly band_uy rows columns
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$core_lx + ($core_ux - $core_lx) * ($column + 0.5) / $columns}]
      set y [expr {$band_ly + ($band_uy - $band_ly) * ($row + 0.5) / $rows}]
      lappend sites [list [format "g%d%d%d" $band_index $row $column] $x $y]
    }
  }
  incr band_index
}

# further clusters at the centres of the register port, the throttle and the pointer and credit flops
proc flop_centre {patterns} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + [um [expr {[$box xMin] + [$box xMax]}]] / 2}]
        set sum_y [expr {$sum_y + [um [expr {[$box yMin] + [$box yMax]}]] / 2}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "spares: no flop matches $patterns"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
lappend sites [concat regport [flop_centre {u_regs.rp_rdata* u_regs.addr_q* u_regs.perform*}]]
lappend sites [concat throttle [flop_centre {u_regs.throttle_q* u_regs.allow_q* u_regs.phase_q*}]]
lappend sites [concat pointers [flop_centre {u_control.head* u_control.tail* u_control.cr_count*}]]

# cells of a cluster in two rows about its site; legal places come with the detailed placement
set row_height 0.270
set tie_high_master [$db findMaster TIEHIx1_ASAP7_75t_L]
set tie_low_master [$db findMaster TIELOx1_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_tie [$block findNet scan_tie_low]
set clock [[$block findBTerm clk] getNet]
set spares {}
set spare_nets {}
foreach site $sites {
  lassign $site cluster x y
  set cells {}
  set high [odb::dbInst_create $block $tie_high_master spare_${cluster}_tie_hi]
  set low [odb::dbInst_create $block $tie_low_master spare_${cluster}_tie_lo]
  set low_net [odb::dbNet_create $block spare_${cluster}_lo]
  [$low findITerm L] connect $low_net
  lappend cells $high $low
  lappend spare_nets $low_net
  foreach {kind cell count} $spare_mix {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "spares: no cell $cell"
    }
    for {set index 0} {$index < $count} {incr index} {
      set number [llength [lsearch -all -glob [lmap inst $cells {$inst getName}] spare_${cluster}_${kind}_*]]
      set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$number]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} { continue }
        switch [[$iterm getMTerm] getName] {
          CLK { $iterm connect $clock }
          SE { $iterm connect $scan_enable }
          SI { $iterm connect $scan_tie }
          default { $iterm connect $low_net }
        }
      }
      lappend cells $inst
    }
  }

  # two rows, west to east, centred on the site
  set widths [lmap inst $cells {um [[$inst getMaster] getWidth]}]
  set half [expr {[::tcl::mathop::+ {*}$widths] / 2}]
  set left_x [expr {$x - $half / 2}]
  set place_x $left_x
  set place_y [expr {$y - $row_height}]
  set used 0.0
  foreach inst $cells width $widths {
    if {$used >= $half && $place_y < $y} {
      set place_x $left_x
      set place_y $y
    }
    $inst setLocation [expr {round($place_x * $dbu)}] [expr {round($place_y * $dbu)}]
    $inst setPlacementStatus PLACED
    set place_x [expr {$place_x + $width}]
    set used [expr {$used + $width}]
  }
  foreach inst $cells {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      lappend spares $inst
    }
  }
}

# Spare gates and ties are kept from repair, resizing and removal. Spare flops stay free, because the
# tree builder stops on a flop under dont_touch, and they join the chains and the tree as other flops.
foreach inst $spares {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net $spare_nets {
  set_dont_touch [get_nets [$net getName]]
}
puts "spares: [llength $sites] clusters, [expr {[llength $spares] + 2 * [llength $sites]}] cells"

# revision tie pairs beside the cells that read their bits
set pairs 0
for {set bit 0} {$bit < 8} {incr bit} {
  set high [$block findInst "u_regs.u_revision.tie_hi_$bit"]
  set low [$block findInst "u_regs.u_revision.tie_lo_$bit"]
  if {$high eq "NULL" || $low eq "NULL"} {
    error "spares: no tie pair for revision bit $bit"
  }
  set net [[$high findITerm H] getNet]
  if {$net eq "NULL"} {
    set net [[$low findITerm L] getNet]
  }
  if {$net eq "NULL"} {
    error "spares: revision bit $bit is wired to neither tie cell"
  }
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr loads
    }
  }
  if {$loads == 0} {
    error "spares: revision bit $bit reaches no cell"
  }
  set x [expr {round($sum_x / $loads)}]
  set y [expr {round($sum_y / $loads)}]
  $high setLocation $x $y
  $low setLocation [expr {$x + [[$high getMaster] getWidth]}] $y
  foreach inst [list $high $low] {
    $inst setPlacementStatus PLACED
    set_dont_touch [get_cells [$inst getName]]
  }
  set_dont_touch [get_nets [$net getName]]
  incr pairs
}
puts "spares: $pairs revision tie pairs"
