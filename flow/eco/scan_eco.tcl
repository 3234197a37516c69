# Scan ECO: the first ECO's registers onto the slice's chains

set lib_corners {SS FF}
set ::clock_tree_built 1
source flow/slice/libraries.tcl
source tools/layout_hooks.tcl

set start $env(SCAN_ECO_START)
set build $env(SCAN_ECO_BUILD)
set report_dir $build/final
file mkdir $report_dir

read_db $start
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Queries

proc plain {name} {
    string map {\\ {}} $name
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc center_of {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Scan inputs reached from a net through buffers and inverters
proc scan_loads {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { set found [concat $found [scan_loads $output]] }
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $iterm
        }
    }
    return $found
}

# Chain order: the SI pins of each chain from scan_in to scan_out
set chains {}
foreach chain {0 1 2 3} {
    set in_bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [$in_bterm getNet]
    set order {}
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            error "scan_eco: chain $chain has [llength $loads] scan loads after [llength $order] flops"
        }
        set load [lindex $loads 0]
        if {[string match *dbBTerm* $load]} break
        lappend order $load
        set net [[[$load getInst] findITerm QN] getNet]
    }
    dict set chains $chain $order
    puts [format "scan_eco: chain %d holds %d flops" $chain [llength $order]]
}

# Flops off the chains
# The slice keeps no flop off scan, so every plain flop of the start joins a chain.
set plain_flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(ASYNC_DFF|DFF|DHL|DLL)} $master_name]} {
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([RL])$} $master_name]} {
            error "scan_eco: [plain [$inst getName]] is a $master_name, which has no scan flop of the same kind"
        }
        lappend plain_flops $inst
    }
}
puts "scan_eco: [llength $plain_flops] flops off the chains: [lmap inst $plain_flops { plain [$inst getName] }]"
if {[llength $plain_flops] == 0} { error "scan_eco: every flop is on a chain already" }

# Edits
# Fillers go for the changed cells and come back at the end. The global router follows every edit
# and routes the touched nets again.
remove_fillers
global_route -start_incremental

set touched {}
set rerouted {}
set placed_cells {}
set new_cells {}
set hops {}
set start_locations {}

proc touch {net} {
    global touched
    if {$net ne "NULL" && $net ne ""} { dict set touched [$net getName] $net }
}

proc connect {iterm net} {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

# A scan flop in place of each plain flop, with its name, nets and location
set scan_flops {}
foreach inst $plain_flops {
    set name [$inst getName]
    regexp {^DFFHQNx([0-9])_ASAP7_75t_([RL])$} [[$inst getMaster] getName] -> drive vt
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} { error "scan_eco: no SDFHx${drive}_ASAP7_75t_$vt for [plain $name]" }
    set nets {}
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} { error "scan_eco: [plain $name] has no net on $pin" }
        dict set nets $pin $net
        touch $net
    }
    lassign [$inst getLocation] x y
    dict set start_locations $name [list $x $y [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $name]
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
    lappend placed_cells $flop
    lappend scan_flops $flop
}

# Each scan flop goes in front of the chain flop where it lengthens the chain least. The hop into
# that flop, with any hold buffers on it, now ends at the new flop, and a new hop leaves the new
# flop's QN for the chain flop's SI.
foreach flop $scan_flops {
    set here [center_of [$flop findITerm QN]]
    set best ""
    dict for {chain order} $chains {
        set in_box [lindex [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBoxes] 0]
        set previous [list [$in_box xMin] [$in_box yMin]]
        set position 0
        foreach si $order {
            set next [center_of $si]
            set cost [expr {[distance $previous $here] + [distance $here $next] - [distance $previous $next]}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $chain $position] }
            set previous $next
            incr position
        }
    }
    lassign $best cost chain position
    set order [dict get $chains $chain]
    set next_si [lindex $order $position]
    set hop_net [$next_si getNet]
    set qn_net [[$flop findITerm QN] getNet]

    connect [$flop findITerm SI] $hop_net
    connect $next_si $qn_net
    connect [$flop findITerm SE] [[[$next_si getInst] findITerm SE] getNet]
    dict set chains $chain [linsert $order $position [$flop findITerm SI]]
    lappend hops [list $flop [$flop findITerm SI] $next_si]
    puts [format "scan_eco: %s joins chain %d at position %d, in front of %s, %.1f um more chain" \
        [plain [$flop getName]] $chain $position [plain [[$next_si getInst] getName]] [expr {double($cost) / $dbu}]]
}

