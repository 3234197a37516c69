# Descending and signed digit: ECO on the frozen routed slice

set lib_corners {SS FF}
set ::clock_tree_built 1
source flow/slice/libraries.tcl
source tools/layout_hooks.tcl

set start $env(ECO_START)
set build $env(ECO_BUILD)
set report_dir $build/final
file mkdir $report_dir

read_db $start
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Queries

# Instance and net names without the database's escapes
proc plain {name} {
    string map {\\ {}} $name
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc location_of {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    list $x $y
}

# The net at the head of a chain of buffers and inverters, and the parity of inversions on the way
proc source_of {net} {
    set inversions 0
    while {[set driver [driver_of $net]] ne ""} {
        set master_name [[[$driver getInst] getMaster] getName]
        if {![regexp {^(BUF|HB|INV)} $master_name]} break
        if {[string match INV* $master_name]} { incr inversions }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    list $net [expr {$inversions % 2}]
}

# Every copy that buffers and inverters make of a net: {net parity}
proc copies_of {net {parity 0}} {
    set found [list [list $net $parity]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB|INV)} $master_name]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        set step [string match INV* $master_name]
        set found [concat $found [copies_of $output [expr {($parity + $step) % 2}]]]
    }
    return $found
}

# The copy of a given parity whose driver lies nearest to a point
proc nearest_copy {net parity x y} {
    set best ""
    foreach copy [copies_of $net] {
        lassign $copy candidate candidate_parity
        if {$candidate_parity != $parity} continue
        lassign [location_of [driver_of $candidate]] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no copy of [$net getName] with parity $parity" }
    return $best
}

# Registers whose plain name matches a pattern; the pattern's first group gives the key
proc registers {pattern} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [plain [$inst getName]] -> key]} { dict set found $key $inst }
    }
    return $found
}

# A cell output's Liberty function as a Tcl expression over value(PIN)
proc cell_function {master_name pin_name} {
    set function ""
    foreach lib_pin [get_lib_pins -of_objects [lindex [get_lib_cells */$master_name] 0]] {
        if {[get_full_name $lib_pin] eq $pin_name} { set function [get_property $lib_pin function] }
    }
    if {$function eq "" || [regexp {[^A-Za-z0-9_!*+^() ]} $function]} {
        error "eco: cannot read the function of $master_name/$pin_name: '$function'"
    }
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} [string map {* & + |} $function] {$value(&)} expression
    return $expression
}

proc evaluate {expression values} {
    array set value $values
    expr $expression
}

# Select value at which the cell in front of a register's D keeps the register. Every input that
# comes neither from the select nor from the register itself is taken as free, and the proof
# covers all of their values: at one select value D equals the register, at the other D does not
# read the register. The register's QN is its inverted state.
proc hold_value {flop select} {
    set output [driver_of [[$flop findITerm D] getNet]]
    set mux [$output getInst]
    set master_name [[$mux getMaster] getName]
    set expression [cell_function $master_name [[$output getMTerm] getName]]
    set state_net [[$flop findITerm QN] getNet]
    set tied {}
    set free {}
    foreach iterm [$mux getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        lassign [source_of [$iterm getNet]] net parity
        if {$net eq $select} {
            lappend tied $pin select $parity
        } elseif {$net eq $state_net} {
            lappend tied $pin state [expr {1 - $parity}]
        } else {
            lappend free $pin
        }
    }
    if {[lsearch -exact $tied select] < 0 || [lsearch -exact $tied state] < 0} {
        error "eco: [plain [$mux getName]] ($master_name) is no hold mux of [plain [$flop getName]]"
    }
    foreach select_value {0 1} {
        set keeps 1
        set ignores 1
        for {set word 0} {$word < (1 << [llength $free])} {incr word} {
            set outputs {}
            foreach state {0 1} {
                set values {}
                foreach {pin kind parity} $tied {
                    set source [expr {$kind eq "select" ? $select_value : $state}]
                    lappend values $pin [expr {$source ^ $parity}]
                }
                set bit 0
                foreach pin $free {
                    lappend values $pin [expr {($word >> $bit) & 1}]
                    incr bit
                }
                set value [evaluate $expression $values]
                if {$value != $state} { set keeps 0 }
                lappend outputs $value
            }
            if {[lindex $outputs 0] != [lindex $outputs 1]} { set ignores 0 }
        }
        dict set proof $select_value [list $keeps $ignores]
    }
    foreach select_value {0 1} {
        set keeps [lindex [dict get $proof $select_value] 0]
        set ignores [lindex [dict get $proof [expr {1 - $select_value}]] 1]
        if {$keeps && $ignores} { return $select_value }
    }
    error "eco: [plain [$mux getName]] ($master_name) in front of [plain [$flop getName]] is no hold mux"
}

