set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name ok text} {
    global failures
    if {$ok} {
        puts "PASS $name: $text"
    } else {
        puts "FAIL $name: $text"
        incr failures
    }
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# outline and utilization
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]
# the derivative's die: 150.27 x 100.18 um, the largest of 1.5 to 1 within 15,054.3 um2
set plan_ok [expr {abs([um $die_width] - 150.27) < 1e-6 && abs([um $die_height] - 100.18) < 1e-6}]
result outline [expr {2 * $die_width == 3 * $die_height && $plan_ok}] \
    [format "die %.3f x %.3f um, %.2f um2, aspect %.4f (150.270 x 100.180, 1.5 to 1 on the %g um grid)" \
         [um $die_width] [um $die_height] [expr {[um $die_width] * [um $die_height]}] \
         [expr {double($die_width) / $die_height}] [um 1]]
set inside [expr {[$core xMin] >= [$die xMin] && [$core yMin] >= [$die yMin]
                  && [$core xMax] <= [$die xMax] && [$core yMax] <= [$die yMax]}]
set rows_ok [expr {round($core_height * 1000) % 270 == 0 && round($core_width * 1000) % 54 == 0}]
result core [expr {$inside && $rows_ok}] [format "core %.3f x %.3f um in whole rows and sites inside the die" \
                                                 $core_width $core_height]

set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
# The derivative's outline is smaller by design and has its own band (the specification's section on
# the derivative's outline), where releases 1.x to 3.0 held 45 to 65%.
result utilization [expr {$utilization >= 50.0 && $utilization <= 70.0}] \
    [format "%.1f%% of the core in cells, taps and macros (50 to 70%%)" $utilization]

# macros: one row, bank 0 west, mirrored pairs facing their channels
set placed {}
foreach inst $macros {
    lassign [$inst getLocation] x y
    lappend placed [list $inst [um $x] [um $y]]
}
set placed [lsort -real -index 1 $placed]
set row_ys [lsort -unique -real [lmap entry $placed {lindex $entry 2}]]
set row_y [lindex $row_ys 0]
result macro_count [expr {[llength $placed] == 16}] "[llength $placed] macros"
result macro_row [expr {[llength $row_ys] == 1 && abs($row_y - $core_ly - 15.0) <= 1.0}] \
    [format "rows at %s um, %.2f um above the core's south edge" $row_ys [expr {$row_y - $core_ly}]]

set order_ok 1
set orient_ok 1
set grid_ok 1
set index 0
foreach entry $placed {
    lassign $entry inst x y
    set name [$inst getName]
    regexp {bank\D*(\d+).*\D(\d+)\D*$} $name -> bank slice
    if {$bank != $index / 4 || $slice != $index % 4} {
        set order_ok 0
    }
    set wanted [expr {$slice % 2 == 0 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $wanted} {
        set orient_ok 0
        puts "  $name is [$inst getOrient], wants $wanted"
    }
    lassign [$inst getLocation] dbx dby
    set row_offset [expr {($dby - [$core yMin]) % round(0.27 * $dbu)}]
    set site_offset [expr {($dbx - [$core xMin]) % round(0.054 * $dbu)}]
    if {$row_offset != 0 || $site_offset != 0 || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        set grid_ok 0
        puts "  $name off the row or site grid, or not fixed"
    }
    incr index
}
result macro_order $order_ok "bank 0 to 3 west to east, slices 0 to 3 within each bank"
result macro_orientation $orient_ok "even slices FN (MY), odd slices N (R0), pin edges facing"
result macro_grid $grid_ok "origins on the row and site grid, fixed"

# channels: a hard blockage over each gap between paired pin edges, and no cell inside
set blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend blockages [$blockage getBBox]
    }
}
set channel_ok 1
set channels {}
for {set pair 0} {$pair < 8 && [llength $placed] == 16} {incr pair} {
    set west [lindex $placed [expr {2 * $pair}] 0]
    set east [lindex $placed [expr {2 * $pair + 1}] 0]
    set box [list [[$west getBBox] xMax] [[$west getBBox] yMin] [[$east getBBox] xMin] [[$west getBBox] yMax]]
    lappend channels $box
    set covered 0
    foreach blockage $blockages {
        if {[$blockage xMin] <= [lindex $box 0] && [$blockage xMax] >= [lindex $box 2]
            && [$blockage yMin] <= [lindex $box 1] && [$blockage yMax] >= [lindex $box 3]} {
            set covered 1
        }
    }
    if {!$covered} {
        set channel_ok 0
        puts "  channel $pair has no hard blockage"
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set bbox [$inst getBBox]
    foreach box $channels {
        if {[$bbox xMax] > [lindex $box 0] && [$bbox xMin] < [lindex $box 2]
            && [$bbox yMax] > [lindex $box 1] && [$bbox yMin] < [lindex $box 3]} {
            set channel_ok 0
            puts "  [$inst getName] stands in a channel"
        }
    }
}
set widths [lmap box $channels {format %.2f [um [expr {[lindex $box 2] - [lindex $box 0]}]]}]
result channels $channel_ok "eight channels of $widths um, kept free of cells"

# pins by port name
set die [$block getDieArea]
set side_ok 1
set bank_spans {}
for {set bank 0} {$bank < 4 && [llength $placed] == 16} {incr bank} {
    dict set bank_spans $bank [list [[[lindex $placed [expr {4 * $bank}] 0] getBBox] xMin] \
                                    [[[lindex $placed [expr {4 * $bank + 3}] 0] getBBox] xMax]]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side none
    if {$y >= [$die yMax] - 100} { set side north }
    if {$y <= [$die yMin] + 100} { set side south }
    if {$x <= [$die xMin] + 100} { set side west }
    if {$x >= [$die xMax] - 100} { set side east }
    switch -glob $name {
        clk - rst_n {
            set ok [expr {$side in {north west} && [um [expr {$x - [$die xMin]}]] <= 5.0
                          && [um [expr {[$die yMax] - $y}]] <= 5.0}]
        }
        dp* - cr_* { set ok [expr {$side eq "north"}] }
        ld* - mp_* { set ok [expr {$side eq "west"}] }
        rp_* - scan_* { set ok [expr {$side eq "east"}] }
        is* {
            regexp {^is(\d)_} $name -> bank
            lassign [dict get $bank_spans $bank] from to
            set ok [expr {$side eq "south" && $x >= $from && $x <= $to}]
        }
        default { set ok 0 }
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > 7} {
                set ok 0
            }
        }
    }
    if {!$ok} {
        set side_ok 0
        puts "  $name on the $side side"
    }
}
result pin_sides $side_ok "every port on the side of its interface, issue port b under bank b, on M7 or below"

