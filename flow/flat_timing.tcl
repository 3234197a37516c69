# Flat timing of the engine with its four slices, one corner a session

set_thread_count 4

set corner $env(FLAT_CORNER)
set report_dir $env(FLAT_REPORT_DIR)
set slice_netlist $env(FLAT_SLICE_NETLIST)
set engine_netlist $env(FLAT_ENGINE_NETLIST)
set engine_spef $env(FLAT_ENGINE_SPEF)
set budget_file $env(FLAT_BUDGETS)
set modes {func shift}
# scan_en's input budget in shift mode, as the constraints give it on clk
set enable_budget_ps 4000
# A planted copy of the constraints may stand in (FLAT_CONSTRAINTS_DIR), to see a check fail.
set constraints_dir constraints
if {[info exists env(FLAT_CONSTRAINTS_DIR)] && $env(FLAT_CONSTRAINTS_DIR) ne ""} { set constraints_dir $env(FLAT_CONSTRAINTS_DIR) }
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
file mkdir $report_dir

# Slice pins to report in every copy, such as the scan hops of an ECO (FLAT_WATCH_PINS, a file of
# one instance/pin a line)
set watch_pins {}
if {[info exists env(FLAT_WATCH_PINS)] && $env(FLAT_WATCH_PINS) ne ""} {
    set watch_channel [open $env(FLAT_WATCH_PINS)]
    foreach line [split [read $watch_channel] "\n"] {
        if {[string trim $line] ne ""} { lappend watch_pins [string trim $line] }
    }
    close $watch_channel
    if {[llength $watch_pins] == 0} { error "flat timing: $env(FLAT_WATCH_PINS) names no pin" }
}

# One slice SPEF serves every copy, unless a list gives each copy its own.
set slice_spefs $env(FLAT_SLICE_SPEF)
if {[llength $slice_spefs] == 1} { set slice_spefs [lrepeat [llength $slices] $slice_spefs] }
if {[llength $slice_spefs] != [llength $slices]} {
    error "flat timing: give one slice SPEF or one for each of $slices"
}

# Libraries
# No LEF is read, so the design is linked from Liberty for timing alone.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
    set groups {}
    foreach lib_file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
        set group [lindex [split [file tail $lib_file] _] 1]
        if {[dict exists $groups $group]} continue
        dict set groups $group $lib_file
        read_liberty $lib_file
    }
}
foreach macro {fakeram7_256x32 fakeregfile_64x64 fakeram7_256x256} {
    read_liberty $lib_dir/$macro.lib
}

