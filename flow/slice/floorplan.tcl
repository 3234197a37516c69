# Slice floorplan: outline, macros and pins

source flow/slice/libraries.tcl

read_verilog $build/synth/rse_slice.v
link_design rse_slice
read_sdc constraints/rse_slice.func.sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width 0.054
set row_height 0.270

# Outline
# The width is the slice's share of the engine's row of slices and carries every port on the south edge.
# The height is sized for 54% at the final layout: synthesis area grows by the scan swap, hold buffers
# on the SRAM inputs, repair, the clock tree and the taps. The growth is that of this flow's final
# layout, 3,317 um2 of cells and taps from 2,482 um2 after synthesis (run R13).
set die_width 94.0
set die_margin 1.08
set target_utilization 0.54
set placed_growth 1.336

set macros {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set core_width [expr {floor(($die_width - 2 * $die_margin) / $site_width) * $site_width}]
set core_height [expr {($macro_area + $placed_growth * $cell_area) / ($target_utilization * $core_width)}]

# Two tiers of 42 um macros, and a band of at least 30 um for the lanes below them
set core_height [expr {max($core_height, 2 * 42.0 + 30.0)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $die_margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, macros %.1f um2" \
    $die_width $die_height $core_width $core_height $cell_area $macro_area]

# Routing layers
set_routing_layers -signal M2-M6 -clock M4-M6

# Macro columns
# The core is split into four columns. Each column holds a pair of macro stacks whose pin edges face
# one vertical channel, so the macro pins reach the lanes below without crossing another macro.
# Left stacks are mirrored (MY) to put their pins on the east side.
set channel_width 6.0
set m4_pitch 0.048
set column_pitch [expr {$core_width / 4}]
set core_left $die_margin
set core_top [expr {$die_margin + $core_height}]

proc place_in_column {inst column side top} {
    global core_left column_pitch channel_width site_width m4_pitch
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDefUnits]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set channel_center [expr {$core_left + ($column + 0.5) * $column_pitch}]
    if {$side eq "left"} {
        set x [expr {$channel_center - $channel_width / 2 - $width}]
        set orientation MY
    } else {
        set x [expr {$channel_center + $channel_width / 2}]
        set orientation R0
    }
    set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
    # The macro pins sit 12 nm above a multiple of the M4 pitch in the LEF, so an origin on that
    # pitch puts every pin on an M4 track, which the router needs to reach it.
    set y [expr {floor(($top - $height) / $m4_pitch) * $m4_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    return $y
}

# Macros are told apart by their instance paths, sorted so that index 0 is macro 0.
proc macros_like {pattern {except {}}} {
    global macros
    set found {}
    foreach inst $macros {
        set name [$inst getName]
        if {[regexp -nocase $pattern $name] && $inst ni $except} { dict set found $name $inst }
    }
    return [lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }]
}

set permutation_macros [macros_like {perm}]
set counter_macros [macros_like {count|cnt|_rf} $permutation_macros]
set key_banks [macros_like {key|bank} [concat $permutation_macros $counter_macros]]
if {[llength $permutation_macros] != 8 || [llength $key_banks] != 4 || [llength $counter_macros] != 2} {
    error "floorplan: expected 8 permutation macros, 4 key banks and 2 counter macros, found\
        [llength $permutation_macros], [llength $key_banks] and [llength $counter_macros]"
}

# North tier: the permutation macros, two to a column
set column 0
set tier_top $core_top
foreach {left right} $permutation_macros {
    set tier_top [expr {min($tier_top, [place_in_column $left $column left $core_top])}]
    set tier_top [expr {min($tier_top, [place_in_column $right $column right $core_top])}]
    incr column
}

# South tier: key banks in the outer columns, counters in the two middle columns next to the lanes
# The tiers stand half a micron apart, because the macros' M4 rails along their edges would
# otherwise break the M4 spacing rule.
set tier_top [expr {$tier_top - 0.48}]
place_in_column [lindex $key_banks 0] 0 left $tier_top
place_in_column [lindex $key_banks 1] 0 right $tier_top
place_in_column [lindex $counter_macros 0] 1 left $tier_top
place_in_column [lindex $counter_macros 1] 2 right $tier_top
place_in_column [lindex $key_banks 2] 3 left $tier_top
place_in_column [lindex $key_banks 3] 3 right $tier_top

# Pins
# Every port lies on the south edge, on M5 alone, and each interface holds one stretch of it in
# proportion to its pin count. West to east in the unmirrored slice the order runs from the
# sequencer's and the prefix sum's ports to those of the crossbars, with kb_ last. The engine mirrors
# its two eastern slices, so in every copy kb_, ret_, req_ and sct_ face the hub in the middle of the
# band, and the return steering of each slice sits right under its kb_rdata pins. A single pin layer
# lets the plain and the mirrored copies both sit with every pin on the top's tracks.
set pin_order {ctl_ rst_n scan_ cnt_ out_ pb_ sct_ req_ ret_ kb_}
set edge_margin 1.0
set pin_groups {}
set pin_total 0
foreach prefix $pin_order {
    set names [lsort -dictionary [lmap port [get_ports -quiet ${prefix}*] { get_full_name $port }]]
    if {[llength $names] == 0} {
        error "floorplan: no ports for the pin group $prefix"
    }
    lappend pin_groups $names
    incr pin_total [llength $names]
}

set edge_start $edge_margin
set edge_span [expr {$die_width - 2 * $edge_margin}]
foreach names $pin_groups {
    set edge_end [expr {$edge_start + $edge_span * [llength $names] / $pin_total}]
    set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" $edge_start $edge_end]
    set edge_start $edge_end
}

# The clock pin takes the middle of the edge, where the top's tree meets every slice alike.
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M5 \
    -exclude top:* -exclude left:* -exclude right:*

save_stage floorplan
