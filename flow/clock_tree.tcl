# Clock tree with the SRAMs on the register tree, shared by both levels

set block [ord::get_db_block]

# SRAM clock pins on the register tree
# The SRAMs' clock pins stay on the clock net, so the tree builder balances them with the flops as
# sinks of the same tree. Release 1.1 held them off the tree and hung each on a copy of its nearest
# leaf buffer afterwards: that copy sat at the pin, tens of microns from its parent net, and clocked
# the SRAMs 35 to 60 ps after the flops' mean at FF, so that their inputs took hold buffers for it.
# The platform's clock wire estimate is far above M5, where the tree runs.
set_wire_rc -clock -layer M5
clock_tree_synthesis -max_skew 30
detailed_placement

# SRAM clock latency against the flops' mean, at each corner, as sign-off takes the mean: midway
# between early and late, clock gates and macros left out. Written to the stage's folder.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc_file
set_propagated_clock [all_clocks]
file mkdir $build/cts
set sram_report [open $build/cts/sram_clock.rpt w]
puts $sram_report [format "%-6s %-7s %9s %9s %9s %6s" corner clock flop_mean sram_min sram_max srams]
foreach corner $corner_names {
    foreach clock_object [get_clocks] {
        set clock [get_name $clock_object]
        set mean [mean_clock_arrival $clock $corner]
        set head "($clock ^) r "
        set offsets {}
        foreach inst [$block getInsts] {
            if {![string match fake* [[$inst getMaster] getName]]} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
                if {$pin eq "" || ![get_property $pin is_clock]} continue
                with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
                set at [string first $head $text]
                if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} continue
                lappend offsets [expr {($early + $late) / 2 - $mean}]
            }
        }
        if {[llength $offsets] == 0} continue
        set line [format "%-6s %-7s %9.1f %+9.1f %+9.1f %6d" $corner $clock $mean \
            [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [llength $offsets]]
        puts $sram_report $line
        puts "clock tree: SRAM clock pins against the flops' mean: $line"
    }
}
close $sram_report

# Port budgets now follow the tree's mean arrival, so the constraints are read again once the
# wires are estimated. The register nearest the mean is then the one that sign-off will choose.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc_file
set_propagated_clock [all_clocks]
