# Clock tree with the SRAMs on the register tree, shared by both levels

set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own and clock them well ahead of
# the flops, which costs hundreds of hold buffers. They leave the clock net for the build and join
# the register tree afterwards, each through a buffer of its own beside the nearest leaf buffer.
set macro_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match faker* [$master getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] == 0} continue
        set port [lindex [$net getBTerms] 0]
        if {[llength [get_clocks -quiet [$port getName]]] == 0} continue
        lappend macro_clocks $iterm
        $iterm disconnect
    }
}
puts "clock tree: [llength $macro_clocks] SRAM clock pins held off the tree"

# The platform's clock wire estimate is far above M5, where the tree runs.
set_wire_rc -clock -layer M5
clock_tree_synthesis -max_skew 30

# Leaves of the register tree: nets from a tree buffer to flop clock pins, with no clock gate
# between them and the port
proc ungated {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]] > 0} { return 1 }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] && ![string match DFF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $leaves [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$driver getMaster] getName]] && [ungated $net]} {
            lassign [$driver getLocation] x y
            dict set leaves [$net getName] [list $net $x $y]
        }
    }
}

# A leaf buffer already carries a few dozen flops, and an SRAM clock pin is 25 fF, so each SRAM
# gets a copy of its nearest leaf buffer on the same parent net. Its latency then matches the flops'.
set db [ord::get_db]
set index 0
foreach iterm $macro_clocks {
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set nearest_distance 0
    dict for {name leaf} $leaves {
        lassign $leaf net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
        }
    }
    foreach driver [$nearest getITerms] {
        if {[$driver isOutputSignal]} { set leaf_buffer [$driver getInst] }
    }
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_$index]
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    incr index
}
puts "clock tree: [llength $macro_clocks] SRAM clock pins hung on the register tree beside [dict size $leaves] leaves"
detailed_placement

# Port budgets now follow the tree's mean arrival, so the constraints are read again once the
# wires are estimated. The register nearest the mean is then the one that sign-off will choose.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc_file
set_propagated_clock [all_clocks]
