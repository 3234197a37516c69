# Global placement, spare gates and legalization

source flow/slice/libraries.tcl
open_stage scan

set place_density 0.62
global_placement -timing_driven -density $place_density

# Spare gates
# Each lane gets a small set of spare gates beside its digit extraction, for the descending and
# signed change that lands later as an ECO. Their inputs are tied low and they are dont_touch.
# Flat synthesis leaves no named cell of the combinational extraction, so the spares go to the
# middle of the registers that take the extracted digit (lane[j] ... digit in their names).
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set spare_masters {
    XOR2x1_ASAP7_75t_R 10
    XNOR2x1_ASAP7_75t_R 2
    AND2x2_ASAP7_75t_R 4
    NAND2x1_ASAP7_75t_R 2
    NOR2x1_ASAP7_75t_R 2
    INVx1_ASAP7_75t_R 2
}

foreach lane {0 1} {
    set x_sum 0
    set y_sum 0
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp "lane\\D*${lane}\\D.*digit" [$inst getName]]} continue
        lassign [$inst getLocation] x y
        incr x_sum $x
        incr y_sum $y
        incr count
    }
    if {$count == 0} {
        error "place: no cells of the digit extraction of lane $lane"
    }
    set center_x [expr {$x_sum / $count}]
    set center_y [expr {$y_sum / $count}]

    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_lane${lane}_tie]
    set tie_net [odb::dbNet_create $block spare_lane${lane}_low]
    [$tie findITerm L] connect $tie_net
    $tie setLocation $center_x $center_y
    $tie setPlacementStatus PLACED

    set index 0
    dict for {master_name copies} $spare_masters {
        set master [$db findMaster $master_name]
        for {set copy 0} {$copy < $copies} {incr copy} {
            set spare [odb::dbInst_create $block $master spare_lane${lane}_$index]
            foreach iterm [$spare getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                    $iterm connect $tie_net
                }
            }
            $spare setLocation $center_x $center_y
            $spare setPlacementStatus PLACED
            incr index
        }
    }
    puts [format "place: %d spare gates for lane %d near (%.1f, %.1f) um" \
        $index $lane [expr {$center_x / double($dbu)}] [expr {$center_y / double($dbu)}]]
}
global_connect
set_dont_touch [get_cells spare_lane*]

detailed_placement
check_placement

save_stage place
