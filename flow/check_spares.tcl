set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
set def_file [expr {[info exists ::env(DEF_FILE)] ? $::env(DEF_FILE) : ""}]
if {![file readable $def_file]} {
    puts "FAIL spares: no layout at '$def_file'"
    exit 1
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set checks 0

proc result {name ok text} {
    global failures checks
    incr checks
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

proc name_of {inst} {
    return [string map {\\ ""} [$inst getName]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc drivers {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
}

# the other pins of a net, ports included; an open pin has none
proc others {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set found [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach other [$net getITerms] {
        if {$other ne $iterm} {
            lappend found "[name_of [$other getInst]]/[[$other getMTerm] getName]"
        }
    }
    return $found
}

# at most ten lines of detail under a result
proc detail {problems} {
    foreach line [lrange $problems 0 9] {
        puts "  $line"
    }
    if {[llength $problems] > 10} {
        puts "  and [expr {[llength $problems] - 10}] more"
    }
}

# spare cells by cluster and type, from their names
set prefixes {
    nand2 NAND2 nor2 NOR2 inv INV buf BUF aoi21 AOI21 oai21 OAI21 aoi22 AOI22 oai22 OAI22 xor2 XOR2 xnor2 XNOR2
    flop SDFH tie_hi TIEHI tie_lo TIELO
}
set types [dict keys $prefixes]
set gate_types [lrange $types 0 end-3]
set spares {}
set clusters {}
set unparsed {}
foreach inst [$block getInsts] {
    set name [name_of $inst]
    if {![string match spare_* $name]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {!([regexp {^spare_([a-z0-9]+)_(tie_hi|tie_lo)$} $name -> cluster type]
          || [regexp {^spare_([a-z0-9]+)_([a-z0-9]+)_\d+$} $name -> cluster type])
        || ![dict exists $prefixes $type] || ![string match [dict get $prefixes $type]* $master]} {
        lappend unparsed "$name ($master)"
        continue
    }
    dict set spares $name [list $inst $type $cluster]
    dict lappend clusters $cluster $name
}

set counts [dict create {*}[concat {*}[lmap type $types {list $type 0}]]]
dict for {name entry} $spares {
    dict incr counts [lindex $entry 1]
}
set full {}
set partial {}
set spread 0.0
dict for {cluster names} $clusters {
    set held [lsort -unique [lmap name $names {lindex [dict get $spares $name] 1}]]
    set missing [lmap type $types {expr {$type in $held ? [continue] : $type}}]
    set points [lmap name $names {centre [lindex [dict get $spares $name] 0]}]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    foreach point $points {
        set spread [expr {max($spread, [distance $point [list $x $y]])}]
    }
    if {[llength $missing] == 0} {
        lappend full [list $cluster $x $y]
    } else {
        lappend partial "$cluster lacks $missing"
    }
}

set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        incr placed
    }
}
set total [dict size $spares]
set share [expr {$placed ? 100.0 * $total / $placed : 0.0}]
detail $unparsed
detail $partial
result spare_cells [expr {$total > 0 && [llength $unparsed] == 0 && [llength $partial] == 0}] \
    [format "%d cells in %d clusters, %d full, %.2f%% of %d placed cells, cells within %.1f um of their cluster's centre" \
         $total [dict size $clusters] [llength $full] $share $placed $spread]
puts "  [join [lmap type $types {format "%s %d" $type [dict get $counts $type]}] {, }]"

# every flop within reach of a full cluster
set limit 20.0
set worst 0.0
set worst_text [expr {[llength $full] ? "no flop" : "no full cluster"}]
set flops 0
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    incr flops
    set point [centre $inst]
    set nearest Inf
    set nearest_cluster none
    foreach site $full {
        set reach [distance $point [lrange $site 1 2]]
        if {$reach < $nearest} {
            set nearest $reach
            set nearest_cluster [lindex $site 0]
        }
    }
    if {[llength $full] && $nearest > $worst} {
        set worst $nearest
        set worst_text "[name_of $inst] to $nearest_cluster"
    }
}
result flop_reach [expr {$flops > 0 && [llength $full] > 0 && $worst <= $limit}] \
    [format "worst %.2f um (%s) over %d flops, limit %.0f um" $worst $worst_text $flops $limit]

# inputs on the cluster's own tie net
proc tie_fault {iterm cluster} {
    global spares
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return "floating"
    }
    if {[llength [$net getBTerms]] > 0} {
        return "on [$net getName], which reaches a port"
    }
    set sources [drivers $net]
    set ties [list spare_${cluster}_tie_lo spare_${cluster}_tie_hi]
    if {[llength $sources] != 1 || [name_of [[lindex $sources 0] getInst]] ni $ties} {
        return "on [$net getName], driven by [join [lmap source $sources {name_of [$source getInst]}] {, }]"
    }
    foreach other [$net getITerms] {
        if {$other in $sources} {
            continue
        }
        set name [name_of [$other getInst]]
        set pin [[$other getMTerm] getName]
        if {![dict exists $spares $name]} {
            return "on [$net getName], which also reaches $name/$pin"
        }
        lassign [dict get $spares $name] inst type owner
        set spare_input [expr {$type eq "flop" ? $pin eq "D" : $type in $::gate_types}]
        if {$owner ne $cluster || !$spare_input} {
            return "on [$net getName], which also reaches $name/$pin"
        }
    }
    return ""
}

set tied 0
set problems {}
set open_outputs 0
set loaded {}
set spare_flops {}
dict for {name entry} $spares {
    lassign $entry inst type cluster
    if {$type in $gate_types} {
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal]} {
                set fault [tie_fault $iterm $cluster]
                if {$fault eq ""} {
                    incr tied
                } else {
                    lappend problems "$name/$pin $fault"
                }
            } elseif {[$iterm isOutputSignal]} {
                set reached [others $iterm]
                if {[llength $reached] == 0} {
                    incr open_outputs
                } else {
                    lappend loaded "$name/$pin reaches [join [lrange $reached 0 2] {, }]"
                }
            }
        }
    } elseif {$type eq "tie_hi"} {
        set reached [others [$inst findITerm H]]
        if {[llength $reached] == 0} {
            incr open_outputs
        } else {
            lappend loaded "$name/H reaches [join [lrange $reached 0 2] {, }]"
        }
    } elseif {$type eq "flop"} {
        lappend spare_flops $name
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal] || $pin in {CLK SE SI}} {
                continue
            }
            set fault [expr {$pin eq "D" ? [tie_fault $iterm $cluster] : "is an input that the check does not know"}]
            if {$fault eq ""} {
                incr tied
            } else {
                lappend problems "$name/$pin $fault"
            }
        }
    }
}
detail $problems
result spare_inputs [expr {$total > 0 && [llength $problems] == 0}] \
    "$tied gate inputs and flop D pins on their own cluster's tie net, [llength $problems] not"
