# Scan chain stitching by location, shared by both levels
# The caller sets scan_domains (clock port -> chain numbers), scan_exclude and report_file.

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set row_height [expr {round(0.270 * $dbu)}]
if {![info exists scan_exclude]} { set scan_exclude {^$} }

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port_of {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm ""
        foreach pin {CLK A} {
            set found [$inst findITerm $pin]
            if {$found ne "NULL"} { set iterm $found; break }
        }
        if {$iterm eq ""} { return "" }
    }
    return ""
}

proc new_cell {master_name name} {
    global db block
    set master [$db findMaster $master_name]
    return [odb::dbInst_create $block $master $name]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "stitch: [$net getName] has no driver"
}

proc place_at {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Scan flops by clock port
set flops_by_port {}
set unclocked {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match SDF* $master_name]} continue
    if {[regexp $scan_exclude [plain_name [$inst getName]]]} continue
    if {![string match SDFH* $master_name]} {
        error "stitch: [$inst getName] ($master_name) is not a rising-edge scan flop"
    }
    set port [clock_port_of [$inst findITerm CLK]]
    if {$port eq ""} {
        lappend unclocked [$inst getName]
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend flops_by_port $port [list $inst $x $y]
}
if {[llength $unclocked] > 0} {
    error "stitch: [llength $unclocked] scan flops reach no clock port, such as [lindex $unclocked 0]"
}
foreach port [dict keys $flops_by_port] {
    if {![dict exists $scan_domains $port]} {
        error "stitch: [llength [dict get $flops_by_port $port]] scan flops on $port, which has no chains"
    }
}

