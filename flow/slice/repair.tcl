# Placement repair

source flow/slice/libraries.tcl
open_stage place

estimate_parasitics -placement

# Electrical repair
set max_utilization 70
repair_design -max_utilization $max_utilization

# Setup repair
repair_timing -setup -max_utilization $max_utilization
detailed_placement
check_placement

save_stage repair