detail $loaded
result spare_outputs [expr {$total > 0 && [llength $loaded] == 0}] \
    "$open_outputs gate and TIEHI outputs open, [llength $loaded] connected"

# Clock and scan enable are traced back to their port, scan enable also through the delay cells of
# hold repair. The clock path must pass at least one clock cell and the flop's own driver must be a
# buffer or inverter, so that a flop left on the port's net after the tree is built counts as off the
# tree.
proc trace_back {net port passable} {
    set inverted 0
    set stages {}
    while {[llength $stages] < 100} {
        if {$net eq "NULL"} {
            return "open after [llength $stages] stages"
        }
        if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
            if {$inverted} {
                return "inverted"
            }
            return [list ok $stages]
        }
        set sources [drivers $net]
        if {[llength $sources] != 1} {
            return "[llength $sources] drivers on [$net getName]"
        }
        set inst [[lindex $sources 0] getInst]
        set master [[$inst getMaster] getName]
        set input ""
        foreach {pattern pin} $passable {
            if {[string match $pattern $master]} {
                set input $pin
                break
            }
        }
        if {$input eq ""} {
            return "reaches [name_of $inst] ($master)"
        }
        lappend stages $master
        set inverted [expr {$inverted ^ [string match *INV* $master]}]
        set net [[$inst findITerm $input] getNet]
    }
    return "loops"
}

