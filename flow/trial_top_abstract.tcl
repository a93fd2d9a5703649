set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set out $::env(TRIAL_OUT)
set_thread_count 4
file mkdir $out

# kit and the block's abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
set abstract $build/views/motala_iq.lef
if {[info exists ::env(TRIAL_LEF)] && $::env(TRIAL_LEF) ne ""} {
  set abstract $::env(TRIAL_LEF)
}
read_lef $abstract
set db [ord::get_db]
set block_master [$db findMaster motala_iq]
if {$block_master eq "NULL"} {
  error "trial top: no motala_iq in $abstract"
}
set width [ord::dbu_to_microns [$block_master getWidth]]
set height [ord::dbu_to_microns [$block_master getHeight]]

# The block stands 25.92 um in from each die edge, a multiple of every track pitch of M2 to M7 and of
# the row height, so that its pins stay on the top's tracks.
set margin 25.92
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]

# signal pins by edge, in order along it
set failures {}
set edges {}
foreach term [$block_master getMTerms] {
  if {[$term getSigType] ne "SIGNAL"} continue
  set box [[lindex [[lindex [$term getMPins] 0] getGeometry] 0] getBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$y >= $height - 0.1} {
    dict lappend edges N [list [$term getName] $x]
  } elseif {$y <= 0.1} {
    dict lappend edges S [list [$term getName] $x]
  } elseif {$x <= 0.1} {
    dict lappend edges W [list [$term getName] $y]
  } elseif {$x >= $width - 0.1} {
    dict lappend edges E [list [$term getName] $y]
  } else {
    # a pin inside the outline is tried from the nearest edge
    set inside [tcl::mathfunc::min $x $y [expr {$width - $x}] [expr {$height - $y}]]
    lappend failures [format "%s lies %.2f um inside the outline" [$term getName] $inside]
    if {$inside == $height - $y} {
      dict lappend edges N [list [$term getName] $x]
    } elseif {$inside == $y} {
      dict lappend edges S [list [$term getName] $x]
    } elseif {$inside == $x} {
      dict lappend edges W [list [$term getName] $y]
    } else {
      dict lappend edges E [list [$term getName] $y]
    }
  }
}

# A buffer outside the block faces each pin, driving an input or driven by an output. Buffers stand
# in six lanes from 10 um off the edge, so that neighbouring pins' buffers do not overlap.
set site_width 0.054
set row_height 0.27
set gap 10.0
set lane_pitch 1.08
set components [list "- u_block motala_iq + FIXED ( [expr {round($margin * 1000)}] [expr {round($margin * 1000)}] ) N ;"]
set nets {}
set pin_edge {}
dict for {edge pins} $edges {
  set count 0
  array unset last
  foreach pin [lsort -real -index 1 $pins] {
    lassign $pin name along
    set lane [expr {[incr count] % 6}]
    set offset [expr {$gap + $lane * $lane_pitch}]
    set along [expr {$along + $margin}]
    switch $edge {
      N { set across [expr {$margin + $height + $offset}] }
      S { set across [expr {$margin - $offset}] }
      W { set across [expr {$margin - $offset}] }
      E { set across [expr {$margin + $width + $offset}] }
    }
    # keep clear of the buffer before in the same lane
    set spacing [expr {$edge in {N S} ? 0.324 : 0.54}]
    if {[info exists last($lane)] && $along < $last($lane) + $spacing} {
      set along [expr {$last($lane) + $spacing}]
    }
    set last($lane) $along
    if {$edge in {N S}} {
      lassign [list $along $across] x y
    } else {
      lassign [list $across $along] x y
    }
    set row [expr {int(floor($y / $row_height))}]
    set x [expr {round(floor($x / $site_width) * $site_width * 1000)}]
    set y [expr {round($row * $row_height * 1000)}]
    set orient [expr {$row % 2 ? "FS" : "N"}]
    set buffer u_[regsub -all {[^A-Za-z0-9]} $name _]
    lappend components "- $buffer BUFx2_ASAP7_75t_R + PLACED ( $x $y ) $orient ;"
    set buffer_pin [expr {[[$block_master findMTerm $name] getIoType] eq "OUTPUT" ? "A" : "Y"}]
    set use [expr {$name eq "clk" ? "CLOCK" : "SIGNAL"}]
    lappend nets "- n_$buffer ( u_block $name ) ( $buffer $buffer_pin ) + USE $use ;"
    dict set pin_edge $name $edge
  }
}

