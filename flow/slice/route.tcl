# Detailed route

set lib_corners {SS FF}
set ::clock_tree_built 1
source flow/slice/libraries.tcl
open_stage grt
set_propagated_clock [all_clocks]

set report_dir $build/route
file mkdir $report_dir
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

set drc_channel [open $report_dir/route_drc.rpt]
set violations [regexp -all {violation type} [read $drc_channel]]
close $drc_channel
if {$violations > 0} {
    write_db $report_dir/route_with_violations.odb
    error "route: $violations router violations left, see $report_dir/route_drc.rpt"
}

save_stage route