set clock_problems {}
set enable_problems {}
set depths {}
foreach name $spare_flops {
    set inst [lindex [dict get $spares $name] 0]
    set traced [trace_back [[$inst findITerm CLK] getNet] clk {BUF* A INV* A CKINV* A ICG* CLK}]
    if {[lindex $traced 0] ne "ok"} {
        lappend clock_problems "$name/CLK $traced"
    } elseif {[llength [lindex $traced 1]] == 0} {
        lappend clock_problems "$name/CLK on the clock port's own net, off the tree"
    } elseif {![regexp {^(BUF|INV|CKINV)} [lindex $traced 1 0]]} {
        lappend clock_problems "$name/CLK driven by [lindex $traced 1 0]"
    } else {
        lappend depths [llength [lindex $traced 1]]
    }
    set traced [trace_back [[$inst findITerm SE] getNet] scan_en {BUF* A INV* A HB* A}]
    if {[lindex $traced 0] ne "ok"} {
        lappend enable_problems "$name/SE $traced"
    }
}
set flop_count [llength $spare_flops]
set depth_text [lsort -unique -integer $depths]
set depth_text [expr {[llength $depth_text] > 1 ? "[lindex $depth_text 0] to [lindex $depth_text end]" : [lindex $depth_text 0]}]
detail $clock_problems
result spare_clock [expr {$flop_count > 0 && [llength $clock_problems] == 0}] \
    "[llength $depths] of $flop_count spare flops on the clock tree, [expr {[llength $depths] ? $depth_text : "no"}] stages below clk"
detail $enable_problems
result spare_scan_enable [expr {$flop_count > 0 && [llength $enable_problems] == 0}] \
    "[expr {$flop_count - [llength $enable_problems]}] of $flop_count spare flops on scan_en or its buffers"

# Chains are traced from scan_in[k] to scan_out[k] through buffers, the delay cells of hold repair and
# inverter pairs, as the floorplan check traces them. A spare flop counts only on a chain that ends at
# its own scan output.
proc chain_loads {net {inverted 0}} {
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
                lappend found {*}[chain_loads $out [expr {$inverted ^ [string match INV* $master]}]]
            }
        }
    }
    return $found
}

proc trace_chain {scan_in limit} {
    set net [$scan_in getNet]
    set flops {}
    while {$net ne "NULL" && [llength $flops] <= $limit} {
        set loads [chain_loads $net]
        set next [lsearch -all -inline -index 0 $loads flop]
        set ports [lsearch -all -inline -index 0 $loads port]
        if {[llength $next] == 1 && [llength $ports] == 0} {
            set flop [lindex $next 0 1]
            lappend flops $flop
            set net [[$flop findITerm QN] getNet]
        } elseif {[llength $next] == 0 && [llength $ports] == 1} {
            return [list [lindex $ports 0 1] $flops]
        } else {
            break
        }
    }
    return [list "" $flops]
}

set scan_total 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_total
    }
}
set on_chain {}
set chain_text {}
foreach scan_in [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$scan_in getName] -> chain]} {
        continue
    }
    lassign [trace_chain $scan_in $scan_total] end flops
    set complete [expr {$end eq "scan_out\[$chain\]"}]
    lappend chain_text "$chain:[llength $flops][expr {$complete ? "" : " broken"}]"
    foreach flop $flops {
        if {$complete} {
            dict set on_chain [name_of $flop] $chain
        }
    }
}
set chain_problems {}
foreach name $spare_flops {
    if {![dict exists $on_chain $name]} {
        lappend chain_problems "$name is on no complete chain"
    }
}
detail $chain_problems
result spare_scan [expr {$flop_count > 0 && [llength $chain_text] > 0 && [llength $chain_problems] == 0}] \
    "[expr {$flop_count - [llength $chain_problems]}] of $flop_count spare flops on chains, flops by chain [join [lsort -dictionary $chain_text] {, }]"

