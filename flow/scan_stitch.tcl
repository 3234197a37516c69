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
# A group is split while it holds more than fanout sinks, or while its box is wider or taller than
# max_span (in database units) and it holds more than two, so that no net of the tree runs far.
proc split_sinks {sinks fanout max_span} {
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [llength $sinks]
    if {$count <= $fanout && ($count <= 2 || max($width, $height) <= $max_span)} { return [list $sinks] }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {$count / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $fanout $max_span] \
        [split_sinks [lrange $sorted $half end] $fanout $max_span]]
}

# The tree that placement buffered on scan_en is taken down to its sinks first, through buffers and
# inverters alike: placement's repairs also drive scan_en through pairs of inverters, and a tree
# that left them would hang hundreds of SE pins behind a leftover chain (review row H3). A sink
# behind an odd number of inverters would take scan_en inverted, which the design never does, so
# it stops the stage; and every SE pin of a scan flop or clock gate must end up a sink.
set enable_bterm [$block findBTerm scan_en]
set enable_net [$enable_bterm getNet]
set sinks {}
set pending [list [list $enable_net 0]]
set removed 0
while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master_name] && [[$iterm getMTerm] getName] eq "A"} {
            lappend pending [list [[$inst findITerm Y] getNet] [expr {$parity ^ [string match INV* $master_name]}]]
            continue
        }
        if {$parity} {
            error "stitch: [$inst getName]/[[$iterm getMTerm] getName] takes scan_en through an odd number of inverters"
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
set enable_pins 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(SDF|ICG)} $master_name]} {
        if {[$inst findITerm SE] ne "NULL"} { incr enable_pins }
    } elseif {$master_name eq "rse_slice"} {
        incr enable_pins
    }
}
if {[llength $sinks] != $enable_pins} {
    error "stitch: scan_en reaches [llength $sinks] pins, but the level has $enable_pins SE and slice scan_en pins"
}
puts "stitch: scan_en has [llength $sinks] sinks, $removed buffers and inverters of placement removed"
# The tree is sized for the 100 MHz shift and the slew limit, and no repair rebuilds it: a leaf
# buffer (BUFx4) drives up to 24 scan flops or clock gates near each other, and every buffer above
# (BUFx12f) drives at most eight buffers of the level below. No group's box spans more than 80 um
# unless it holds two sinks or fewer. With 24 at every level, the engine's second level spanned
# half the die and broke the 320 ps slew limit by up to 213 ps (trial H2); with eight but no span
# bound, its root net ran the whole band and missed it by 92 ps (trial H4).
set enable_span_um 80
set level 0
while {1} {
    set enable_fanout [expr {$level == 0 ? 24 : 8}]
    set enable_buffer [expr {$level == 0 ? "BUFx4_ASAP7_75t_R" : "BUFx12f_ASAP7_75t_R"}]
    set groups [split_sinks $sinks $enable_fanout [expr {$enable_span_um * $dbu}]]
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
