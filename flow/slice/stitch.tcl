# Scan chains by location

source flow/slice/libraries.tcl
open_stage place

file mkdir $build/stitch
set scan_domains {clk {0 1 2 3}}
set report_file $build/stitch/scan_chains.rpt
source flow/scan_stitch.tcl

detailed_placement
check_placement

save_stage stitch