# placed top as DEF
set def [open $out/trial_top.def w]
puts $def "VERSION 5.8 ;"
puts $def "DIVIDERCHAR \"/\" ;"
puts $def "BUSBITCHARS \"\[\]\" ;"
puts $def "DESIGN trial_top ;"
puts $def "UNITS DISTANCE MICRONS 1000 ;"
puts $def "DIEAREA ( 0 0 ) ( [expr {round($die_width * 1000)}] [expr {round($die_height * 1000)}] ) ;"
puts $def "COMPONENTS [llength $components] ;"
puts $def [join $components \n]
puts $def "END COMPONENTS"
puts $def "NETS [llength $nets] ;"
puts $def [join $nets \n]
puts $def "END NETS"
puts $def "END DESIGN"
close $def
read_def $out/trial_top.def
source $platform/openRoad/make_tracks.tcl

# routing, on the signal layers of the block
set_routing_layers -signal M2-M7
set drc_report $out/trial_top_abstract.drc.rpt
file delete $drc_report
if {[catch {global_route} message]} {
  lappend failures "global route stopped: $message"
} elseif {[catch {detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -no_timing -verbose 1} message]} {
  lappend failures "detailed route stopped: $message"
}
write_def $out/trial_top_routed.def

# every pin reached by a wire, by interface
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
  clock {clk}
  reset {rst_n}
  scan {scan_*}
}
set instance [[ord::get_db_block] findInst u_block]
set lines {}
lappend lines [format "%-10s %-4s %-6s %6s %8s %10s" interface edge layers pins reached "wire um"]
set counted 0
dict for {interface pattern} $interfaces {
  set pins 0
  set reached 0
  set length 0.0
  set sides {}
  set layers {}
  foreach term [$instance getITerms] {
    set name [[$term getMTerm] getName]
    if {![dict exists $pin_edge $name] || ![string match $pattern $name]} continue
    incr pins
    lappend sides [dict get $pin_edge $name]
    lappend layers [[[lindex [[lindex [[$term getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set wire [[$term getNet] getWire]
    if {$wire eq "NULL"} continue
    set length [expr {$length + [ord::dbu_to_microns [$wire getLength]]}]
    set pin_box [$term getBBox]
    set wire_box [$wire getBBox]
    if {[$wire_box xMin] <= [$pin_box xMax] && [$wire_box xMax] >= [$pin_box xMin] &&
        [$wire_box yMin] <= [$pin_box yMax] && [$wire_box yMax] >= [$pin_box yMin]} {
      incr reached
    }
  }
  incr counted $pins
  if {!$pins} {
    lappend failures "no pins of $interface"
  } elseif {$reached != $pins} {
    lappend failures "[expr {$pins - $reached}] pins of $interface not reached"
  }
  lappend lines [format "%-10s %-4s %-6s %6d %8d %10.1f" $interface [join [lsort -unique $sides] ,] \
    [join [lsort -unique $layers] ,] $pins $reached $length]
}
if {$counted != [dict size $pin_edge]} {
  lappend failures "[expr {[dict size $pin_edge] - $counted}] pins in no interface"
}

# rule markers and opens
set faults [check_wiring]
if {$faults != 0} { lappend failures "$faults wiring faults" }
if {![file exists $drc_report]} {
  lappend failures "no violation report"
  set violations -
} else {
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  if {$violations != 0} { lappend failures "$violations rule violations" }
}

set report [open $out/trial_top_abstract.txt w]
puts $report "abstract [file tail $abstract] in a trial die of [format %.3f $die_width] x [format %.3f $die_height] um, every signal pin routed on M2 to M7"
puts $report ""
puts $report [join $lines \n]
puts $report ""
puts $report "router violations $violations, wiring faults $faults"
if {[llength $failures]} {
  puts $report "FAIL [join $failures {, }]"
} else {
  puts $report "PASS every pin reached, no violation"
}
close $report
puts [join $lines \n]
puts "router violations $violations, wiring faults $faults"
if {[llength $failures]} {
  puts "FAIL trial top abstract: [join $failures {, }]"
  exit 1
}
puts "PASS trial top abstract"