# Digit registers and the load of each lane
set digit_index_flops [registers {^ctl_digit_q\[(\d)\]}]
if {[dict size $digit_index_flops] != 2} { error "eco: ctl_digit_q has [dict size $digit_index_flops] registers" }

set spare_masters {
    XOR2x1_ASAP7_75t_R 9
    XNOR2x1_ASAP7_75t_R 2
    AND2x2_ASAP7_75t_R 4
    INVx1_ASAP7_75t_R 2
}

set lanes {}
foreach lane {0 1} {
    set digits [registers "^lane\\\[$lane\\\]\\.u_lane\\.u_counter\\.r0_digit\\\[(\\d+)\\\]"]
    set rows [registers "^lane\\\[$lane\\\]\\.u_lane\\.u_counter\\.r0_row\\\[(\\d+)\\\]"]
    if {[dict size $digits] != 8 || [dict size $rows] != 12} {
        error "eco: lane $lane has [dict size $digits] r0_digit and [dict size $rows] r0_row registers"
    }

    # The select is the one source that every hold mux of r0_digit and r0_row reads, the registers'
    # own outputs aside.
    set common {}
    set first 1
    foreach flop [concat [dict values $digits] [dict values $rows]] {
        set mux [[driver_of [[$flop findITerm D] getNet]] getInst]
        set state_net [[$flop findITerm QN] getNet]
        set sources {}
        foreach iterm [$mux getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [lindex [source_of [$iterm getNet]] 0]
            if {$net ne $state_net && $net ni $sources} { lappend sources $net }
        }
        if {$first} {
            set common $sources
            set first 0
        } else {
            set kept {}
            foreach net $common {
                if {$net in $sources} { lappend kept $net }
            }
            set common $kept
        }
    }
    if {[llength $common] != 1} {
        error "eco: lane $lane: the hold muxes share [llength $common] sources, not one"
    }
    set select [lindex $common 0]
    set hold_values {}
    foreach flop [concat [dict values $digits] [dict values $rows]] {
        lappend hold_values [hold_value $flop $select]
    }
    if {[llength [lsort -unique $hold_values]] != 1} {
        error "eco: lane $lane: the hold muxes disagree on the select's polarity"
    }
    set hold [lindex $hold_values 0]
    set select_driver [plain [[[driver_of $select] getInst] getName]]

    # Spares of the lane, each still on its tie
    set spares {}
    foreach inst [$block getInsts] {
        if {![regexp "^spare_lane${lane}_(\\d+)\$" [plain [$inst getName]] -> index]} continue
        set tied 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ![string match spare_lane*_low [[$iterm getNet] getName]]} { set tied 0 }
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set tied 0 }
        }
        if {$tied} { dict lappend spares [[$inst getMaster] getName] [list $index $inst] }
    }
    set spare_x 0
    set spare_y 0
    set spare_count 0
    dict for {master_name entries} $spares {
        dict set spares $master_name [lmap entry [lsort -integer -index 0 $entries] { lindex $entry 1 }]
        foreach inst [dict get $spares $master_name] {
            lassign [$inst getLocation] x y
            incr spare_x $x
            incr spare_y $y
            incr spare_count
        }
    }
    dict for {master_name count} $spare_masters {
        if {![dict exists $spares $master_name] || [llength [dict get $spares $master_name]] < $count} {
            error "eco: lane $lane lacks free spares of $master_name"
        }
    }
    set spare_x [expr {$spare_x / $spare_count}]
    set spare_y [expr {$spare_y / $spare_count}]

    # The load is the copy of the select that is high while the register loads.
    set load [nearest_copy $select $hold $spare_x $spare_y]
    puts [format "eco: lane %d loads r0_digit and r0_row when %s (from %s) is %d; load net %s" \
        $lane [$select getName] $select_driver [expr {1 - $hold}] [$load getName]]

    # Digit index as held by ctl_digit_q's QN, inverted like the new registers' QN
    set index_nets {}
    dict for {bit flop} $digit_index_flops {
        lappend index_nets [nearest_copy [[$flop findITerm QN] getNet] 0 $spare_x $spare_y]
    }
    puts "eco: lane $lane reads the inverted digit index from [lmap net $index_nets { $net getName }]"

    dict set lanes $lane [dict create digits $digits load $load index_nets $index_nets spares $spares]
}

