# Engine power grid

source flow/engine/libraries.tcl
open_stage taps

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Band grid and top straps
# The band repeats the slice's rails and M5 and M6 straps. The M7 straps run over the whole die, cross
# every M6 strap of the slices and are the engine's supply pins.
# pdngen's default V6 arrays stand closer than the V6 spacing rule, so every M6 to M7 connection
# gets an explicit cut pitch.
set v6_cut_pitch {0.34 0.08}
define_pdn_grid -name engine -pins M7
add_pdn_stripe -grid engine -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid engine -layer M5 -width 0.12 -spacing 0.096 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid engine -layer M6 -width 0.288 -spacing 0.128 -pitch 8.64 -offset 1.0
add_pdn_stripe -grid engine -layer M7 -width 0.544 -spacing 0.544 -pitch 8.64 -offset 2.0
add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M5}
add_pdn_connect -grid engine -layers {M5 M6}
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch $v6_cut_pitch

# Slices
# The band grid stops 2 um short of each slice's pin edge, as the rows do.
define_pdn_grid -name slices -macro -cells rse_slice -halo {1.0 2.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $v6_cut_pitch

# Staging macros
define_pdn_grid -name staging -macro -cells fakeram7_256x256 -halo 1.0
add_pdn_connect -grid staging -layers {M4 M5}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage pdn
