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

# spares taken by metal fixes, from the fix's own list
set used {}
set list_problems {}
if {![info exists ::env(SPARES_USED)]} {
    set used_text "SPARES_USED not set, no spare in use"
} elseif {[catch {open $::env(SPARES_USED)} file]} {
    lappend list_problems $file
    set used_text "no list read from '$::env(SPARES_USED)'"
} else {
    set number 0
    foreach line [split [read $file] \n] {
        incr number
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] == 0 || [string match #* [lindex $fields 0]]} {
            continue
        }
        lassign $fields name type cluster role
        if {[llength $fields] != 4} {
            lappend list_problems "line $number is not an instance, type, cluster and role: [string trim $line]"
        } elseif {[dict exists $used $name]} {
            lappend list_problems "line $number lists $name again"
        } elseif {![dict exists $spares $name]} {
            set known [expr {[$block findInst $name] ne "NULL" || [$block findInst [string map {\[ \\\[ \] \\\]} $name]] ne "NULL"}]
            lappend list_problems "line $number: $name is [expr {$known ? "not a spare cell" : "no instance of the layout"}]"
        } elseif {[lrange [dict get $spares $name] 1 2] ne [list $type $cluster]} {
            lassign [dict get $spares $name] inst actual_type actual_cluster
            lappend list_problems "line $number: $name is $actual_type of cluster $actual_cluster, listed as $type of $cluster"
        } else {
            dict set used $name $role
        }
    }
    close $file
    if {[dict size $used] == 0 && [llength $list_problems] == 0} {
        lappend list_problems "no entries"
    }
    set used_counts [dict create]
    dict for {name role} $used {
        dict incr used_counts [lindex [dict get $spares $name] 1]
    }
    set used_text "[dict size $used] of $total spares in use by $::env(SPARES_USED)[expr {[dict size $used] ? ", " : ""}][join [lmap type $types {expr {[dict exists $used_counts $type] ? "$type [dict get $used_counts $type]" : [continue]}}] {, }]"
}
detail $list_problems
result spares_used [expr {[llength $list_problems] == 0}] $used_text