# Edits
# Fillers go for the new cells and come back at the end. The global router follows every edit
# from here on and routes the touched nets again at the end of the session.
remove_fillers
global_route -start_incremental

set touched {}
set rerouted {}
set new_cells {}
set new_registers {}
set flips {}

proc touch {net} {
    global touched
    if {$net ne "NULL" && $net ne ""} { dict set touched [$net getName] $net }
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

proc new_net {name} {
    global block
    if {[$block findNet $name] ne "NULL"} { error "eco: net $name already exists" }
    odb::dbNet_create $block $name
}

proc new_cell {master_name name x y} {
    global db block new_cells
    if {[$block findInst $name] ne "NULL"} { error "eco: instance $name already exists" }
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
    return $inst
}

proc take_spare {lane master_name} {
    global lanes
    set list [dict get $lanes $lane spares $master_name]
    set inst [lindex $list 0]
    dict set lanes $lane spares $master_name [lrange $list 1 end]
    $inst setDoNotTouch 0
    return $inst
}

# Registers of ctl_flags and ctl_digits
# Synthesis of the frozen RTL dropped them as unread. They take the names that synthesis of the
# changed RTL gives them, and sit beside ctl_digit_q on its clock leaf.
set anchor_x 0
set anchor_y 0
dict for {bit flop} $digit_index_flops {
    lassign [$flop getLocation] x y
    incr anchor_x [expr {$x / 2}]
    incr anchor_y [expr {$y / 2}]
}
set clock_leaf [[[lindex [dict values $digit_index_flops] 0] findITerm CLK] getNet]
set core [$block getCoreArea]

set inverted_inputs {}
foreach port {ctl_flags ctl_digits} {
    foreach bit {0 1} {
        set bterm [$block findBTerm "$port\[$bit\]"]
        set port_net [$bterm getNet]
        if {[llength [$port_net getITerms]] > 0} { error "eco: $port\[$bit\] already has loads" }
        set box [$bterm getBBox]
        set buffer [new_cell HB1xp67_ASAP7_75t_R eco_input_${port}_$bit \
            [expr {([$box xMin] + [$box xMax]) / 2}] [$core yMin]]
        set buffered [new_net eco_${port}_$bit]
        connect $buffer A $port_net
        connect $buffer Y $buffered

        set flop [new_cell DFFHQNx1_ASAP7_75t_R [format {%s_q\[%d\]$_DFF_P_} $port $bit] $anchor_x $anchor_y]
        set inverted [new_net eco_${port}_q_n_$bit]
        connect $flop CLK $clock_leaf
        connect $flop D $buffered
        connect $flop QN $inverted
        lappend new_registers $flop
        dict set inverted_inputs $port $bit $inverted
    }
}

# Gates of each lane, all of them spares
# Each digit bit gets D' = D ^ (flip & load), so a loaded digit is flipped and a held one stays:
# flip is desc for bits 0 to 6 and desc ^ (signed & (digit_index == digit_count)) for bit 7.
foreach lane {0 1} {
    set load [dict get $lanes $lane load]
    lassign [dict get $lanes $lane index_nets] index_n0 index_n1
    set prefix eco_lane$lane

    foreach name {desc signed equal_0 equal_1 equal sign_flip top desc_loaded top_loaded} {
        set signal($name) [new_net ${prefix}_$name]
    }

    set gate [take_spare $lane INVx1_ASAP7_75t_R]
    connect $gate A [dict get $inverted_inputs ctl_flags 0]
    connect $gate Y $signal(desc)
    set gate [take_spare $lane INVx1_ASAP7_75t_R]
    connect $gate A [dict get $inverted_inputs ctl_flags 1]
    connect $gate Y $signal(signed)

    # Both sides of each comparison are inverted, which an XNOR ignores.
    set gate [take_spare $lane XNOR2x1_ASAP7_75t_R]
    connect $gate A $index_n0
    connect $gate B [dict get $inverted_inputs ctl_digits 0]
    connect $gate Y $signal(equal_0)
    set gate [take_spare $lane XNOR2x1_ASAP7_75t_R]
    connect $gate A $index_n1
    connect $gate B [dict get $inverted_inputs ctl_digits 1]
    connect $gate Y $signal(equal_1)

    set gate [take_spare $lane AND2x2_ASAP7_75t_R]
    connect $gate A $signal(equal_0)
    connect $gate B $signal(equal_1)
    connect $gate Y $signal(equal)
    set gate [take_spare $lane AND2x2_ASAP7_75t_R]
    connect $gate A $signal(signed)
    connect $gate B $signal(equal)
    connect $gate Y $signal(sign_flip)
    set gate [take_spare $lane AND2x2_ASAP7_75t_R]
    connect $gate A $signal(desc)
    connect $gate B $load
    connect $gate Y $signal(desc_loaded)

    set gate [take_spare $lane XOR2x1_ASAP7_75t_R]
    connect $gate A $signal(desc)
    connect $gate B $signal(sign_flip)
    connect $gate Y $signal(top)
    set gate [take_spare $lane AND2x2_ASAP7_75t_R]
    connect $gate A $signal(top)
    connect $gate B $load
    connect $gate Y $signal(top_loaded)

    dict for {bit flop} [dict get $lanes $lane digits] {
        set d [[$flop findITerm D] getNet]
        set flipped [new_net ${prefix}_digit_$bit]
        set gate [take_spare $lane XOR2x1_ASAP7_75t_R]
        connect $gate A $d
        connect $gate B [expr {$bit == 7 ? $signal(top_loaded) : $signal(desc_loaded)}]
        connect $gate Y $flipped
        connect $flop D $flipped
        dict set flips $lane $bit [list $flop $gate]
    }
}
global_connect

# Placement of the new cells, every other cell locked where it stands
proc place_new_cells {} {
    global block new_cells
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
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
    global touched rerouted new_cells
    foreach inst $new_cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} { touch [$iterm getNet] }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    set rerouted [dict merge $rerouted $touched]
    puts "eco: [dict size $touched] nets routed again"
    global_route -end_incremental
}

