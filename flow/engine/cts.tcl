# Clock tree, then setup and hold repair at SS and FF

set lib_corners {SS FF}
set budget_view 1
source flow/engine/libraries.tcl
# High effort: held to the slice interfaces' budgets, the repairs at normal effort ended global route
# 37 to 48 ps short on slice ports and left the prefix sum 13.6 ps short after routing (R9); at high
# effort global route ended +11.4 ps and the final layout +32.6 ps (trial H14b).
hook_repair_effort high
open_stage repair

# Each slice's view gives its clock insertion delay (about 290 ps at SS), which the tree builder
# balances against the band's flops, so the slices' clock pins are reached early by that much.
source flow/clock_tree.tcl

# Scan chains regrouped by clock leaf, now that the leaves exist (flow/scan_reorder.tcl)
file mkdir $build/cts
set chain_report $build/cts/scan_chains.rpt
source flow/scan_reorder.tcl

# Repair at both corners
# Every repair keeps the functional case analysis (scan_en low), as sign-off's functional mode
# does, so setup repair never sees the scan_en tree's paths at the 1 ns clock, and the tree is held
# dont_touch, so no repair removes, resizes or buffers it. The kit's scan flop checks SI against its clock whatever SE
# holds, so hold repair still pads the shift paths between neighbouring flops (Q or QN to SI), as
# sign-off's shift mode times them. The SRAM inputs carry a 50 ps hold check of their own, which
# the repair meets like any other. The hold margin comes with the libraries (hold_margin).
estimate_parasitics -placement
set max_utilization 85
hold_enable_tree
delay_cells 0
repair_design -max_utilization $max_utilization
repair_timing -setup -max_utilization $max_utilization
delay_cells 1
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
release_enable_tree
detailed_placement
check_placement

set report_dir $build/cts
file mkdir $report_dir
report_clock_skew > $report_dir/skew.rpt
foreach corner $corner_names {
    report_checks -corner $corner -path_delay max -digits 1 > $report_dir/setup_$corner.rpt
    report_checks -corner $corner -path_delay min -digits 1 > $report_dir/hold_$corner.rpt
}

save_stage cts
