# Placement repair

source flow/engine/libraries.tcl
open_stage stitch

# Port buffers
# Some ports meet logic before their first register, and every port that switches gets a buffer
# of its own at the edge, so that the outside sees one known load.
buffer_ports -inputs -outputs

estimate_parasitics -placement
hold_enable_tree
delay_cells 0

# Electrical repair
# The slices and staging macros fill 65% of the core and count in the utilization, so a bound of 85%
# lets the band itself reach about 57%.
set max_utilization 85
repair_design -max_utilization $max_utilization

# Setup repair
repair_timing -setup -max_utilization $max_utilization
detailed_placement
check_placement

release_enable_tree
save_stage repair