# Chain order
# Each domain is cut into vertical strips of equal flop count, one strip a chain. A chain climbs
# the west half of its strip and comes down the east half, snaking across every pair of rows,
# so both of its ends lie at the south edge where the scan ports are.
proc snake {flops upward} {
    global row_height
    set band_height [expr {2 * $row_height}]
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set band [expr {$y / $band_height}]
        if {!$upward} { set band [expr {-$band}] }
        set sweep [expr {($band % 2 == 0) ? $x : -$x}]
        lappend keyed [list $band $sweep $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

proc order_chain {flops} {
    set flops [lsort -integer -index 1 $flops]
    set half [expr {[llength $flops] / 2}]
    return [concat [snake [lrange $flops 0 [expr {$half - 1}]] 1] [snake [lrange $flops $half end] 0]]
}

set chains {}
dict for {port chain_numbers} $scan_domains {
    if {![dict exists $flops_by_port $port]} {
        error "stitch: no scan flops on $port for chains $chain_numbers"
    }
    set flops [lsort -integer -index 1 [dict get $flops_by_port $port]]
    set count [llength $flops]
    set chain_count [llength $chain_numbers]
    set position 0
    foreach chain $chain_numbers {
        set share [expr {($count - $position) / $chain_count}]
        incr chain_count -1
        dict set chains $chain [order_chain [lrange $flops $position [expr {$position + $share - 1}]]]
        incr position $share
    }
}

# Stitching
# SDFH has QN alone, so every hop inverts. A chain of odd length ends on an inverter and one of
# even length on a buffer, so each chain passes a flush pattern unchanged from scan_in to scan_out.
set report [open $report_file w]
puts $report [format "%-5s %-8s %-9s %s" chain position inverted flop]
dict for {chain order} $chains {
    set in_bterm [$block findBTerm "scan_in\[$chain\]"]
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
        error "stitch: no ports for chain $chain"
    }

    # Input buffer beside the scan_in pin
    set in_net [$in_bterm getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_bterm connect $in_net
    }
    set in_box [lindex [[lindex [$in_bterm getBPins] 0] getBoxes] 0]
    set in_buffer [new_cell BUFx2_ASAP7_75t_R scan_in_buffer_$chain]
    place_at $in_buffer [$in_box xMin] [$in_box yMin]
    [$in_buffer findITerm A] connect $in_net
    set previous_net [odb::dbNet_create $block scan_chain_${chain}_in]
    [$in_buffer findITerm Y] connect $previous_net

    set position 0
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous_net
        set qn [$inst findITerm QN]
        set previous_net [$qn getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "[plain_name [$inst getName]]_scan_qn"]
            $qn connect $previous_net
        }
        puts $report [format "%-5d %-8d %-9d %s" $chain $position [expr {$position % 2}] [plain_name [$inst getName]]]
        incr position
    }

    # The RTL ties scan_out low until the chains exist. Synthesis put a buffer between the tie cell
    # and the port, which now takes the last flop, as an inverter where the chain is odd.
    set out_master [expr {[llength $order] % 2 ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
    set out_net [$out_bterm getNet]
    set out_cell [[driver_of $out_net] getInst]
    if {[string match TIE* [[$out_cell getMaster] getName]]} {
        odb::dbInst_destroy $out_cell
        set out_cell [new_cell $out_master scan_out_driver_$chain]
        set out_box [lindex [[lindex [$out_bterm getBPins] 0] getBoxes] 0]
        place_at $out_cell [$out_box xMin] [$out_box yMin]
        [$out_cell findITerm Y] connect $out_net
    } elseif {[regexp {^(BUF|INV)} [[$out_cell getMaster] getName]]} {
        set tie_net [[$out_cell findITerm A] getNet]
        set tie [[driver_of $tie_net] getInst]
        [$out_cell findITerm A] disconnect
        $out_cell swapMaster [$db findMaster $out_master]
        if {[string match TIE* [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    } else {
        error "stitch: scan_out\[$chain\] is driven by [[$out_cell getMaster] getName], not by a tie"
    }
    [$out_cell findITerm A] connect $previous_net
    puts [format "stitch: chain %d holds %d flops, ends on %s" $chain [llength $order] $out_master]
}
close $report

# Buffer tree on scan_en
# Sinks are split in halves along the longer side of their box until a group fits one buffer,
# and each level of buffers is grouped again the same way up to the port.
proc split_sinks {sinks fanout} {
    if {[llength $sinks] <= $fanout} { return [list $sinks] }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
        [split_sinks [lrange $sorted $half end] $fanout]]
}

# The tree that placement buffered on scan_en is taken down to its sinks first.
set enable_bterm [$block findBTerm scan_en]
set enable_net [$enable_bterm getNet]
set sinks {}
set pending [list $enable_net]
set removed 0
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
            lappend pending [[$inst findITerm Y] getNet]
            continue
        }
        set box [$iterm getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {$net ne $enable_net} {
        set buffer [[driver_of $net] getInst]
        foreach iterm [$net getITerms] { $iterm disconnect }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "stitch: scan_en has [llength $sinks] sinks, $removed buffers of placement removed"
# The tree is sized for the 100 MHz shift and the slew limit, and no repair rebuilds it: a leaf
# buffer (BUFx4) drives up to 24 scan flops or clock gates near each other, and every buffer above
# (BUFx12f) drives at most eight buffers of the level below, so that no net of the tree spans much
# more than an eighth of the die. With 24 at every level, the engine's second level spanned half
# the die and broke the 320 ps slew limit by up to 213 ps (trial H2).
set level 0
while {1} {
    set enable_fanout [expr {$level == 0 ? 24 : 8}]
    set enable_buffer [expr {$level == 0 ? "BUFx4_ASAP7_75t_R" : "BUFx12f_ASAP7_75t_R"}]
    set groups [split_sinks $sinks $enable_fanout]
    set root [expr {[llength $groups] == 1}]
    set next_sinks {}
    set index 0
    foreach group $groups {
        set buffer [new_cell $enable_buffer scan_en_buffer_${level}_$index]
        set net [odb::dbNet_create $block scan_en_${level}_$index]
        set x_sum 0
        set y_sum 0
        foreach sink $group {
            lassign $sink iterm x y
            $iterm disconnect
            $iterm connect $net
            incr x_sum $x
            incr y_sum $y
        }
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $enable_net
        place_at $buffer [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
        lappend next_sinks [list [$buffer findITerm A] [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]]
        incr index
    }
    puts "stitch: scan_en level $level has [llength $groups] buffers"
    if {$root} break
    set sinks $next_sinks
    incr level
}

global_connect
