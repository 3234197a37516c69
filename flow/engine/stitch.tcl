# Scan chains by location

source flow/engine/libraries.tcl
open_stage place

file mkdir $build/stitch
set scan_domains {clk {16 17 18 19} pclk {20}}
set scan_exclude {(^|\.)u_(sync|core_reset|apb_reset)\.(first|second)_stage}
set report_file $build/stitch/scan_chains.rpt
source flow/scan_stitch.tcl

detailed_placement
check_placement

save_stage stitch