# Every flop must lie within the limit of an unused spare of each type. The distance is the Manhattan
# gap between the two cell outlines, 0 where they touch. The distance between centres, and that to a
# full cluster's centre by which the clusters were placed, are printed for information only.
proc outline {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc nearest {box point cells} {
    lassign $box left bottom right top
    lassign $point x y
    set best_gap Inf
    set best_name none
    set best_centre Inf
    foreach {x0 y0 x1 y1 cx cy name} $cells {
        set gap [expr {max(0.0, $x0 - $right, $left - $x1) + max(0.0, $y0 - $top, $bottom - $y1)}]
        if {$gap < $best_gap} {
            set best_gap $gap
            set best_name $name
        }
        set best_centre [expr {min($best_centre, abs($cx - $x) + abs($cy - $y))}]
    }
    return [list $best_gap $best_name $best_centre]
}

set free_cells [dict create {*}[concat {*}[lmap type $types {list $type {}}]]]
dict for {name entry} $spares {
    if {![dict exists $used $name]} {
        dict lappend free_cells [lindex $entry 1] {*}[outline [lindex $entry 0]] {*}[centre [lindex $entry 0]] $name
    }
}
set limit 20.0
set flops 0
set worst [list 0.0 "no flop" "" ""]
set worst_centre [list 0.0 "no flop" ""]
set worst_cluster [list 0.0 "" "no flop"]
set out_of_reach {}
set flops_out {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    incr flops
    set flop [name_of $inst]
    set box [outline $inst]
    set point [centre $inst]
    foreach type $types {
        lassign [nearest $box $point [dict get $free_cells $type]] gap spare centre_gap
        if {$gap > [lindex $worst 0]} {
            set worst [list $gap $flop $type $spare]
        }
        if {$centre_gap > [lindex $worst_centre 0]} {
            set worst_centre [list $centre_gap $flop $type]
        }
        if {$gap > $limit} {
            lappend out_of_reach [list $gap [format "%s: %s %.2f um (%s)" $flop $type $gap $spare]]
            dict set flops_out $flop 1
        }
    }
    set nearest_cluster [list Inf none]
    foreach site $full {
        set reach [distance $point [lrange $site 1 2]]
        if {$reach < [lindex $nearest_cluster 0]} {
            set nearest_cluster [list $reach [lindex $site 0]]
        }
    }
    if {[lindex $nearest_cluster 0] > [lindex $worst_cluster 0]} {
        set worst_cluster [list {*}$nearest_cluster $flop]
    }
}
detail [lmap entry [lsort -real -decreasing -index 0 $out_of_reach] {lindex $entry 1}]
lassign $worst gap flop type spare
result spare_reach [expr {$flops > 0 && [llength $out_of_reach] == 0}] \
    [format "%d of %d flops out of reach, worst %.2f um (%s to %s %s), limit %.0f um to an unused spare of each type as the Manhattan gap between cell outlines" \
         [dict size $flops_out] $flops $gap $flop $type $spare $limit]
lassign $worst_centre gap flop type
puts [format "  for information, not the limit's measure: worst %.2f um between cell centres (%s to the nearest unused %s)" $gap $flop $type]
lassign $worst_cluster gap cluster flop
puts [format "  for information, not the limit's measure: worst %.2f um from a flop centre to a full cluster's centre (%s to %s)" $gap $flop $cluster]

# unused spares: inputs on the cluster's own tie net, outputs open
proc tie_fault {iterm cluster} {
    global spares used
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
    if {[dict exists $used [name_of [[lindex $sources 0] getInst]]]} {
        return ""
    }
    foreach other [$net getITerms] {
        if {$other in $sources} {
            continue
        }
        set fault [spare_load $other $cluster]
        if {$fault ne ""} {
            return "on [$net getName], which also reaches $fault"
        }
    }
    return ""
}

# a load of a tie net other than a gate input or a flop D of the cluster's own spares
proc spare_load {iterm cluster} {
    global spares
    set name [name_of [$iterm getInst]]
    set pin [[$iterm getMTerm] getName]
    if {![dict exists $spares $name]} {
        return "$name/$pin"
    }
    lassign [dict get $spares $name] inst type owner
    set spare_input [expr {$type eq "flop" ? $pin eq "D" : $type in $::gate_types}]
    if {$owner ne $cluster || !$spare_input} {
        return "$name/$pin"
    }
    return ""
}

# loads of a TIELO output other than its own cluster's spare inputs, ports included
proc tie_loads {inst cluster} {
    set output [$inst findITerm L]
    set net [$output getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set reached [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
        if {$iterm ne $output && [spare_load $iterm $cluster] ne ""} {
            lappend reached [spare_load $iterm $cluster]
        }
    }
    return $reached
}

# loads of a scan net other than the next scan input or scan_out, through buffers, inverters and delay cells
proc off_chain {net {depth 0}} {
    if {$net eq "NULL" || $depth > 20} {
        return {}
    }
    set reached [lmap bterm [$net getBTerms] {expr {[string match scan_out* [$bterm getName]] ? [continue] : [$bterm getName]}}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
            lappend reached {*}[off_chain [[$load findITerm Y] getNet] [expr {$depth + 1}]]
        } elseif {!([string match SDFH* $master] && $pin eq "SI")} {
            lappend reached "[name_of $load]/$pin"
        }
    }
    return $reached
}

set tied 0
set problems {}
set open_outputs 0
set loaded {}
set spare_flops {}
dict for {name entry} $spares {
    lassign $entry inst type cluster
    if {$type eq "flop"} {
        lappend spare_flops $name
    }
    if {[dict exists $used $name]} {
        continue
    }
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
    } elseif {$type eq "tie_lo"} {
        set reached [tie_loads $inst $cluster]
        if {[llength $reached]} {
            lappend loaded "$name/L reaches [join [lrange $reached 0 2] {, }]"
        }
    } elseif {$type eq "flop"} {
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

        set reached [off_chain [[$inst findITerm QN] getNet]]
        if {[llength $reached]} {
            lappend loaded "$name/QN reaches [join [lrange $reached 0 2] {, }]"
        }
    }
}
set unused [expr {$total - [dict size $used]}]
detail $problems
result spare_inputs [expr {$total > 0 && [llength $problems] == 0}] \
    "$tied gate inputs and flop D pins of $unused unused spares on their own cluster's tie net, [llength $problems] not"
detail $loaded
result spare_outputs [expr {$total > 0 && [llength $loaded] == 0}] \
    "$open_outputs gate and TIEHI outputs of unused spares open, [llength $loaded] connected or reaching more than the chain"

