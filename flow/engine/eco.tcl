# ECO on the routed database: slew, capacitance, setup and hold on extracted parasitics
#
# Global routes only estimate the wires, so a few nets of the return steering came out of detailed
# routing over the slew limit (46 pins, worst 0.423 ns against 0.32 ns in run S2). Each round here
# extracts the routed wires, repairs the nets that break a limit and the paths that miss, routes
# the changed nets again and keeps the round only where it gained. The nets over the slices break
# no limit, so they are left as they are.

set lib_corners {SS FF}
set budget_view 1
set ::clock_tree_built 1
source flow/engine/libraries.tcl
# High effort: held to the slice interfaces' budgets, the repairs at normal effort ended global route
# 37 to 48 ps short on slice ports and left the prefix sum 13.6 ps short after routing (R9); at high
# effort global route ended +11.4 ps and the final layout +32.6 ps (trial H14b).
hook_repair_effort high
open_stage route
set_propagated_clock [all_clocks]

set report_dir $build/eco
file mkdir $report_dir
set setup_margin 20

# Five rounds, delay cells barred as in the stages before, aiming 20 ps above setup. Held to the
# interfaces' budgets, global route ends short on the band's slice ports, and routed rounds that
# aimed at zero left the final layout at +0.7 ps (trial H5); at 20 ps in five rounds it kept
# +26.0 ps (trial H8), where 10 ps gave no steady gain. The functional case analysis stands,
# as at the clock tree and global route, so setup repair leaves the scan_en tree alone, and hold
# repair still sees the shift paths, whose SI checks the kit's scan flop makes whatever SE holds.
delay_cells 0
hold_enable_tree
hook_repair_routed $platform/rcx_patterns.rules 5 $hold_margin 85 $setup_margin
release_enable_tree
delay_cells 1

# The router's markers, and opens or dead ends of the wiring, whichever round routed last
lassign [hook_routing_faults] markers faults
if {$markers > 0 || $faults > 0} {
    write_db $report_dir/eco_with_violations.odb
    error "eco: $markers router markers and $faults wiring faults left"
}
report_check_types -max_slew -max_capacitance -violators > $report_dir/electrical.rpt

save_stage eco
