# Liberty view of the routed slice at the corner in LIB_CORNER

source flow/slice/libraries.tcl
read_db $build/final/final.odb

# The view is timed without the port driver, which write_timing_model would otherwise count into
# every input arc, and without derates, which the engine applies once to the whole arc.
set view_dir $build/abstract
file mkdir $view_dir
set sdc_channel [open constraints/rse_slice.func.sdc]
set sdc_lines [lsearch -all -inline -not -regexp [split [read $sdc_channel] "\n"] {^\s*set_driving_cell\s}]
close $sdc_channel
set view_name rse_slice_[string tolower $lib_corner]
set view_sdc $view_dir/$view_name.view.sdc
set sdc_channel [open $view_sdc w]
puts $sdc_channel [join $sdc_lines "\n"]
close $sdc_channel
read_spef $build/final/rse_slice.spef
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
unset_timing_derate

write_timing_model -library_name $view_name -cell_name rse_slice $view_dir/$view_name.lib
report_checks -path_delay max -digits 1 > $view_dir/$view_name.setup.rpt
