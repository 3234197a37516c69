# SRAM clock pins against the flops' mean arrival, at each corner of the session
#
# The mean is sign-off's: midway between early and late, clock gates and macros left out. The
# clock tree stage writes it on the placement estimate and each final stage on its extraction;
# check_targets judges the final one (Specification, Hold repair and clock latency).
proc report_sram_clock {file} {
    global corner_names
    set block [ord::get_db_block]
    set report [open $file w]
    puts $report [format "%-6s %-7s %9s %9s %9s %6s" corner clock flop_mean sram_min sram_max srams]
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
            puts $report $line
            puts "SRAM clock pins against the flops' mean: $line"
        }
    }
    close $report
}