# Chain ends
# A chain that changed from even to odd length, or back, swaps its scan_out driver between a
# buffer and an inverter of the same drive, so a flush still leaves scan_out as it entered scan_in.
dict for {chain order} $chains {
    set added 0
    foreach hop $hops {
        if {[lindex $hop 1] in $order} { incr added }
    }
    if {$added % 2 == 0} continue
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set out_cell [[driver_of $out_net] getInst]
    set old_master [[$out_cell getMaster] getName]
    if {[regexp {^INV(x.*)$} $old_master -> rest]} {
        set new_master BUF$rest
    } elseif {[regexp {^BUF(x.*)$} $old_master -> rest]} {
        set new_master INV$rest
    } else {
        error "scan_eco: scan_out\[$chain\] is driven by $old_master, neither a buffer nor an inverter"
    }
    lassign [$out_cell getLocation] x y
    dict set start_locations [$out_cell getName] [list $x $y $old_master]
    if {![$out_cell swapMaster [$db findMaster $new_master]]} {
        error "scan_eco: [plain [$out_cell getName]] cannot become $new_master"
    }
    $out_cell setPlacementStatus PLACED
    foreach pin {A Y} { touch [[$out_cell findITerm $pin] getNet] }
    lappend placed_cells $out_cell
    puts "scan_eco: chain $chain now holds [llength $order] flops, scan_out driver [plain [$out_cell getName]] $old_master -> $new_master"
}
global_connect

# Placement of the changed cells, every other cell locked where it stands
proc place_changed_cells {} {
    global block placed_cells
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $placed_cells} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# Global routes of every net whose pins changed; their old wires go first
proc route_touched {} {
    global touched rerouted placed_cells
    foreach inst $placed_cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} { touch [$iterm getNet] }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    set rerouted [dict merge $rerouted $touched]
    puts "scan_eco: [dict size $touched] nets routed again"
    global_route -end_incremental
}

proc slack_ps {pin corner side} {
    set path [lindex [find_timing_paths -to $pin -corner $corner -path_delay $side] 0]
    if {$path eq ""} { error "scan_eco: no $side path to [get_full_name $pin] at $corner" }
    sta::time_sta_ui [$path slack]
}

