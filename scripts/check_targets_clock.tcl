# Clock arrival at each slice's clock pin and at the engine's own registers, on the final layout

set lib_corners SS
source flow/engine/libraries.tcl
read_db $build/final/final.odb
read_spef $build/final/rse_engine.spef
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The report is renamed into place at the end, so a run that stops leaves none.
set report [open $env(CHECK_REPORT).part w]
puts $report "# late arrival at SS in ps, derates included"

# Slice clock pins
set slices 0
foreach inst [get_cells -filter "ref_name == rse_slice"] {
    set pin [get_pins [get_full_name $inst]/clk]
    puts $report [format "slice %s arrival %.2f slew %.2f" [get_full_name $inst] \
        [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
    incr slices
}

# Own registers on clk
set count 0
set total 0.0
set earliest 1e9
set latest -1e9
foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} continue
    if {[lsearch [get_property [get_property $pin clocks] name] clk] < 0} continue
    set arrival [get_property $pin arrival_max_rise]
    set total [expr {$total + $arrival}]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
    incr count
}
if {$count == 0 || $slices == 0} {
    close $report
    error "check_targets: $slices slice clock pins and $count registers on clk found"
}
puts $report [format "registers %d earliest %.2f mean %.2f latest %.2f" $count $earliest \
    [expr {$total / $count}] $latest]
close $report
file rename -force $env(CHECK_REPORT).part $env(CHECK_REPORT)
