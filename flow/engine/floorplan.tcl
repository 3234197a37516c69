# Engine floorplan: outline, slices, staging macros, pins and placement regions

source flow/engine/libraries.tcl

read_verilog $build/synth/rse_engine.v
link_design rse_engine
read_sdc constraints/rse_engine.func.sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width 0.054
set row_height 0.270

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc to_dbu {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

set slices [lmap index {0 1 2 3} { $block findInst u_slice$index }]
if {"NULL" in $slices} {
    error "floorplan: the netlist lacks one of u_slice0 to u_slice3"
}
set staging_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} { dict set staging_macros [$inst getName] $inst }
}
set staging_macros [lmap name [lsort -dictionary [dict keys $staging_macros]] { dict get $staging_macros $name }]
if {[llength $staging_macros] != 2} {
    error "floorplan: expected 2 staging macros, found [llength $staging_macros]"
}

set slice_master [[lindex $slices 0] getMaster]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set staging_master [[lindex $staging_macros 0] getMaster]
set staging_width [microns [$staging_master getWidth]]
set staging_height [microns [$staging_master getHeight]]

# Outline
# The slices fill the north edge in one row, and the band under them holds the top's logic. The staging
# stack stands at the west end with a channel for its pin edge, which also takes its hold buffers.
# The allowance takes up the snapping of the slice origins to the tracks.
set die_margin 1.08
# The slices stand twelve M7 strap pitches apart, so that the engine's M7 straps cross every slice at
# the same place (see the power grid), which leaves channels of 9.72 um.
set slice_pitch 103.68
set staging_channel 15.0
set band_height 60.0
set snap_allowance 2.0
set core_width [expr {$staging_width + $staging_channel + 3 * $slice_pitch + $slice_width + $snap_allowance}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil(($slice_height + $band_height) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

set_routing_layers -signal M2-M7 -clock M4-M7

# Slices
# West to east along the north edge. The two eastern copies are mirrored (MY), so that every slice
# turns its crossbar ports towards the hub. Each origin is chosen so that the slice's M5 pins fall on
# the top's M5 tracks, whichever way the slice faces.
set core_left $die_margin
set core_bottom $die_margin
set core_right [expr {$die_margin + $core_width}]
set core_top [expr {$die_margin + $core_height}]
set band_top [expr {$core_top - $slice_height}]
set track_pitch [to_dbu 0.048]
set track_offset [to_dbu 0.012]
# Eight sites (0.432 um) is the least step that is whole in both sites and M5 tracks.
set site_step [to_dbu [expr {$site_width * 8}]]

set first_x [to_dbu [expr {$core_left + $staging_width + $staging_channel}]]
set first_x [expr {(($first_x + $site_step - 1) / $site_step) * $site_step}]
foreach slice $slices index {0 1 2 3} {
    set x_dbu [expr {$first_x + $index * [to_dbu $slice_pitch]}]
    if {$index < 2} {
        set orientation R0
    } else {
        set orientation MY
        set residue [expr {(2 * $track_offset - [$slice_master getWidth]) % $track_pitch}]
        set x_dbu [expr {$x_dbu + (($residue - $x_dbu) % $track_pitch)}]
    }
    place_macro -macro_name [$slice getName] -location [list [microns $x_dbu] $band_top] \
        -orientation $orientation -exact
    $slice setPlacementStatus FIRM
}

# Channels between the slices
# Left open, the channels fill with logic whose wires crowd the channel mouths at the top of the
# band, where global routing overflowed. A soft blockage keeps global placement out of them and
# still lets repair put a buffer there.
foreach left [lrange $slices 0 end-1] right [lrange $slices 1 end] {
    set blockage [odb::dbBlockage_create $block [[$left getBBox] xMax] [to_dbu $band_top] \
        [[$right getBBox] xMin] [to_dbu $core_top]]
    $blockage setSoft
}

# Staging macros
# Stacked down from the north edge at the west end, mirrored so that their pins face east. Their
# origins sit on a 2.16 um grid, which puts the M4 pins on the M4 tracks and on the row grid.
set macro_grid 2.16
set y $core_top
foreach macro $staging_macros {
    set y [expr {floor(($y - $staging_height) / $macro_grid) * $macro_grid}]
    place_macro -macro_name [$macro getName] -location [list $core_left $y] -orientation MY -exact
    $macro setPlacementStatus FIRM
    set y [expr {$y - 1.0}]
}
set staging_bottom [microns [[[lindex $staging_macros end] getBBox] yMin]]

# Pins
# The column stream enters on the west edge below the staging stack and the permutation leaves on the
# east edge beside the band. APB and scan are on the south edge, with clk in its middle.
proc port_names {patterns} {
    return [lsort -dictionary [lmap port [get_ports $patterns] { get_full_name $port }]]
}

set mid_x [expr {$die_width / 2}]
place_pin -pin_name clk -layer M5 -location [list $mid_x 0] -force_to_die_boundary

set_io_pin_constraint -pin_names [port_names col_*] -region [format "left:2-%.2f" [expr {$staging_bottom - 2}]]
set_io_pin_constraint -pin_names [port_names perm_*] -region [format "right:2-%.2f" [expr {$band_top - 2}]]
set_io_pin_constraint -pin_names [port_names {apb_* pclk presetn scan_in[20] scan_out[20]}] \
    -region [format "bottom:2-%.2f" [expr {$core_left + $staging_width + $staging_channel}]]
set_io_pin_constraint -pin_names [port_names {rst_n scan_en}] \
    -region [format "bottom:%.2f-%.2f" [expr {$mid_x - 10}] [expr {$mid_x + 10}]]

# Each slice's chains enter and leave right under it, and the top's own chains near the middle.
foreach slice $slices index {0 1 2 3} {
    set box [$slice getBBox]
    set chains {}
    for {set chain [expr {4 * $index}]} {$chain < 4 * $index + 4} {incr chain} {
        lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    set_io_pin_constraint -pin_names [port_names $chains] \
        -region [format "bottom:%.2f-%.2f" [microns [$box xMin]] [microns [$box xMax]]]
}
set chains {}
for {set chain 16} {$chain < 20} {incr chain} {
    lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -pin_names [port_names $chains] \
    -region [format "bottom:%.2f-%.2f" [expr {$mid_x + 10}] [expr {$mid_x + 30}]]

place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -corner_avoidance 2

# Fences
# The return steering of each slice is fenced in a strip under that slice's kb_rdata and ret_ pins,
# and the output stage at the east end of the band beside the permutation pins. Both keep their module
# boundary through synthesis, so every cell of theirs is named by its instance path. Each fence is
# sized for its cells at 50% density.
proc fence {name left right top bottom_limit pattern} {
    global block dbu
    set members {}
    set member_area 0.0
    foreach inst [$block getInsts] {
        if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
        lappend members $inst
        set master [$inst getMaster]
        set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    if {[llength $members] == 0} {
        error "floorplan: no cells for the fence $name ($pattern)"
    }
    set depth [expr {$member_area / (0.5 * ($right - $left))}]
    set bottom [expr {max($bottom_limit, $top - $depth)}]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [to_dbu $left] [to_dbu $bottom] [to_dbu $right] [to_dbu $top]
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $members { $group addInst $inst }
    puts [format "floorplan: fence %s (%.1f %.1f %.1f %.1f) holds %d cells of %.0f um2" \
        $name $left $bottom $right $top [llength $members] $member_area]
}

set fence_top [expr {$band_top - 2.0}]
set steer_width 36.0
foreach slice $slices index {0 1 2 3} {
    set pin_left {}
    set pin_right {}
    foreach iterm [$slice getITerms] {
        if {![regexp {^(kb_rdata|ret_)} [[$iterm getMTerm] getName]]} continue
        set pin_box [$iterm getBBox]
        lappend pin_left [microns [$pin_box xMin]]
        lappend pin_right [microns [$pin_box xMax]]
    }
    set center [expr {([tcl::mathfunc::min {*}$pin_left] + [tcl::mathfunc::max {*}$pin_right]) / 2}]
    fence steer$index [expr {$center - $steer_width / 2}] [expr {$center + $steer_width / 2}] \
        $fence_top $core_bottom "u_hub.g_steer\\\[$index\\\].u_steer/*"
}

set output_width 40.0
fence output [expr {$core_right - $output_width}] $core_right $fence_top $core_bottom "u_output/*"

save_stage floorplan
