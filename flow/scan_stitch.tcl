# Eight chains by location, chain k in the k-th band of flops from the south. Each chain runs west
# along the south half of its band and back east along the north half, so that it starts and ends
# beside its pins on the east edge.
set block [ord::get_db_block]
set chains 8

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]
if {$total < $chains} {
    error "scan: only $total scan flops"
}

set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $chains}]
    set band [lrange $flops $start [expr {$end - 1}]]
    set half [expr {[llength $band] / 2}]
    set order [concat [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]] \
                      [lsort -integer -index 1 [lrange $band $half end]]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_net\[$chain\]"]
        $scan_in connect $net
    }
    foreach entry $order {
        set flop [lindex $entry 0]
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $net
        set qn [$flop findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            $qn connect $net
        }
    }

    # the chain's last QN takes over the scan output from its tie cell
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] <= 1} {
        foreach iterm [$tied getITerms] {
            set driver [$iterm getInst]
            if {[string match TIE* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
        if {[llength [$tied getITerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }
    puts "scan: chain $chain has [llength $order] flops"
    set start $end
}

# the temporary tie of the scan inputs
set tie [$block findInst scan_tie]
if {$tie ne "NULL"} {
    set tie_net [[$tie findITerm L] getNet]
    odb::dbInst_destroy $tie
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 0} {
        odb::dbNet_destroy $tie_net
    }
}
