# Global route, with repair on its parasitics

set lib_corners {SS FF}
set budget_view 1
set ::clock_tree_built 1
source flow/engine/libraries.tcl
# High effort: held to the slice interfaces' budgets, the repairs at normal effort ended global route
# 37 to 48 ps short on slice ports and left the prefix sum 13.6 ps short after routing (R9); at high
# effort global route ended +11.4 ps and the final layout +32.6 ps (trial H14b).
hook_repair_effort high
open_stage cts {estimate_parasitics -placement}
set_propagated_clock [all_clocks]

set report_dir $build/grt
file mkdir $report_dir

set_global_routing_layer_adjustment M2-M7 0.25
global_route -verbose -congestion_report_file $report_dir/congestion.rpt

# Repair on global routes
# Timing alone: repair_design here buffered some 30,000 nets whose global routes cross the
# slices on M7, and the incremental route then overflowed around the hub.
# With the functional case analysis, as at the clock tree
estimate_parasitics -global_routing
global_route -start_incremental
hold_enable_tree
delay_cells 0
repair_timing -setup -max_utilization 85
delay_cells 1
repair_timing -hold -hold_margin $hold_margin -max_utilization 85
release_enable_tree
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
check_placement

estimate_parasitics -global_routing
foreach corner $corner_names {
    report_checks -corner $corner -path_delay max -digits 1 > $report_dir/setup_$corner.rpt
    report_checks -corner $corner -path_delay min -digits 1 > $report_dir/hold_$corner.rpt
}

save_stage grt
