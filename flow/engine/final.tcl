# Antenna check, fill, final database and timing on extracted parasitics

set lib_corners {SS FF}
set ::clock_tree_built 1
source flow/engine/libraries.tcl
read_db $build/eco/eco.odb

set report_dir $build/final
file mkdir $report_dir

set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]

# Utilization before fill
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set counts [dict create cells 0 flops 0 buffers 0 slvt 0 taps 0 macros 0 slices 0]
set used_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master getName] eq "rse_slice"} {
        dict incr counts slices
    } elseif {[$master isBlock]} {
        dict incr counts macros
    } elseif {[string match TAPCELL* $master_name]} {
        dict incr counts taps
    } else {
        dict incr counts cells
        if {[regexp {^(DFF|SDF)} $master_name]} { dict incr counts flops }
        if {[regexp {^BUF} $master_name]} { dict incr counts buffers }
        if {[string match *_SL $master_name]} { dict incr counts slvt }
    }
}

# Fill
# Plain fillers only: decap cells placed after routing can break spacing to the wires.
# Each Vt has its own, so a gap beside an LVT cell takes an LVT filler.
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
filler_placement $fillers
global_connect
check_placement

save_stage final
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $report_dir/rse_engine.v

# Timing at SS and FF
# The database is written before extraction, which would drop the router's patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $report_dir/rse_engine.spef
read_spef $report_dir/rse_engine.spef
read_sdc $sdc_file
set_propagated_clock [all_clocks]

report_clock_skew > $report_dir/skew.rpt
source flow/sram_clock.tcl
report_sram_clock $report_dir/sram_clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
# The scan_en tree is constant under the case analysis of both modes, here and in sign-off, so no
# report gives its slew. It is checked once more with scan_en free; check_targets judges the count.
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical_scan_en.rpt
set_case_analysis 0 [get_ports scan_en]
set enable_channel [open $report_dir/electrical_scan_en.rpt]
set enable_violations [regexp -all {VIOLATED} [read $enable_channel]]
close $enable_channel
set summary [open $report_dir/summary.rpt w]
dict for {name count} $counts {
    puts $summary [format "%s %d" $name $count]
}
puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $used_area / $core_area}]]
puts $summary [format "antenna_violations %d" $antenna_violations]
puts $summary [format "scan_en_electrical_violations %d" $enable_violations]
foreach corner $corner_names {
    report_checks -corner $corner -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
        > $report_dir/setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 > $report_dir/hold_$corner.rpt
    foreach side {max min} name {setup hold} {
        set path [lindex [find_timing_paths -corner $corner -path_delay $side -sort_by_slack] 0]
        puts $summary [format "%s_wns_%s_ps %.1f" $name $corner [sta::time_sta_ui [$path slack]]]
    }
}
foreach side {max min} name {setup hold} {
    with_output_to_variable text { report_tns -$side -digits 1 }
    puts $summary [format "%s_tns_ps %s" $name [lindex $text end]]
}
close $summary
