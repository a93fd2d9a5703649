# Writes faulty copies of a routed layout for the spare check, one fault each. Every layout case rewires
# a few pins, writes its DEF and puts the pins back before the next. A case that uses spares also writes
# their list, and the list cases write a list alone for the layout as it is.
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set out $::env(CASE_DIR)

proc pin {inst_name pin_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "spare cases: no instance $inst_name"
    }
    return [$inst findITerm $pin_name]
}

# moves: pairs of a pin and the net it goes to, NULL to leave it open; nets: made for the case alone
proc write_case {name moves {nets {}}} {
    set undo {}
    foreach {iterm net} $moves {
        # spare cells, revision ties and their nets are dont_touch, which refuses the edit
        [$iterm getInst] setDoNotTouch 0
        foreach touched [list [$iterm getNet] $net] {
            if {$touched ne "NULL"} {
                $touched setDoNotTouch 0
            }
        }
        set undo [linsert $undo 0 $iterm [$iterm getNet]]
        $iterm disconnect
        if {$net ne "NULL"} {
            $iterm connect $net
        }
    }
    write_def $::out/$name.def
    foreach {iterm net} $undo {
        $iterm disconnect
        if {$net ne "NULL"} {
            $iterm connect $net
        }
    }
    foreach net $nets {
        odb::dbNet_destroy $net
    }
    puts "spare cases: $name"
}

# list of used spares for a case: lines of instance, type, cluster and role
proc write_list {name lines} {
    set file [open $::out/$name.used w]
    puts $file "# spares used in the case $name"
    puts $file [join $lines \n]
    close $file
}

# a functional net near the register port spares
set functional ""
foreach inst [$block getInsts] {
    if {[string match u_regs.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        set functional [[$inst findITerm D] getNet]
        break
    }
}
if {$functional eq "" || $functional eq "NULL"} {
    error "spare cases: no register port flop with a D net"
}

# a spare gate input floating
write_case spare_input_floating [list [pin spare_regport_nand2_0 B] NULL]

# a spare gate output on a functional net, and a spare flop's D on one
write_case spare_output_joined [list [pin spare_throttle_buf_0 Y] $functional]
write_case spare_flop_d_joined [list [pin spare_pointers_flop_0 D] $functional]

# a spare flop off its chain: the next flop takes the scan net that came into it, and its SI is open
set flop spare_g105_flop_1
set scan_in [[pin $flop SI] getNet]
set scan_out [[pin $flop QN] getNet]
if {[llength [$scan_out getBTerms]] > 0} {
    error "spare cases: $flop ends its chain"
}
set moves [list [pin $flop SI] NULL]
foreach iterm [$scan_out getITerms] {
    if {[$iterm isInputSignal]} {
        lappend moves $iterm $scan_in
    }
}
write_case spare_flop_off_chain $moves

# a spare flop on the clock port's net, ahead of the trunk
write_case spare_flop_off_tree [list [pin spare_g112_flop_0 CLK] [[$block findBTerm clk] getNet]]

# revision bit 0 (high) on both ties, and bit 3 (low) on neither
set bit_net [[pin u_regs.u_revision.tie_hi_0 H] getNet]
write_case revision_both_ties [list [pin u_regs.u_revision.tie_lo_0 L] $bit_net]
write_case revision_no_tie [list [pin u_regs.u_revision.tie_lo_3 L] NULL]

# A list that names every OAI22 within 20 um of the flop that has fewest, each wired in ahead of another
# flop's D so that it is seen in use. That flop is then out of reach of an unused OAI22, and nothing
# else fails.
proc outline_gap {a b} {
    set one [$a getBBox]
    set two [$b getBBox]
    set x [expr {max(0, [$one xMin] - [$two xMax], [$two xMin] - [$one xMax])}]
    set y [expr {max(0, [$one yMin] - [$two yMax], [$two yMin] - [$one yMax])}]
    return [expr {double($x + $y) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set oai22 {}
set flops {}
foreach inst [$block getInsts] {
    if {[string match spare_*_oai22_* [$inst getName]]} {
        lappend oai22 $inst
    } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set chosen ""
foreach flop $flops {
    set reached {}
    set nearest Inf
    foreach cell $oai22 {
        set gap [outline_gap $flop $cell]
        set nearest [expr {min($nearest, $gap)}]
        if {$gap <= 20.0} {
            lappend reached $cell
        }
    }
    if {$chosen eq "" || [llength $reached] < [llength [lindex $chosen 1]]
        || ([llength $reached] == [llength [lindex $chosen 1]] && $nearest > [lindex $chosen 2])} {
        set chosen [list $flop $reached $nearest]
    }
}
lassign $chosen target reached
puts "spare cases: [$target getName] reaches [llength $reached] OAI22 within 20 um"

set moves {}
set nets {}
set lines {}
set taken [list $target]
foreach cell $reached {
    set load ""
    set nearest Inf
    foreach flop $flops {
        set net [[$flop findITerm D] getNet]
        if {[string match spare_* [$flop getName]] || $flop in $taken || $net eq "NULL"} {
            continue
        }
        set gap [outline_gap $flop $cell]
        if {$gap < $nearest && [llength [$net getBTerms]] == 0} {
            set sources [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
            if {[llength $sources] == 1 && ![string match TIE* [[[[lindex $sources 0] getInst] getMaster] getName]]} {
                set load $flop
                set nearest $gap
            }
        }
    }
    if {$load eq ""} {
        error "spare cases: no flop to take [$cell getName]"
    }
    lappend taken $load
    set inserted [odb::dbNet_create $block case_[$cell getName]]
    lappend nets $inserted
    lappend moves [$load findITerm D] $inserted [$cell findITerm A1] [[$load findITerm D] getNet] [$cell findITerm Y] $inserted
    regexp {^spare_([a-z0-9]+)_} [$cell getName] -> cluster
    lappend lines "[$cell getName] oai22 $cluster case_mux"
}
write_list spare_reach_oai22 $lines
write_case spare_reach_oai22 $moves $nets

# lists alone, on the layout as it is: a register port flop named as a spare, and a spare listed but
# still wholly tied
set regport_flop ""
foreach iterm [$functional getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match u_regs.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        set regport_flop [string map {\\ ""} [$inst getName]]
        break
    }
}
if {$regport_flop eq ""} {
    error "spare cases: no register port flop on [$functional getName]"
}
write_list spare_list_not_spare [list "$regport_flop flop regport hold"]
write_list spare_listed_tied [list "spare_regport_nand2_0 nand2 regport decode"]
puts "spare cases: spare_list_not_spare, spare_listed_tied"