# revision tie pairs
set pairs {}
set pair_problems {}
foreach inst [$block getInsts] {
    set name [name_of $inst]
    if {[regexp {^u_regs\.u_revision\.tie_(hi|lo)_(\d+)$} $name -> level bit]} {
        dict set pairs $bit $level $inst
    } elseif {[string match u_regs.u_revision.* $name]} {
        lappend pair_problems "$name is not a tie of a revision bit"
    }
}
set revision 0
set read [lrepeat 8 x]
set pair_gap 0.0
set reader_gap 0.0
foreach bit [lsort -integer [dict keys $pairs]] {
    if {$bit > 7} {
        lappend pair_problems "tie cell for a bit $bit"
    }
}
for {set bit 0} {$bit < 8} {incr bit} {
    if {![dict exists $pairs $bit hi] || ![dict exists $pairs $bit lo]} {
        lappend pair_problems "bit $bit lacks a tie cell"
        continue
    }
    set high [dict get $pairs $bit hi]
    set low [dict get $pairs $bit lo]
    if {![string match TIEHI* [[$high getMaster] getName]] || ![string match TIELO* [[$low getMaster] getName]]} {
        lappend pair_problems "bit $bit ties are [[$high getMaster] getName] and [[$low getMaster] getName]"
        continue
    }
    set pair_gap [expr {max($pair_gap, [distance [centre $high] [centre $low]])}]
    set high_pin [$high findITerm H]
    set low_pin [$low findITerm L]
    set high_reach [others $high_pin]
    set low_reach [others $low_pin]
    if {[llength $high_reach] && [llength $low_reach]} {
        lappend pair_problems "bit $bit wired to both ties, [join [concat $high_reach $low_reach] {, }]"
        continue
    }
    if {![llength $high_reach] && ![llength $low_reach]} {
        lappend pair_problems "bit $bit wired to neither tie"
        continue
    }
    set value [expr {[llength $high_reach] > 0}]
    set source [expr {$value ? $high_pin : $low_pin}]
    set net [$source getNet]
    if {[llength [$net getBTerms]] > 0 || [llength [drivers $net]] != 1} {
        lappend pair_problems "bit $bit net [$net getName] has other drivers or a port"
        continue
    }
    set readers {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $source} {
            set inst [$iterm getInst]
            if {![string match u_regs.* [name_of $inst]] || [string match TIE* [[$inst getMaster] getName]]} {
                lappend pair_problems "bit $bit net [$net getName] reaches [name_of $inst]"
            }
            lappend readers $inst
        }
    }
    foreach inst $readers {
        set reader_gap [expr {max($reader_gap, [distance [centre $source] [centre $inst]])}]
    }
    set revision [expr {$revision | ($value << $bit)}]
    lset read $bit $value
}
set pair_limit 5.0
if {$pair_gap > $pair_limit} {
    lappend pair_problems [format "ties of a pair %.2f um apart, limit %.0f um" $pair_gap $pair_limit]
}
set expected 0x03
if {[info exists ::env(EXPECTED_REVISION)]} {
    set expected $::env(EXPECTED_REVISION)
}
set read_text [expr {"x" in $read ? "bits 7 to 0 read as [join [lreverse $read] {}]" : [format "0x%02x read" $revision]}]
if {![string is integer -strict $expected]} {
    lappend pair_problems "EXPECTED_REVISION '$expected' is not a number"
} else {
    if {[llength $pair_problems] == 0 && $revision != $expected} {
        lappend pair_problems "the wiring differs from the expected revision"
    }
    set expected [format 0x%02x $expected]
}
detail $pair_problems
result revision [expr {[dict size $pairs] == 8 && [llength $pair_problems] == 0}] \
    [format "%s from %d tie pairs, %s expected, ties of a pair within %.2f um, bits within %.2f um of their readers" \
         $read_text [dict size $pairs] $expected $pair_gap $reader_gap]

# spares list for metal fixes
set list_ok 0
if {![info exists ::env(SPARES_LIST)]} {
    set list_text "SPARES_LIST not set"
} elseif {[catch {open $::env(SPARES_LIST) w} file]} {
    set list_text $file
} else {
    puts $file "# spare cells of [$block getName], generated by flow/check_spares.tcl from [file tail $def_file]: name, type, cell, cluster, x and y of the cell centre in um"
    foreach name [lsort -dictionary [dict keys $spares]] {
        lassign [dict get $spares $name] inst type cluster
        lassign [centre $inst] x y
        puts $file [format "%s %s %s %s %.3f %.3f" $name $type [[$inst getMaster] getName] $cluster $x $y]
    }
    close $file
    set list_ok [expr {$total > 0}]
    set list_text "$total cells in $::env(SPARES_LIST)"
}
result spares_list $list_ok $list_text

if {$failures} {
    puts "FAIL spares: $failures of $checks checks failed"
} else {
    puts "PASS spares: every check passed"
}
exit [expr {$failures ? 1 : 0}]
