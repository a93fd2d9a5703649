# Writes faulty copies of a routed layout for the spare check, one fault each. Every case rewires a
# few pins, writes its DEF and puts the pins back before the next.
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

# moves: pairs of a pin and the net it goes to, NULL to leave it open
proc write_case {name moves} {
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
    puts "spare cases: $name"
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
