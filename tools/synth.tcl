# Synthesis of one level at the slow corner:
# gatesyn tools/synth.tcl TOP FILE_LIST SDC NETLIST REPORT_DIR [BLOCK=LIB ..] [keep=MODULE ..]

lassign $argv top file_list sdc_file netlist report_dir
set blocks [lsearch -all -inline -not -glob [lrange $argv 5 end] keep=*]
set kept_modules [lmap word [lsearch -all -inline -glob [lrange $argv 5 end] keep=*] { string range $word 5 end }]
file mkdir $report_dir

set_thread_count 4

# Libraries
# RVT comes first because the first library sets the time unit and the register cells.
# SLVT is left out here and is only taken up by timing repair in layout.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
    read_liberty [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
}
read_liberty [list $lib_dir/fakeram7_256x32.lib $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeram7_256x256.lib]

# Hardened blocks
# Each block is a black box timed by its own Liberty view, so its RTL stays out of the netlist.
set blackbox_options {}
foreach block $blocks {
    lassign [split $block =] block_name block_lib
    read_liberty $block_lib
    lappend blackbox_options -blackbox $block_name
}

# Cells kept out
# The kit's scan flops are placed by the scan swap after the floorplan, and DFFHQx4 has no scan twin,
# so every register is built from DFFHQN and swaps pin for pin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# Registers
# Registers stay as written, and in their true polarity, so that equivalence and the RTL check pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set files {}
set list_channel [open $file_list]
foreach line [split [read $list_channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend files $line }
}
close $list_channel
read_rtl -top $top {*}$blackbox_options {*}$files

# Modules that layout places as a unit keep their boundary, so every cell of theirs carries the instance path.
if {[llength $kept_modules] > 0} {
    set_keep_hierarchy {*}$kept_modules
}

read_sdc -read_dir /opt/signoff $sdc_file

synthesize

# Reports
report_cell_usage -flat > $report_dir/cells.rpt
report_design_area > $report_dir/area.rpt
report_results > $report_dir/results.rpt
report_checks -path_count 5 > $report_dir/timing.rpt

write_netlist $netlist
