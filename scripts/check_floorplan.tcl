# Holds the placed slice to its floorplan and scan targets

set_thread_count 4

set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeregfile_64x64.lef

set slice_build build/rse_slice
if {[info exists env(SLICE_BUILD)]} { set slice_build $env(SLICE_BUILD) }
set database $slice_build/repair/repair.odb
if {[info exists env(CHECK_DATABASE)]} { set database $env(CHECK_DATABASE) }
read_db $database

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults {}

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc fault {text} {
    global faults
    lappend faults $text
}

# Utilization
# Cells, taps and macros over the core. The placed slice must leave room for the clock tree and
# the SRAM hold buffers and still end near 54%, so the placement is held between 48% and 56%.
set used_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used_area [expr {$used_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $used_area / $core_area}]
if {$utilization < 48.0 || $utilization > 56.0} {
    fault [format "utilization %.1f%% is outside 48%% to 56%%" $utilization]
}

# Macro count, tier and orientation
# Macros are stacked down from the north edge of the core. Left stacks are mirrored (MY) with their
# pins on the east side, right stacks are R0 with pins on the west, and a pin edge must face a
# channel free of macros.
set channel_width 5.0
set stack_gap [expr {round(1.0 * $dbu)}]
if {[llength $macros] != 14} {
    fault "[llength $macros] macros, expected 14"
}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    set orientation [$macro getOrient]
    if {$orientation ni {R0 MY}} {
        fault "$name is $orientation, expected R0 or MY"
        continue
    }
    set stacked [expr {[$core yMax] - [$box yMax] <= $stack_gap}]
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $macro && [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] &&
            [$other_box yMin] >= [$box yMax] && [$other_box yMin] - [$box yMax] <= $stack_gap} {
            set stacked 1
        }
    }
    if {!$stacked} {
        fault "$name is neither at the north edge of the core nor under another macro"
    }
    if {$orientation eq "MY"} {
        set channel [list [$box xMax] [$box yMin] [expr {[$box xMax] + round($channel_width * $dbu)}] [$box yMax]]
    } else {
        set channel [list [expr {[$box xMin] - round($channel_width * $dbu)}] [$box yMin] [$box xMin] [$box yMax]]
    }
    lassign $channel channel_left channel_bottom channel_right channel_top
    if {$channel_left < [$core xMin] || $channel_right > [$core xMax]} {
        fault "$name has its pin edge against the core boundary"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set other_box [$other getBBox]
        if {[$other_box xMin] < $channel_right && $channel_left < [$other_box xMax] &&
            [$other_box yMin] < $channel_top && $channel_bottom < [$other_box yMax]} {
            fault "$name faces [$other getName] across less than $channel_width um"
        }
    }
}

# Macro keep-out
# Rows stop 1 um short of each macro; no cell may stand inside that margin.
set halo [expr {round(1.0 * $dbu)}]
set intruders 0
foreach macro $macros {
    set box [$macro getBBox]
    set left [expr {[$box xMin] - $halo}]
    set bottom [expr {[$box yMin] - $halo}]
    set right [expr {[$box xMax] + $halo}]
    set top [expr {[$box yMax] + $halo}]
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMin] < $right && $left < [$cell_box xMax] &&
            [$cell_box yMin] < $top && $bottom < [$cell_box yMax]} {
            incr intruders
            if {$intruders <= 5} { fault "[$cell getName] lies inside the keep-out of [$macro getName]" }
        }
    }
}
if {$intruders > 5} { fault "[expr {$intruders - 5}] more cells inside macro keep-outs" }

# Pins
# Every signal pin lies on the south edge of the die, on a vertical layer.
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$box yMin] != [$die yMin]} {
                fault [format "pin %s is not on the south edge (at %.3f, %.3f um)" [$bterm getName] \
                    [microns [$box xMin]] [microns [$box yMin]]]
            }
            if {[$layer getDirection] ne "VERTICAL"} {
                fault "pin [$bterm getName] is on [$layer getName], which is not vertical"
            }
        }
    }
}
if {$signal_pins == 0} { fault "no signal pins" }

# Routing layers
# Signals stop at M6, and the supply pins are the M6 straps.
set top_layer [$tech findLayer M6]
set top_level [$top_layer getRoutingLevel]
set max_level [$block getMaxRoutingLayer]
if {$max_level != $top_level} {
    fault "the top routing layer is level $max_level, expected M6 (level $top_level)"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                fault "pin [$bterm getName] is on [$layer getName], above M6"
            }
            if {[$bterm getSigType] in {POWER GROUND} && [$layer getName] ne "M6"} {
                fault "supply pin [$bterm getName] is on [$layer getName], expected M6"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                fault "supply net [$net getName] has a wire on [$layer getName]"
                break
            }
        }
    }
}

# Scan flops
# Chains are stitched later, but every flop must already be a scan flop.
set flops 0
set scan_flops 0
foreach cell $cells {
    set master_name [[$cell getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master_name]} { incr flops }
    if {[regexp {^SDF} $master_name]} { incr scan_flops }
}
if {$flops == 0 || $scan_flops != $flops} {
    fault "$scan_flops of $flops flops are scan flops"
}

puts [format "check_floorplan: %s, utilization %.1f%%, %d macros, %d signal pins, %d of %d flops scan" \
    $database $utilization [llength $macros] $signal_pins $scan_flops $flops]
if {[llength $faults] > 0} {
    foreach text $faults { puts "check_floorplan: FAIL $text" }
    error "check_floorplan: [llength $faults] faults"
}
puts "check_floorplan: PASS"
