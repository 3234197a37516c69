# Placed timing at SS and the stage's checks

source flow/slice/libraries.tcl
open_stage repair

set report_dir $build/report
file mkdir $report_dir
estimate_parasitics -placement

# Constraint checks
check_setup -verbose > $report_dir/check_setup.rpt
set check_channel [open $report_dir/check_setup.rpt]
set setup_findings [lsearch -all -inline -regexp [split [read $check_channel] "\n"] {^Warning}]
close $check_channel
if {[llength $setup_findings] > 0} {
    error "report: check_setup found gaps in the constraints:\n[join $setup_findings \n]"
}

# Timing
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/hold.rpt
report_checks -path_delay max -group_path_count 50 -format end -digits 1 > $report_dir/setup_ends.rpt
report_wns -digits 1 > $report_dir/wns.rpt
report_tns -digits 1 > $report_dir/tns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

# Digit path
# The descending and signed change goes into the digit extraction later, so its path must keep 50 ps.
set digit_registers [get_cells *lane*digit*]
report_checks -to $digit_registers -path_delay max -digits 1 > $report_dir/digit.rpt
set digit_path [lindex [find_timing_paths -to $digit_registers -path_delay max] 0]
set digit_slack [sta::time_sta_ui [$digit_path slack]]

# Macros
set block [ord::get_db_block]
set die [$block getDieArea]
set macro_faults {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach macro $macros {
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend macro_faults "[$macro getName] is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend macro_faults "[$macro getName] leaves the die"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend macro_faults "[$macro getName] overlaps [$other getName]"
        }
    }
}

# Supply pins
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS

if {[llength $macro_faults] > 0 || [llength $unconnected] > 0} {
    error "report: [llength $macro_faults] macro faults, [llength $unconnected] unconnected supply pins:\
        [join [concat $macro_faults [lrange $unconnected 0 9]] {, }]"
}

# Cell counts and utilization
# Cells are the logic cells alone; taps and macros join them only in the utilization.
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set counts [dict create cells 0 flops 0 scan_flops 0 slvt 0 taps 0 macros 0 spares 0 buffers 0]
set used_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        dict incr counts macros
        continue
    }
    if {[string match TAPCELL* $master_name]} {
        dict incr counts taps
        continue
    }
    dict incr counts cells
    if {[string match SDF* $master_name]} { dict incr counts scan_flops }
    if {[regexp {^(DFF|SDF)} $master_name]} { dict incr counts flops }
    if {[string match *_SL $master_name]} { dict incr counts slvt }
    if {[string match spare_* [$inst getName]]} { dict incr counts spares }
    if {[regexp {^BUF} $master_name]} { dict incr counts buffers }
}

# Netlist for the equivalence check
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $report_dir/rse_slice.v

set summary [open $report_dir/summary.rpt w]
puts $summary [format "cells %d" [dict get $counts cells]]
puts $summary [format "flops %d" [dict get $counts flops]]
puts $summary [format "scan_flops %d" [dict get $counts scan_flops]]
puts $summary [format "buffers %d" [dict get $counts buffers]]
puts $summary [format "spares %d" [dict get $counts spares]]
puts $summary [format "taps %d" [dict get $counts taps]]
puts $summary [format "macros %d" [dict get $counts macros]]
puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts $summary [format "core_um %.3f x %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $used_area / $core_area}]]
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $summary [format "digit_slack_ps %.1f" $digit_slack]
close $summary