# spares in use: every input on a functional net or its own cluster's tie, the output driving a load
proc input_state {iterm cluster} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return floating
    }
    set sources [concat [lmap iterm [drivers $net] {$iterm getInst}] \
                     [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]}}]]
    if {[llength $sources] != 1} {
        return "on [$net getName], which has [llength $sources] drivers"
    }
    set source [lindex $sources 0]
    if {[string match *dbBTerm* $source]} {
        return functional
    }
    set source_name [name_of $source]
    if {$source_name in [list spare_${cluster}_tie_lo spare_${cluster}_tie_hi]} {
        return tied
    }
    if {[string match TIE* [[$source getMaster] getName]]} {
        return "on [$net getName], tied by $source_name"
    }
    return functional
}

proc output_fault {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [others $iterm]] == 0} {
        return open
    }
    set sources [llength [concat [drivers $net] [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]}}]]]
    if {$sources != 1} {
        return "on [$net getName], which has $sources drivers"
    }
    if {[llength [lmap other [$net getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]] == 0
        && [llength [$net getBTerms]] == 0} {
        return "on [$net getName], which has no load"
    }
    return ""
}

set used_problems {}
set functional_inputs 0
set tied_inputs 0
set driving 0
dict for {name role} $used {
    lassign [dict get $spares $name] inst type cluster
    set faults {}
    if {$type in $gate_types || $type eq "flop"} {
        set states {}
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal] || ($type eq "flop" && $pin in {CLK SE SI})} {
                continue
            }
            set state [input_state $iterm $cluster]
            if {$type eq "flop" && $pin ne "D"} {
                lappend faults "$pin is an input that the check does not know"
            } elseif {$type eq "flop" && $state eq "tied"} {
                lappend faults "D still on its cluster's tie net"
            } elseif {$state ni {functional tied}} {
                lappend faults "$pin $state"
            }
            lappend states $state
        }
        set output_fault ""
        if {$type ne "flop"} {
            set output_fault [output_fault [$inst findITerm Y]]
        }
        if {[lsort -unique $states] eq "tied" && $output_fault eq "open"} {
            set faults [list "still wholly tied with its output open"]
        } else {
            if {"functional" ni $states && $type ne "flop"} {
                lappend faults "no input on a functional net"
            }
            if {$output_fault ne ""} {
                lappend faults "Y $output_fault"
            }
        }
        incr functional_inputs [llength [lsearch -all $states functional]]
        incr tied_inputs [llength [lsearch -all $states tied]]
    } elseif {$type eq "tie_hi"} {
        set output_fault [output_fault [$inst findITerm H]]
        if {$output_fault ne ""} {
            lappend faults "H $output_fault"
        }
    } elseif {[llength [tie_loads $inst $cluster]] == 0} {
        lappend faults "L reaches no load beyond its cluster's spares"
    }
    if {[llength $faults]} {
        lappend used_problems "$name ($role): [join $faults {, }]"
    } elseif {$type ne "flop" && $type ne "tie_lo"} {
        incr driving
    }
}
detail $used_problems
result spare_used [expr {[llength $used_problems] == 0}] \
    [expr {[dict size $used] ? "[dict size $used] of $total spares in use, [llength $used_problems] faulty, $functional_inputs inputs on functional nets, $tied_inputs on their cluster's ties, $driving outputs driving loads" : "no spare in use"}]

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
# its own scan output. Other output ports count as functional loads, which a used spare flop may drive.
proc chain_loads {net {inverted 0}} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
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
set expected 0x04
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
    set used_source [expr {[info exists ::env(SPARES_USED)] ? "used as listed in [file tail $::env(SPARES_USED)]" : "no list of used spares"}]
    puts $file "# spare cells of [$block getName], generated by flow/check_spares.tcl from [file tail $def_file] with $used_source: name, type, cell, cluster, x and y of the cell centre in um, and free or used:<role>"
    foreach name [lsort -dictionary [dict keys $spares]] {
        lassign [dict get $spares $name] inst type cluster
        lassign [centre $inst] x y
        set state [expr {[dict exists $used $name] ? "used:[dict get $used $name]" : "free"}]
        puts $file [format "%s %s %s %s %.3f %.3f %s" $name $type [[$inst getMaster] getName] $cluster $x $y $state]
    }
    close $file
    set list_ok [expr {$total > 0}]
    set list_text "$total cells in $::env(SPARES_LIST), [dict size $used] used"
}
result spares_list $list_ok $list_text

if {$failures} {
    puts "FAIL spares: $failures of $checks checks failed"
} else {
    puts "PASS spares: every check passed"
}
exit [expr {$failures ? 1 : 0}]
