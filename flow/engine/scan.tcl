# Scan flop swap

source flow/engine/libraries.tcl
open_stage pdn

# The synchronizer flops stay plain flops and off the chains, as the specification asks.
set scan_exclude {(^|\.)u_(sync|core_reset|apb_reset)\.(first|second)_stage}
source flow/scan_swap.tcl

save_stage scan
