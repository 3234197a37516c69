# Slice power grid

source flow/slice/libraries.tcl
open_stage taps

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cell grid
# The M6 straps are the slice's supply pins, where the engine's M7 straps land. Their pitch is
# 32 rows and the M5 pitch 8 rows, so every strap pair sits at the same place in each copy.
# At 16 rows the M5 straps left 1.56% of drop at the counter macros, over the slice's 1.5%.
define_pdn_grid -name slice -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.096 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.128 -pitch 8.64 -offset 1.0
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# SRAM connections
# The macros carry their supply on M4 rails across the whole body, so the M5 straps drop onto them.
define_pdn_grid -name srams -macro -cells {fakeram7_256x32 fakeregfile_64x64} -halo 1.0
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage pdn
