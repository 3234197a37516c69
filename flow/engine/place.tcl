# Global placement and legalization

source flow/engine/libraries.tcl
open_stage scan

set place_density 0.55
global_placement -timing_driven -density $place_density

detailed_placement
check_placement

save_stage place
