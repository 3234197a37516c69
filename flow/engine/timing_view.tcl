# Liberty view of the routed engine at the corner in LIB_CORNER

set lib_corners $env(LIB_CORNER)
source flow/engine/libraries.tcl
# Views are written beside long runs, so each session keeps to two threads.
set_thread_count 4
read_db $build/final/final.odb

# The view is timed without the port driver, which write_timing_model would otherwise count into
# every input arc, and without derates, which the chip applies once to the whole arc.
set view_dir $build/abstract
if {[info exists env(ENGINE_VIEWS)]} { set view_dir $env(ENGINE_VIEWS) }
file mkdir $view_dir
set sdc_channel [open $sdc_file]
set sdc_lines [lsearch -all -inline -not -regexp [split [read $sdc_channel] "\n"] {^\s*set_driving_cell\s}]
close $sdc_channel
set view_name rse_engine_[string tolower $lib_corners]
set view_sdc $view_dir/$view_name.view.sdc
set sdc_channel [open $view_sdc w]
puts $sdc_channel [join $sdc_lines "\n"]
close $sdc_channel

read_spef $build/final/rse_engine.spef
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
unset_timing_derate

write_timing_model -library_name $view_name -cell_name rse_engine $view_dir/$view_name.lib
report_checks -path_delay max -digits 1 > $view_dir/$view_name.setup.rpt