# Port budgets of the slice
# Every [[timing.port]] entry whose name matches a port binds it, so the tightest entry wins.
proc read_budgets {file} {
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    set entries {}
    set entry {}
    foreach line [concat $lines {{[end]}}] {
        set line [regsub {#.*$} $line {}]
        if {[regexp {^\s*\[} $line]} {
            if {$entry ne ""} { lappend entries $entry }
            set entry {}
            if {[regexp {^\s*\[\[timing\.port\]\]} $line]} {
                set entry [dict create name * modes {} input {} output {}]
            }
            continue
        }
        if {$entry eq ""} continue
        if {[regexp {^\s*name\s*=\s*"([^"]*)"} $line -> value]} { dict set entry name $value }
        if {[regexp {^\s*modes\s*=\s*\[(.*)\]} $line -> value]} {
            dict set entry modes [regexp -all -inline {[^\s",]+} $value]
        }
        foreach side {input output} {
            if {[regexp "^\\s*${side}_ns\\s*=\\s*\\\[(.*)\\\]" $line -> value]} {
                dict set entry $side [regexp -all -inline {[-0-9.eE]+} $value]
            }
        }
    }
    return $entries
}

# Largest outside delay in ns that the budgets allow a port in a mode, or {} where none is set
proc budget_of {entries mode port side} {
    set bound {}
    foreach entry $entries {
        if {[llength [dict get $entry modes]] > 0 && $mode ni [dict get $entry modes]} continue
        if {![string match [dict get $entry name] $port]} continue
        set range [dict get $entry $side]
        if {$range eq ""} continue
        set high [lindex $range 1]
        if {$bound eq "" || $high < $bound} { set bound $high }
    }
    return $bound
}

set budgets [read_budgets $budget_file]
if {[llength $budgets] == 0} {
    error "flat timing: no \[\[timing.port\]\] entry in $budget_file"
}

# Setup uncertainty by clock
# Sign-off times an output budget against the slice's own capture, after its uncertainty. The
# timer gives no uncertainty back, so the value is noted as the constraints set it.
rename set_clock_uncertainty real_set_clock_uncertainty
proc set_clock_uncertainty {args} {
    set setup [lsearch -exact $args -setup]
    if {$setup >= 0} {
        foreach clock [lindex $args end] { dict set ::setup_uncertainty [get_name $clock] [lindex $args $setup+1] }
    }
    uplevel 1 [list real_set_clock_uncertainty {*}$args]
}

# Engine port budgets
# The engine's sign-off counts its port budgets from its own registers, because each slice is a macro
# there. Flat, the budget helper would take the slices' registers into its mean as well, so its
# register list is narrowed every time the constraints source it.
rename source real_source
proc source {args} {
    set result [uplevel 1 [list real_source {*}$args]]
    if {[file tail [lindex $args end]] eq "sdc.tcl" && [info commands ::clock_arrival::sinks] ne ""} {
        if {[info commands ::clock_arrival::all_sinks] ne ""} { rename ::clock_arrival::all_sinks {} }
        rename ::clock_arrival::sinks ::clock_arrival::all_sinks
        proc ::clock_arrival::sinks {clock} {
            set found {}
            dict for {corner pins} [::clock_arrival::all_sinks $clock] {
                dict for {pin latency} $pins {
                    if {[lindex [split [get_full_name $pin] /] 0] in $::slices} continue
                    dict set found $corner $pin $latency
                }
            }
            return $found
        }
    }
    return $result
}

# Mean clock arrival at a slice's registers, midway between early and late as sign-off takes it.
# Macros and clock gates are left out.
proc mean_arrival {slice clock} {
    set head "([get_name [get_clocks $clock]] ^) r "
    set sum 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {![string match $slice/* [get_full_name $pin]]} continue
        set cell [get_property $pin instance]
        if {[get_property $cell is_macro]} continue
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[get_property $output is_clock]} { set gate 1 }
        }
        if {$gate} continue
        with_output_to_variable text { report_arrival -digits 6 $pin }
        set at [string first $head $text]
        if {$at < 0} continue
        if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} continue
        set sum [expr {$sum + ($early + $late) / 2}]
        incr count
    }
    if {$count == 0} {
        error "flat timing: no clocked register found in $slice"
    }
    return [expr {$sum / $count}]
}

proc timed {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e9}]
}

set failures {}
set summary [open $report_dir/summary.rpt w]
puts $summary [format "%-6s %-6s %12s %12s %12s %12s" mode corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps]
set budget_report [open $report_dir/budgets.rpt w]
puts $budget_report [format "%-6s %-9s %-7s %10s %10s %10s  %s" mode slice side outside_ps budget_ps margin_ps port]

# Worst outside delay of each interface over the four copies, which sets its budget
set interface_report [open $report_dir/interfaces.rpt w]
puts $interface_report [format "%-6s %-10s %-7s %10s %10s %10s  %s" mode interface side outside_ps budget_ps margin_ps port]
set watch_report [open $report_dir/watched.rpt w]
puts $watch_report [format "%-6s %-9s %10s %10s  %s" mode slice setup_ps hold_ps pin]

read_verilog $slice_netlist
read_verilog $engine_netlist

foreach mode $modes {
    # Design and parasitics
    # Linking again drops the constraints of the mode before.
    link_design -hier rse_engine
    foreach slice $slices spef $slice_spefs {
        read_spef -path $slice $spef
    }
    read_spef $engine_spef

    # Constraints
    set ::clock_tree_built 1
    set ::setup_uncertainty {}
    read_sdc $constraints_dir/rse_engine.$mode.sdc
    set_propagated_clock [all_clocks]

    # Slack
    set setup_wns [sta::worst_slack -max]
    set setup_tns [sta::total_negative_slack -max]
    set hold_wns [sta::worst_slack -min]
    set hold_tns [sta::total_negative_slack -min]
    puts $summary [format "%-6s %-6s %12.1f %12.1f %12.1f %12.1f" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
    if {$setup_wns < 0} { lappend failures "$mode $corner: setup WNS $setup_wns ps" }
    if {$hold_wns < 0} { lappend failures "$mode $corner: hold WNS $hold_wns ps" }
    report_checks -path_delay max -group_path_count 5 -digits 1 > $report_dir/setup_$mode.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/hold_$mode.rpt

    # Hold slack of every endpoint under 100 ps, one line a pin (FLAT_HOLD_LIST=1), which sets
    # the flow's hold margin beside the same list of the slice alone (scripts/endpoint_slacks.tcl)
    if {[info exists env(FLAT_HOLD_LIST)] && $env(FLAT_HOLD_LIST)} {
        set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint -slack_max 100]
        if {[llength $paths] == 0} { lappend failures "$mode $corner: no endpoint for the hold list" }
        set list_channel [open $report_dir/hold_slacks_$mode.tsv w]
        foreach path $paths {
            puts $list_channel [format "%s\t%.2f" [get_property [$path pin] full_name] [sta::time_sta_ui [$path slack]]]
        }
        close $list_channel
    }

    # Watched pins
    # A scan input may have no path in the functional mode, where sign-off holds scan_en low, so
    # only the shift mode must time every watched pin.
    foreach slice $slices {
        foreach name $watch_pins {
            set pin [get_pins -quiet $slice/$name]
            if {[llength $pin] != 1} {
                lappend failures "$mode $corner: no pin $slice/$name"
                continue
            }
            set slacks {}
            foreach side {max min} {
                set path [lindex [find_timing_paths -to $pin -path_delay $side] 0]
                lappend slacks [expr {$path eq "" ? "untimed" : [format %.1f [sta::time_sta_ui [$path slack]]]}]
            }
            lassign $slacks setup hold
            puts $watch_report [format "%-6s %-9s %10s %10s  %s" $mode $slice $setup $hold $name]
            if {$mode eq "shift" && "untimed" in $slacks} {
                lappend failures "$mode $corner: $slice/$name is untimed in shift mode"
            }
            foreach slack $slacks side {setup hold} {
                if {$slack ne "untimed" && $slack < 0} { lappend failures "$mode $corner: $slice/$name $side slack $slack ps" }
            }
        }
    }

    # Enable tree in shift mode
    # Sign-off holds scan_en constant in both modes, so it never times the scan_en tree. Here the
    # case analysis is lifted in shift mode, and every path from the scan_en port to a register or
    # clock gate on clk (the SE pins in the top and all four slices) is timed at the 10 ns shift
    # clock with the port's shift budget. The SE pins of the pclk registers (the APB side's chain)
    # are crossings from scan_en's clock, which the constraints bound at 1 ns between registers
    # and which no tester shift can meet from a port 4 ns into the cycle; the tester drives
    # scan_en alike against both shift clocks, so those pins are timed against pclk instead, with
    # the same 4 ns budget counted from pclk's mean arrival at the top's registers, and the clk
    # launch into them is set aside for this check alone. The case analysis then stands again,
    # and the check's own delay and exception are removed, for the budgets below.
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
        set enable_report [open $report_dir/enable.rpt w]
        foreach side {max min} name {setup hold} {
            set path [lindex [find_timing_paths -from [get_ports scan_en] -to [get_clocks clk] -path_delay $side -sort_by_slack] 0]
            if {$path eq ""} {
                lappend failures "shift $corner: no path from scan_en is timed"
                puts $enable_report "$name untimed"
                continue
            }
            set slack [sta::time_sta_ui [$path slack]]
            puts $enable_report [format "%s %.1f ps at %s" $name $slack [get_full_name [$path pin]]]
            if {$slack < 0} { lappend failures [format "shift %s: scan_en tree %s slack %.1f ps" $corner $name $slack] }
        }
        report_checks -from [get_ports scan_en] -to [get_clocks clk] -path_delay max -digits 1 > $report_dir/enable_setup.rpt
        set pclk_enable_pins {}
        foreach pin [get_pins -quiet -of_objects [all_registers -clock pclk]] {
            if {[get_property $pin lib_pin_name] eq "SE"} { lappend pclk_enable_pins $pin }
        }
        if {[llength $pclk_enable_pins] == 0} {
            lappend failures "shift $corner: no SE pin of a pclk register found"
        } else {
            set apb_side [at_mean_arrival pclk]
            set_input_delay {*}$apb_side -max $enable_budget_ps -add_delay [get_ports scan_en]
            set_input_delay {*}$apb_side -min 0 -add_delay [get_ports scan_en]
            set_false_path -from [get_clocks clk] -to $pclk_enable_pins
            foreach side {max min} name {setup hold} {
                set paths [find_timing_paths -from [get_ports scan_en] -to $pclk_enable_pins -path_delay $side \
                    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
                if {[llength $paths] != [llength $pclk_enable_pins]} {
                    lappend failures "shift $corner: [llength $paths] of [llength $pclk_enable_pins] pclk SE pins timed for $name"
                    puts $enable_report "pclk $name [llength $paths] of [llength $pclk_enable_pins] pins timed"
                    continue
                }
                set path [lindex $paths 0]
                set slack [sta::time_sta_ui [$path slack]]
                puts $enable_report [format "pclk %s %.1f ps at %s (%d pins)" $name $slack [get_full_name [$path pin]] [llength $paths]]
                if {$slack < 0} { lappend failures [format "shift %s: scan_en tree to pclk %s slack %.1f ps" $corner $name $slack] }
            }
            report_checks -from [get_ports scan_en] -to $pclk_enable_pins -path_delay max -digits 1 > $report_dir/enable_setup_pclk.rpt
            unset_path_exceptions -from [get_clocks clk] -to $pclk_enable_pins
            unset_input_delay -clock [get_clocks pclk] [get_ports scan_en]
        }
        close $enable_report
        set_case_analysis 1 [get_ports scan_en]
    }

    # Port budgets at each slice copy
    # An input uses its late arrival at the slice pin, counted from the slice's mean clock arrival.
    # An output uses the time between its required time at the pin and the slice's next capture.
    set period [get_property [get_clocks clk] period]
    set uncertainty [expr {[dict exists $::setup_uncertainty clk] ? [dict get $::setup_uncertainty clk] : 0.0}]
    puts $budget_report [format "%-6s %-9s %-7s %10.1f" $mode all setup_uncertainty $uncertainty]
    set interfaces {}
    foreach slice $slices {
        set mean [mean_arrival $slice clk]
        foreach side {input output} {
            set worst {}
            foreach pin [get_pins $slice/*] {
                if {[get_property $pin direction] ne $side || [llength [get_property $pin clocks]] > 0} continue
                set port [string range [get_full_name $pin] [string length $slice/] end]
                set budget [budget_of $budgets $mode $port $side]
                if {$budget eq ""} continue
                if {$side eq "input"} {
                    set time [get_property $pin arrival_max]
                    if {![timed $time]} continue
                    set outside [expr {$time - $mean}]
                } else {
                    set time [get_property $pin required_max]
                    if {![timed $time]} continue
                    set outside [expr {$period + $mean - $uncertainty - $time}]
                }
                set margin [expr {1000.0 * $budget - $outside}]
                set interface [lindex [split $port _] 0]_
                set key [list $interface $side]
                if {![dict exists $interfaces $key] || $outside > [lindex [dict get $interfaces $key] 0]} {
                    dict set interfaces $key [list $outside [expr {1000.0 * $budget}] $margin $slice/$port]
                }
                if {$margin < 0} {
                    lappend failures [format "%s %s: %s/%s %s %.1f ps over its budget of %.0f ps" \
                        $mode $corner $slice $port $side [expr {-$margin}] [expr {1000.0 * $budget}]]
                }
                if {$worst eq "" || $margin < [lindex $worst 2]} {
                    set worst [list $outside [expr {1000.0 * $budget}] $margin $port]
                }
            }
            if {$worst eq ""} {
                lappend failures "$mode $corner: no timed $side pin of $slice"
                continue
            }
            lassign $worst outside budget margin port
            puts $budget_report [format "%-6s %-9s %-7s %10.1f %10.1f %10.1f  %s" \
                $mode $slice $side $outside $budget $margin $port]
        }
        puts $budget_report [format "%-6s %-9s %-7s %10.1f" $mode $slice clock $mean]
    }
    foreach key [lsort [dict keys $interfaces]] {
        lassign $key interface side
        lassign [dict get $interfaces $key] outside budget margin port
        puts $interface_report [format "%-6s %-10s %-7s %10.1f %10.1f %10.1f  %s" \
            $mode $interface $side $outside $budget $margin $port]
    }
}
close $summary
close $budget_report
close $interface_report
close $watch_report

set verdict [open $report_dir/verdict.rpt w]
if {[llength $failures] == 0} {
    puts $verdict "PASS $corner"
} else {
    puts $verdict "FAIL $corner"
    puts $verdict [join [lrange $failures 0 49] "\n"]
    if {[llength $failures] > 50} { puts $verdict "and [expr {[llength $failures] - 50}] more" }
}
close $verdict

if {[llength $failures] > 0} {
    error "flat timing at $corner: [llength $failures] failures, the first: [lindex $failures 0]"
}
