# Placed timing at SS against the slices' SS view, and the stage's counts

source flow/engine/libraries.tcl
open_stage repair

set report_dir $build/report
file mkdir $report_dir
estimate_parasitics -placement

# Constraint checks
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks > $report_dir/check_setup.rpt
check_setup -verbose -unconstrained_endpoints > $report_dir/unconstrained.rpt
set setup_findings {}
foreach report_file {check_setup.rpt unconstrained.rpt} {
    set check_channel [open $report_dir/$report_file]
    foreach line [split [read $check_channel] "\n"] {
        if {[regexp {^Warning} $line] && $report_file eq "check_setup.rpt"} { lappend setup_findings $line }
        if {[regexp {^\s+(\S+)$} $line -> endpoint]} {
            lappend setup_findings "unconstrained endpoint $endpoint"
        }
    }
    close $check_channel
}
if {[llength $setup_findings] > 0} {
    error "report: check_setup found gaps in the constraints:\n[join $setup_findings \n]"
}

# Timing
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/hold.rpt
report_checks -path_delay max -group_path_count 100 -format end -digits 1 > $report_dir/setup_ends.rpt
report_wns -digits 1 > $report_dir/wns.rpt
report_tns -digits 1 > $report_dir/tns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

# Worst paths by unit
# A unit is the first level of the instance path (u_hub, u_output, u_slice2) or a port of the engine.
proc unit_of {pin} {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[get_property $pin is_port]} { return "port" }
    return [lindex [split $name "./"] 0]
}

report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 > $report_dir/worst.rpt

set crossings {}
set paths_channel [open $report_dir/paths.rpt w]
puts $paths_channel [format "%9s  %-12s %-12s %s" slack_ps from to endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] {
    set slack [sta::time_sta_ui [$path_end slack]]
    set start_pin [get_property $path_end startpoint]
    set end_pin [$path_end pin]
    set start_unit [unit_of $start_pin]
    set end_unit [unit_of $end_pin]
    if {$slack < 0} { dict incr crossings "$start_unit->$end_unit" }
    puts $paths_channel [format "%9.1f  %-12s %-12s %s" $slack $start_unit $end_unit [get_full_name $end_pin]]
}
close $paths_channel

# Band crossings at each slice
set crossing_channel [open $report_dir/crossings.rpt w]
puts $crossing_channel [format "%-10s %-4s %9s  %s" slice side slack_ps path]
foreach index {0 1 2 3} {
    set slice_pins [get_pins u_slice$index/*]
    foreach side {out in} {
        set option [expr {$side eq "out" ? "-from" : "-to"}]
        set path_end [lindex [find_timing_paths -path_delay max $option $slice_pins] 0]
        if {$path_end eq ""} continue
        puts $crossing_channel [format "%-10s %-4s %9.1f  %s -> %s" u_slice$index $side \
            [sta::time_sta_ui [$path_end slack]] [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [$path_end pin]]]
    }
}
close $crossing_channel

# Where the band's units landed
# Flat synthesis names only the registers, so each unit is located by the centre of its registers.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set units {
    hub_queues_and_arbiters {^u_hub\.g_(request|scatter|bank|macro)\[}
    return_steering_0 {^u_hub\.g_steer\[0\]}
    return_steering_1 {^u_hub\.g_steer\[1\]}
    return_steering_2 {^u_hub\.g_steer\[2\]}
    return_steering_3 {^u_hub\.g_steer\[3\]}
    prefix {^u_prefix\.}
    copy {^u_copy\.}
    sequencer {^u_sequencer\.}
    output {^u_output[./]}
    frontend {^u_frontend\.}
}
set unit_sums {}
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    dict for {unit pattern} $units {
        if {![regexp $pattern $name]} continue
        lassign [$inst getLocation] x y
        if {![dict exists $unit_sums $unit]} { dict set unit_sums $unit {0 0 0} }
        lassign [dict get $unit_sums $unit] count x_sum y_sum
        dict set unit_sums $unit [list [incr count] [expr {$x_sum + $x}] [expr {$y_sum + $y}]]
        break
    }
}
set placement_channel [open $report_dir/placement.rpt w]
puts $placement_channel [format "%-26s %9s %9s %9s" unit registers x_um y_um]
dict for {unit sums} $unit_sums {
    lassign $sums count x_sum y_sum
    puts $placement_channel [format "%-26s %9d %9.1f %9.1f" $unit $count \
        [expr {$x_sum / double($count * $dbu)}] [expr {$y_sum / double($count * $dbu)}]]
}
foreach index {0 1 2 3} {
    set box [[$block findInst u_slice$index] getBBox]
    puts $placement_channel [format "%-26s %9s %9.1f %9s  (%.1f to %.1f, %s)" u_slice$index - \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] - [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [[$block findInst u_slice$index] getOrient]]
}
close $placement_channel

# Cell counts and utilization
# Cells are the top's logic cells alone; the slices' own placed cells are added for the engine total.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set counts [dict create cells 0 flops 0 scan_flops 0 buffers 0 taps 0 macros 0 slices 0]
set cell_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {$master_name eq "rse_slice"} {
        dict incr counts slices
        set block_area [expr {$block_area + $area}]
        continue
    }
    if {[$master isBlock]} {
        dict incr counts macros
        set block_area [expr {$block_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $master_name]} {
        dict incr counts taps
        continue
    }
    dict incr counts cells
    if {[string match SDF* $master_name]} { dict incr counts scan_flops }
    if {[regexp {^(DFF|SDF)} $master_name]} { dict incr counts flops }
    if {[regexp {^BUF} $master_name]} { dict incr counts buffers }
}

set slice_cells 0
set slice_summary [open $slice_build/report/summary.rpt]
foreach line [split [read $slice_summary] "\n"] {
    if {[lindex $line 0] eq "cells"} { set slice_cells [lindex $line 1] }
}
close $slice_summary

set die [$block getDieArea]
set summary [open $report_dir/summary.rpt w]
puts $summary [format "cells %d" [dict get $counts cells]]
puts $summary [format "cells_with_slices %d" [expr {[dict get $counts cells] + [dict get $counts slices] * $slice_cells}]]
puts $summary [format "flops %d" [dict get $counts flops]]
puts $summary [format "scan_flops %d" [dict get $counts scan_flops]]
puts $summary [format "buffers %d" [dict get $counts buffers]]
puts $summary [format "taps %d" [dict get $counts taps]]
puts $summary [format "macros %d" [dict get $counts macros]]
puts $summary [format "slices %d" [dict get $counts slices]]
puts $summary [format "die_um %.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $block_area) / $core_area}]]
puts $summary [format "band_utilization_pct %.1f" [expr {100.0 * $cell_area / ($core_area - $block_area)}]]
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
dict for {crossing count} $crossings {
    puts $summary [format "failing %s %d" $crossing $count]
}
close $summary
