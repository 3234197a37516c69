# Liberty view of the placed slice at the corner in LIB_CORNER

source flow/slice/libraries.tcl
read_db $build/repair/repair.odb

# The view is timed without the port driver, which write_timing_model would otherwise count into
# every input arc, and without derates, which the engine applies once to the whole arc.
set view_dir $build/abstract
file mkdir $view_dir
set sdc_channel [open constraints/rse_slice.func.sdc]
set sdc_lines [lsearch -all -inline -not -regexp [split [read $sdc_channel] "\n"] {^\s*set_driving_cell\s}]
close $sdc_channel
set view_sdc $view_dir/rse_slice.view.sdc
set sdc_channel [open $view_sdc w]
puts $sdc_channel [join $sdc_lines "\n"]
close $sdc_channel
read_sdc $view_sdc
unset_timing_derate

estimate_parasitics -placement

set view_name rse_slice_[string tolower $lib_corner]
write_timing_model -library_name $view_name -cell_name rse_slice $view_dir/$view_name.lib
report_checks -path_delay max -digits 1 > $view_dir/$view_name.setup.rpt