# north edge in the order that rename matches: clk, rst_n, the credits, then each dispatch field and
# bit with the four lanes side by side
set north {}
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$bterm getSigType] ni {POWER GROUND} && [$box yMax] >= [$die yMax] - 100} {
        lappend north [list [$box xMin] [$bterm getName]]
    }
}
set found [lmap entry [lsort -integer -index 0 $north] {lindex $entry 1}]
set dispatch {}
foreach name $found {
    if {[regexp {^dp(\d)_(.*)$} $name -> lane field]} {
        lappend dispatch [list $field $lane $name]
    }
}
set wanted [concat [list clk rst_n] [lsort -dictionary [lsearch -all -inline $found cr_count*]] \
                [lmap entry [lsort -dictionary -index 0 [lsort -integer -index 1 $dispatch]] {lindex $entry 2}]]
set first_off [lsearch -exact [lmap a $found b $wanted {expr {$a eq $b}}] 0]
result north_order [expr {$found eq $wanted}] [expr {$first_off < 0 ? "[llength $found] pins, clk, rst_n, credits, then dispatch by field and bit with lanes side by side" : "pin [expr {$first_off + 1}] is [lindex $found $first_off], wants [lindex $wanted $first_off]"}]

# scan chains, traced from scan_in[k] to scan_out[k] through buffers, the delay cells of hold repair
# and the inverter pairs that timing repair shares with functional loads
proc scan_sinks {net {inverted 0}} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list [expr {$inverted ? "inverted" : "port"}] [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list [expr {$inverted ? "inverted" : "flop"}] $inst]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[scan_sinks $out [expr {$inverted ^ [string match INV* $master]}]]
            }
        }
    }
    return $found
}

set scan_total 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_total
    }
}
set chain_ok 1
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        set chain_ok 0
        puts "  scan_in\[$chain\] missing"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set end ""
    while {$length <= $scan_total} {
        set sinks [scan_sinks $net]
        set flops [lsearch -all -inline -index 0 $sinks flop]
        set ports [lsearch -all -inline -index 0 $sinks port]
        if {[llength $flops] == 1 && [llength $ports] == 0} {
            incr length
            set net [[[lindex $flops 0 1] findITerm QN] getNet]
        } elseif {[llength $flops] == 0 && [llength $ports] == 1} {
            set end [lindex $ports 0 1]
            break
        } else {
            puts "  chain $chain forks or stops after $length flops"
            break
        }
    }
    if {$end ne "scan_out\[$chain\]"} {
        set chain_ok 0
        puts "  chain $chain ends at '$end'"
    }
    lappend lengths $length
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
set covered [expr {[llength $lengths] ? [tcl::mathop::+ {*}$lengths] : 0}]
result scan_chains [expr {$chain_ok && [llength $lengths] == 8 && $spread <= 1 && $covered == $scan_total}] \
    "lengths $lengths, $covered of $scan_total scan flops"

# routing layers: the flow's settings and the block's supply pins
set layer_ok 1
foreach script [glob [file dirname [info script]]/*.tcl] {
    set file [open $script]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*set_routing_layers\s+(.*)$} $line -> words]} {
            foreach {flag range} $words {
                if {![regexp {^M\d-M7$} $range]} {
                    set layer_ok 0
                    puts "  [file tail $script]: $flag $range"
                }
            }
        }
    }
    close $file
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $decoder begin $wire
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
                set layer_ok 0
            }
        }
    }
}
foreach supply {VDD VSS} {
    set bterm [$block findBTerm $supply]
    set top 0
    if {$bterm ne "NULL"} {
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                set top [expr {max($top, [[$shape getTechLayer] getRoutingLevel])}]
            }
        }
    }
    if {$top != 9} {
        set layer_ok 0
        puts "  $supply pins reach M$top"
    }
}
result routing_layers $layer_ok "signals on M2 to M7, supply pins on M9"

puts "floorplan check: [expr {$failures ? "FAIL, $failures failed" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
