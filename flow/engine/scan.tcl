# Scan flop swap

source flow/engine/libraries.tcl
open_stage pdn

source flow/scan_swap.tcl

save_stage scan
