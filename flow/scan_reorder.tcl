# Scan chains regrouped by clock leaf once the tree exists, shared by both levels
#
# The stitch stage orders each chain by location, before the clock tree is built. A hop between
# flops on two leaves of the tree carries their skew, and such hops took nearly all the hold
# buffers of the chains: in release 1.1's slice 1,660 of the 1,677 padded hops ran between
# leaves, and in release candidate R7's 761 of 763. Here each chain keeps its flops, its ends and
# so its length and balance, and its flops are regrouped so that the flops of one leaf follow each
# other: the leaves in the order of their flops' mean position in the chain, and the flops of a
# leaf in their order in the chain; the last flop stays last. The caller sets chain_report, the file that lists every flop
# with its new position.

set block [ord::get_db_block]

proc reorder_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Loads of a net, through buffers, delay cells and inverters (placement repair rebuffers some QN nets with
# inverter pairs), as {iterm parity ...}: parity 1 behind an odd number of inverters
proc reorder_loads {net} {
    set loads {}
    set pending [list [list $net 0]]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net parity
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master_name] && [[$iterm getMTerm] getName] eq "A"} {
                lappend pending [list [[$inst findITerm Y] getNet] [expr {$parity ^ [string match INV* $master_name]}]]
                continue
            }
            lappend loads $iterm $parity
        }
    }
    return $loads
}

# The next hop's SI pin on a net (through buffers and inverter pairs), "" at the chain's end
proc reorder_next_si {net} {
    set found {}
    foreach {iterm parity} [reorder_loads $net] {
        if {[[$iterm getMTerm] getName] ne "SI" || ![string match SDF* [[[$iterm getInst] getMaster] getName]]} continue
        if {$parity} { error "scan reorder: [[$iterm getInst] getName]/SI takes [$net getName] inverted" }
        lappend found $iterm
    }
    if {[llength $found] > 1} { error "scan reorder: [$net getName] feeds [llength $found] SI pins" }
    return [lindex $found 0]
}

# Every pin but the SI pins keeps its net: the function must not change.
proc reorder_pin_nets {block} {
    set nets {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} continue
            set net [$iterm getNet]
            lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
    }
    return $nets
}
set reorder_nets_before [reorder_pin_nets $block]

set reorder_report [open $chain_report w]
puts $reorder_report [format "%-5s %-8s %-9s %s" chain position inverted flop]
set chains_done 0
set cross_before 0
set cross_after 0
foreach in_buffer [$block getInsts] {
    if {![regexp {^scan_in_buffer_(\d+)$} [$in_buffer getName] -> chain]} continue
    set start_net [[$in_buffer findITerm Y] getNet]
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$out_bterm eq "NULL"} { error "scan reorder: no scan_out\[$chain\]" }

    # The chain as the stitch stage left it
    set order {}
    set net $start_net
    for {set guard 0} {1} {incr guard} {
        if {$guard > 100000} { error "scan reorder: chain $chain does not end" }
        set si [reorder_next_si $net]
        if {$si eq ""} break
        set flop [$si getInst]
        lappend order $flop
        set net [[$flop findITerm QN] getNet]
    }
    if {[llength $order] == 0} { error "scan reorder: chain $chain holds no flop" }
    # Leaves in the order of their flops' mean position, flops in their order within a leaf. The
    # last flop stays last: its QN reaches scan_out through cells that repair may have shared with
    # its functional loads, and moving them would change the function (run S15 of release
    # candidate R8: two SRAM inputs).
    set positions {}
    set index 0
    foreach flop [lrange $order 0 end-1] {
        dict lappend positions [[$flop findITerm CLK] getNet] $index
        incr index
    }
    set leaves {}
    dict for {leaf list} $positions {
        lappend leaves [list [expr {double([tcl::mathop::+ {*}$list]) / [llength $list]}] $leaf]
    }
    set new_order {}
    foreach entry [lsort -real -index 0 $leaves] {
        foreach position [dict get $positions [lindex $entry 1]] { lappend new_order [lindex $order $position] }
    }
    lappend new_order [lindex $order end]
    if {[llength $new_order] != [llength $order]} { error "scan reorder: chain $chain lost flops" }

    # Rewiring: each SI from its new neighbour's QN, scan_out from the last
    set previous_net $start_net
    set previous_leaf ""
    set position 0
    foreach flop $new_order {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous_net
        set previous_net [[$flop findITerm QN] getNet]
        set leaf [[$flop findITerm CLK] getNet]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr cross_after }
        set previous_leaf $leaf
        puts $reorder_report [format "%-5d %-8d %-9d %s" $chain $position [expr {$position % 2}] \
            [string map {\\ {}} [$flop getName]]]
        incr position
    }
    set previous_leaf ""
    foreach flop $order {
        set leaf [[$flop findITerm CLK] getNet]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr cross_before }
        set previous_leaf $leaf
    }
    incr chains_done
}
close $reorder_report
if {$chains_done == 0} { error "scan reorder: no chain found" }

if {[reorder_pin_nets $block] ne $reorder_nets_before} {
    error "scan reorder: a pin other than SI changed its net"
}

# Buffers that only fed an SI pin before the regrouping now drive nothing.
set removed 0
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
}
puts "scan reorder: $chains_done chains, hops between clock leaves $cross_before -> $cross_after,\
    $removed buffers left without loads removed"
