# Placement repair

source flow/engine/libraries.tcl
open_stage place

estimate_parasitics -placement

# Electrical repair
# The slices and staging macros fill 65% of the core and count in the utilization, so a bound of 85%
# lets the band itself reach about 57%.
set max_utilization 85
repair_design -max_utilization $max_utilization

# Setup repair
repair_timing -setup -max_utilization $max_utilization
detailed_placement
check_placement

save_stage repair