proc pin_of {iterm} {
    get_pins "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

place_changed_cells
route_touched

# Hold repair of the new hops on global routes
# The kit's scan flop checks SI against its clock whatever SE holds, so under the functional
# constraints a hop's hold is timed at the functional clock, with the margin that the flow's own
# repair keeps ($hold_margin, set with the slice's libraries).
# A short hop gets a hold buffer in front of its SI pin, and a second one in the next round where
# one is not enough.
set setup_margin 50
estimate_parasitics -global_routing
read_sdc $sdc_file
set_propagated_clock [all_clocks]

proc checked_pins {} {
    global hops
    set pins {}
    foreach hop $hops {
        lassign $hop flop into out_of
        lappend pins $into $out_of
    }
    return $pins
}

for {set round 1} {$round <= 4} {incr round} {
    set short {}
    foreach si [checked_pins] {
        foreach corner $corner_names {
            set slack [slack_ps [pin_of $si] $corner min]
            puts [format "scan_eco: round %d hold %s %s %.1f ps" $round $corner [get_full_name [pin_of $si]] $slack]
            if {$slack < $hold_margin && $si ni $short} { lappend short $si }
        }
    }
    foreach flop $scan_flops {
        set pin [get_pins [plain [$flop getName]]/D]
        foreach side {min max} corner {ff ss} margin [list 0 0] {
            set slack [slack_ps $pin $corner $side]
            puts [format "scan_eco: round %d %s %s %s %.1f ps" $round $side $corner [get_full_name $pin] $slack]
            if {$slack < $margin} { error "scan_eco: [get_full_name $pin] misses $side timing at $corner by [format %.1f [expr {-$slack}]] ps" }
        }
    }
    if {[llength $short] == 0} break
    if {$round == 4} { error "scan_eco: [llength $short] hops still short of hold after three rounds of buffers" }

    global_route -start_incremental
    set touched {}
    foreach si $short {
        set name [format {scan_eco_hold_%d_%s} $round [string map {[ _ ] _ . _ $ _} [plain [[$si getInst] getName]]]]
        set net [$si getNet]
        lassign [[$si getInst] getLocation] x y
        set buffer [odb::dbInst_create $block [$db findMaster HB2xp67_ASAP7_75t_R] $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set buffered [odb::dbNet_create $block ${name}_out]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffered
        connect $si $buffered
        lappend placed_cells $buffer
        lappend new_cells $buffer
        puts "scan_eco: round $round hold buffer $name in front of [get_full_name [pin_of $si]]"
    }
    global_connect
    place_changed_cells
    route_touched
    estimate_parasitics -global_routing
}

foreach inst $placed_cells {
    lassign [$inst getLocation] x y
    set name [$inst getName]
    if {[dict exists $start_locations $name]} {
        lassign [dict get $start_locations $name] x0 y0 master0
        puts [format "scan_eco: changed cell %s %s -> %s moved (%.3f, %.3f) um" [plain $name] $master0 \
            [[$inst getMaster] getName] [expr {double($x - $x0) / $dbu}] [expr {double($y - $y0) / $dbu}]]
    } else {
        puts [format "scan_eco: new cell %s %s at (%.3f, %.3f) um" [plain $name] [[$inst getMaster] getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}

# Detailed routing
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1

set drc_channel [open $report_dir/eco_drc.rpt]
set violations [regexp -all {violation type} [read $drc_channel]]
close $drc_channel
lassign [hook_routing_faults] markers faults
if {$violations > 0 || $markers > 0 || $faults > 0} {
    write_db $report_dir/eco_with_violations.odb
    error "scan_eco: $violations router violations, $markers markers and $faults wiring faults left"
}
set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]

# Fill and results
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
filler_placement $fillers
global_connect
check_placement

write_db $report_dir/final.odb
write_def $report_dir/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $report_dir/rse_slice.v

# Timing at SS and FF on extracted parasitics, in both modes
# The database is written before extraction, which would drop the router's patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $report_dir/rse_slice.spef
read_spef $report_dir/rse_slice.spef

set moved 0
set moved_names {}
foreach inst $placed_cells {
    set name [$inst getName]
    if {![dict exists $start_locations $name]} continue
    lassign [$inst getLocation] x y
    lassign [dict get $start_locations $name] x0 y0
    if {$x != $x0 || $y != $y0} {
        incr moved
        lappend moved_names [plain $name]
    }
}

# The swapped registers that legalizing moved, for the ECO'd slice's [frozen] table, which fails an
# excepted name that matches no change: which of the four move depends on the slice they land in.
# Only the swapped registers are unlocked here, so no other cell can be among them.
set except_file [open $report_dir/frozen_except.toml w]
puts $except_file "# Generated by flow/eco/scan_eco.tcl: the swapped registers that legalizing moved"
puts $except_file "\[frozen\]"
puts $except_file "except = \[[join [lmap name $moved_names { format {"%s"} $name }] {, }]\]"
close $except_file
set summary [open $report_dir/summary.rpt w]
puts $summary [format "cells_swapped %d" [dict size $start_locations]]
puts $summary [format "cells_moved %d" $moved]
puts $summary [format "cells_added %d" [llength $new_cells]]
puts $summary [format "nets_routed %d" [dict size $rerouted]]
puts $summary [format "antenna_violations %d" $antenna_violations]
dict for {chain order} $chains {
    puts $summary [format "chain_%d_flops %d" $chain [llength $order]]
}
set worst 0
foreach mode {func shift} {
    read_sdc constraints/rse_slice.$mode.sdc
    set_propagated_clock [all_clocks]
    foreach corner $corner_names {
        report_checks -corner $corner -path_delay max -group_path_count 5 -digits 1 > $report_dir/setup_${mode}_$corner.rpt
        report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 > $report_dir/hold_${mode}_$corner.rpt
        foreach side {max min} name {setup hold} {
            set path [lindex [find_timing_paths -corner $corner -path_delay $side -sort_by_slack] 0]
            set slack [sta::time_sta_ui [$path slack]]
            puts $summary [format "%s_%s_wns_%s_ps %.1f" $mode $name $corner $slack]
            if {$slack < $worst} { set worst $slack }
        }
        if {$mode eq "shift"} {
            set changed [lmap si [checked_pins] { slack_ps [pin_of $si] $corner min }]
            puts $summary [format "shift_hold_new_hops_%s_ps %.1f" $corner [tcl::mathfunc::min {*}$changed]]
        } else {
            set changed [lmap flop $scan_flops { slack_ps [get_pins [plain [$flop getName]]/D] $corner min }]
            puts $summary [format "func_hold_swapped_flops_%s_ps %.1f" $corner [tcl::mathfunc::min {*}$changed]]
        }
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
close $summary

# SI pins of the new hops, which flat timing reports in every slice copy
set hop_channel [open $report_dir/new_hops.txt w]
foreach si [lsort -unique [checked_pins]] {
    puts $hop_channel "[plain [[$si getInst] getName]]/SI"
}
close $hop_channel
if {$worst < 0} {
    error "scan_eco: timing misses by [format %.1f [expr {-$worst}]] ps, see $report_dir/summary.rpt"
}
