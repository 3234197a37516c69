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

# M7 straps over the slices
# A slice's current reaches the engine through its M6 straps, whose resistance (about 1.3 ohm per um)
# makes the distance from the middle of each strap to the nearest V6 array the largest part of the
# drop. The floorplan sets the slices twelve strap pitches apart, so one VSS and VDD pair straddles
# the middle of every slice, and one more strap of each net stands beside the pair. With straps
# only on the 8.64 um pitch the drop at the slices was 2.5% of VDD (run S2).
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap_pitch 8.64
set strap_width 0.544
set middles {}
foreach index {0 1 2 3} {
    set box [[$block findInst u_slice$index] getBBox]
    lappend middles [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu - $core_left}]
}
set middle [lindex $middles 0]
set slice_pitch [expr {[lindex $middles 1] - $middle}]
foreach other $middles {
    set residue [expr {fmod($other - $middle, $strap_pitch)}]
    if {min($residue, $strap_pitch - $residue) > 0.05} {
        error "power grid: a slice's middle is [format %.3f $residue] um off the M7 strap pitch"
    }
}
# An offset gives the centre of the first strap from the core's edge; the pair is VSS then VDD.
set pair_offset [expr {fmod($middle - $strap_width, $strap_pitch)}]
define_pdn_grid -name engine -pins M7
add_pdn_stripe -grid engine -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid engine -layer M5 -width 0.12 -spacing 0.096 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid engine -layer M6 -width 0.288 -spacing 0.128 -pitch 8.64 -offset 1.0
add_pdn_stripe -grid engine -layer M7 -width $strap_width -spacing $strap_width -pitch $strap_pitch -offset $pair_offset
add_pdn_stripe -grid engine -layer M7 -width $strap_width -pitch $slice_pitch -offset [expr {$middle - 3 * $strap_width}] -nets VDD
add_pdn_stripe -grid engine -layer M7 -width $strap_width -pitch $slice_pitch -offset [expr {$middle + 3 * $strap_width}] -nets VSS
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
