source [file dirname [info script]]/setup.tcl
read_verilog $build/synth.v
link_design motala_iq

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# core from the synthesized areas
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
# Release 4.0, the compact derivative, takes the largest die of 1.5 to 1 on the 1 nm manufacturing
# grid whose area is at most 90% of release 1.0's 16,727 um2 (the specification's section on the
# derivative's outline): 150.27 x 100.18 um, 15,054.05 um2. The core takes whole sites and rows
# inside it, with a margin of 2.16 um at the south and west edges, a multiple of the row height, the
# site and the M4 and M5 pitches. The netlist's own figure at release 1.0's 47% is printed beside it.
set row_height 0.270
set site_width 0.054
set die_width 150.27
set die_height 100.18
set margin 2.16
set core_width [expr {floor(($die_width - 2 * $margin) / $site_width + 1e-6) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $margin) / $row_height + 1e-6) * $row_height}]
set sized_area [expr {($cell_area + $macro_area) / 0.47}]
set sized_height [expr {round(sqrt($sized_area / 1.5) / $row_height) * $row_height}]
set sized_width [expr {round($sized_area / $sized_height / $site_width) * $site_width}]
puts [format "floorplan: die %.3f x %.3f um, cells %.1f um2, macros %.1f um2 (%d), core %.3f x %.3f um, %.1f%% utilization" \
          $die_width $die_height $cell_area $macro_area [llength $macros] $core_width $core_height \
          [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "floorplan: this netlist at 47%% would give a core of %.3f x %.3f um" $sized_width $sized_height]

set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl

# payload macros by bank and slice
if {[llength $macros] != 16} {
    error "floorplan: expected 16 payload macros, found [llength $macros]"
}
set macro_by_place {}
foreach inst $macros {
    set name [$inst getName]
    if {![regexp {bank\D*(\d+).*\D(\d+)\D*$} $name -> bank slice]} {
        error "floorplan: no bank and slice in macro name $name"
    }
    if {[dict exists $macro_by_place $bank,$slice]} {
        error "floorplan: two macros for bank $bank slice $slice"
    }
    dict set macro_by_place $bank,$slice $inst
}

# One row of sixteen across the south, bank 0 west. Each bank holds two mirrored pairs, slices 0 and 1
# then 2 and 3, FN (MY) then N (R0), whose pin edges face a routing channel between them. The
# channels carry routing only, under a hard blockage.
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set pair_pitch [expr {$core_width / 8.0}]
set channel_width [expr {$pair_pitch - 2 * $macro_width}]
if {$channel_width < 5.0} {
    error "floorplan: macro channels of [format %.2f $channel_width] um are too narrow"
}
# 56 rows up, 15.12 um, which is also a multiple of the M4 pitch, so the macro pins stay on track.
set macro_y [expr {$core_ly + 56 * $row_height}]
set channel_halo 1.08
for {set pair 0} {$pair < 8} {incr pair} {
    set bank [expr {$pair / 2}]
    set slice [expr {2 * ($pair % 2)}]
    set west_x [expr {$core_lx + ceil($pair * $pair_pitch / $site_width - 1e-6) * $site_width}]
    set east_x [expr {$core_lx + floor((($pair + 1) * $pair_pitch - $macro_width) / $site_width + 1e-6) * $site_width}]
    place_macro -macro_name [[dict get $macro_by_place $bank,$slice] getName] \
        -location [list $west_x $macro_y] -orientation MY -exact
    place_macro -macro_name [[dict get $macro_by_place $bank,[expr {$slice + 1}]] getName] \
        -location [list $east_x $macro_y] -orientation R0 -exact
    set channel [list [expr {$west_x + $macro_width}] [expr {$macro_y - $channel_halo}] \
                     $east_x [expr {$macro_y + $macro_height + $channel_halo}]]
    create_blockage -region $channel
}
foreach inst $macros {
    $inst setPlacementStatus FIRM
}
puts [format "floorplan: macro row at %.2f um, channels %.2f um" $macro_y $channel_width]

# taps, with the rows through the macro row cut away
set tap_master TAPCELL_ASAP7_75t_L
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance 25 \
    -halo_width_x [expr {$channel_width + 0.5}] -halo_width_y $channel_halo

# pins
proc spread_pins {names edge from to layer} {
    upvar block block tech tech dbu dbu
    set count [llength $names]
    if {$count == 0} {
        return
    }
    set die [$block getDieArea]
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    if {$edge in {north south}} {
        set tracks [$grid getGridX]
    } else {
        set tracks [$grid getGridY]
    }
    set offset [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $offset}]
    set step [expr {($to - $from) / double($count)}]
    set index 0
    foreach name $names {
        set along [expr {round(($from + ($index + 0.5) * $step) * $dbu)}]
        set along [expr {($offset + round(double($along - $offset) / $pitch) * $pitch) / double($dbu)}]
        switch $edge {
            north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
            south { set location [list $along 0] }
            east { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
            west { set location [list 0 $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}
set ports [lsort -dictionary $ports]
set north_west [list clk rst_n]
# Dispatch pins stand by field and bit, with the four lanes of a bit side by side. Each bank's write
# mux takes a payload bit from all four lanes, and with the lanes' pins in four blocks the muxes of
# every bank gathered at the die centre, where their wires overflowed global routing.
set north [lsearch -all -inline $ports cr_count*]
set dispatch {}
foreach lane {0 1 2 3} {
    foreach name [lsearch -all -inline $ports dp${lane}_*] {
        lappend dispatch [list [string range $name 4 end] $lane $name]
    }
}
foreach entry [lsort -dictionary -index 0 [lsort -integer -index 1 $dispatch]] {
    lappend north [lindex $entry 2]
}
spread_pins $north_west north [expr {$core_lx - 1.0}] [expr {$core_lx + 0.5}] M5
spread_pins $north north [expr {$core_lx + 1.0}] [expr {$core_ux - 1.0}] M5

# issue port b under bank b
for {set bank 0} {$bank < 4} {incr bank} {
    set from [expr {$core_lx + 2 * $bank * $pair_pitch}]
    spread_pins [lsearch -all -inline $ports is${bank}_*] south $from [expr {$from + 2 * $pair_pitch}] M5
}

# load results and mispredict west, register port and scan east, above the macro row
set upper_ly [expr {$macro_y + $macro_height + 4.0}]
set upper_uy [expr {$core_uy - 4.0}]
set west [concat [lsearch -all -inline $ports ld*] [lsearch -all -inline $ports mp_*]]
spread_pins $west west $upper_ly $upper_uy M4
spread_pins [lsearch -all -inline $ports rp_*] east $upper_ly $upper_uy M4

# Scan pins take M6 so that they share the east edge with the register port. Chain k is stitched in
# band k counted from the south, so its input and output stand together at that height.
set scan [list scan_en]
for {set chain 0} {$chain < 8} {incr chain} {
    lappend scan scan_in\[$chain\] scan_out\[$chain\]
}
spread_pins $scan east $core_ly $core_uy M6

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: ports with no side: [lrange $unplaced 0 20]"
}

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