proc slack_ps {pin corner side} {
    set path [lindex [find_timing_paths -to $pin -corner $corner -path_delay $side] 0]
    sta::time_sta_ui [$path slack]
}

place_new_cells
route_touched

# Repair of the changed paths on global routes
# The new registers take their ports straight through a buffer, so hold at the fast corner is
# short by a few ps and gets a hold buffer. A flipped digit bit whose spare lies far from its
# register misses the digit path's 50 ps margin (the specification's), mostly because a small
# mux cell drives the detour; a buffer beside the mux takes that load. Hold is held to the flow's
# hold margin ($hold_margin, set with the slice's libraries).
set setup_margin 50
estimate_parasitics -global_routing
read_sdc $sdc_file
set_propagated_clock [all_clocks]
for {set round 1} {$round <= 3} {incr round} {
    set repairs {}
    foreach flop $new_registers {
        set pin [get_pins [plain [$flop getName]]/D]
        foreach corner $corner_names {
            set slack [slack_ps $pin $corner min]
            puts [format "eco: round %d hold %s %s %.1f ps" $round $corner [get_full_name $pin] $slack]
            if {$slack < $hold_margin} {
                regexp {^(\w+)_q\[(\d)\]} [plain [$flop getName]] -> port bit
                # A second round's buffer on the same bit takes the round in its name.
                set suffix [expr {$round == 1 ? "" : "_r$round"}]
                dict set repairs [[$flop findITerm D] getNet] [list $flop HB2xp67_ASAP7_75t_R eco_hold_${port}_$bit$suffix]
            }
        }
    }
    dict for {lane bits} $flips {
        dict for {bit pair} $bits {
            lassign $pair flop gate
            set slack [slack_ps [get_pins [plain [$flop getName]]/D] ss max]
            puts [format "eco: round %d setup lane %d bit %d %.1f ps" $round $lane $bit $slack]
            if {$slack < $setup_margin} {
                set mux_net [[$gate findITerm A] getNet]
                set mux_driver [driver_of $mux_net]
                if {![string match BUF* [[[$mux_driver getInst] getMaster] getName]]} {
                    set suffix [expr {$round == 1 ? "" : "_r$round"}]
                    dict set repairs $mux_net [list [$mux_driver getInst] BUFx4_ASAP7_75t_R eco_drive_lane${lane}_digit_$bit$suffix]
                }
            }
        }
    }
    if {[dict size $repairs] == 0} break

    global_route -start_incremental
    set touched {}
    dict for {net repair} $repairs {
        lassign $repair near master_name name
        lassign [$near getLocation] x y
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { set load $iterm }
        }
        insert_buffer -net [$net getName] -buffer_cell $master_name -location $location -buffer_name $name -net_name $name
        set buffer [[driver_of [$load getNet]] getInst]
        $buffer rename $name
        [[$buffer findITerm A] getNet] rename ${name}_in
        lappend new_cells $buffer
        touch [[$buffer findITerm A] getNet]
        touch [[$buffer findITerm Y] getNet]
        puts "eco: round $round $master_name $name from [[[$buffer findITerm A] getNet] getName] to [[[$buffer findITerm Y] getNet] getName]"
    }
    global_connect
    place_new_cells
    route_touched
    estimate_parasitics -global_routing
}

foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts [format "eco: new cell %s %s at (%.3f, %.3f) um" [plain [$inst getName]] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Detailed routing
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1

set drc_channel [open $report_dir/eco_drc.rpt]
set violations [regexp -all {violation type} [read $drc_channel]]
close $drc_channel
lassign [hook_routing_faults] markers faults
if {$violations > 0 || $markers > 0 || $faults > 0} {
    write_db $report_dir/eco_with_violations.odb
    error "eco: $violations router violations, $markers markers and $faults wiring faults left"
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

# Timing at SS and FF on extracted parasitics
# The database is written before extraction, which would drop the router's patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $report_dir/rse_slice.spef
read_spef $report_dir/rse_slice.spef
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set summary [open $report_dir/summary.rpt w]
puts $summary [format "cells_added %d" [llength $new_cells]]
puts $summary [format "nets_routed %d" [dict size $rerouted]]
puts $summary [format "antenna_violations %d" $antenna_violations]
set worst 0
foreach corner $corner_names {
    report_checks -corner $corner -path_delay max -group_path_count 5 -digits 1 > $report_dir/setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 > $report_dir/hold_$corner.rpt
    foreach side {max min} name {setup hold} {
        set path [lindex [find_timing_paths -corner $corner -path_delay $side -sort_by_slack] 0]
        set slack [sta::time_sta_ui [$path slack]]
        puts $summary [format "%s_wns_%s_ps %.1f" $name $corner $slack]
        if {$slack < $worst} { set worst $slack }
    }
    set changed {}
    foreach flop $new_registers {
        lappend changed [slack_ps [get_pins [plain [$flop getName]]/D] $corner min]
    }
    puts $summary [format "hold_new_registers_%s_ps %.1f" $corner [tcl::mathfunc::min {*}$changed]]
    set changed {}
    dict for {lane bits} $flips {
        dict for {bit pair} $bits {
            lappend changed [slack_ps [get_pins [plain [[lindex $pair 0] getName]]/D] $corner max]
        }
    }
    puts $summary [format "setup_digit_%s_ps %.1f" $corner [tcl::mathfunc::min {*}$changed]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
close $summary
if {$worst < 0} {
    error "eco: timing misses by [format %.1f [expr {-$worst}]] ps, see $report_dir/summary.rpt"
}
