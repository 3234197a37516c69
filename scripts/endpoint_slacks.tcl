# Slack of every endpoint under a bound, one line a pin, from a stage database
#
# The hold list at FF serves the derivation of the flow's hold margin (Specification, Hold repair
# and clock latency): the same endpoints are listed on the global-route estimate and on the final
# layout with sign-off's extracted parasitics, and the differences show how much hold the flow's
# estimate overstates. The setup list at SS shows the paths into and out of the SRAMs. With
# SLACK_FREE_ENABLE=1 scan_en is left free, as the repairs of release 1.1 saw it, which adds the SE
# pins; by default the functional case analysis stands, as in every repair from release 1.2 on, and
# a scan flop's SI pin is listed all the same, since the kit's scan flop checks SI whatever SE holds.
#
# SLACK_LEVEL     slice or engine
# SLACK_DATABASE  stage database (.odb)
# SLACK_SPEF      parasitics to read; empty for the global-route estimate
# SLACK_SIDE      min (hold at FF, the default) or max (setup at SS)
# SLACK_OUT       tab-separated list written: pin, slack in ps, kind of endpoint, start point
# SLACK_BOUND     largest slack listed, in ps (default 100)

set level $env(SLACK_LEVEL)
set out_file $env(SLACK_OUT)
set bound 100
if {[info exists env(SLACK_BOUND)]} { set bound $env(SLACK_BOUND) }
set side min
if {[info exists env(SLACK_SIDE)] && $env(SLACK_SIDE) ne ""} { set side $env(SLACK_SIDE) }
if {$side ni {min max}} { error "endpoint slacks: SLACK_SIDE is min or max, not $side" }

set lib_corners [expr {$side eq "min" ? "FF" : "SS"}]
set ::clock_tree_built 1
if {$level eq "engine"} { set budget_view 0 }
source flow/$level/libraries.tcl
if {![file readable $env(SLACK_DATABASE)]} { error "endpoint slacks: cannot read $env(SLACK_DATABASE)" }
read_db $env(SLACK_DATABASE)
if {$env(SLACK_SPEF) eq ""} {
    estimate_parasitics -global_routing
} else {
    if {![file readable $env(SLACK_SPEF)]} { error "endpoint slacks: cannot read $env(SLACK_SPEF)" }
    read_spef $env(SLACK_SPEF)
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {[info exists env(SLACK_FREE_ENABLE)] && $env(SLACK_FREE_ENABLE)} { unset_case_analysis [get_ports scan_en] }

proc endpoint_kind {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} { return port }
    set cell_name [get_property [get_cells -of_objects $pin] ref_name]
    set port_name [get_property $pin lib_pin_name]
    if {[string match fake* $cell_name]} { return sram }
    if {[string match u_slice* $pin_name] || [string match rse_slice* $cell_name]} { return slice }
    if {$port_name eq "SI"} { return scan_in }
    if {$port_name eq "SE"} { return scan_enable }
    return data
}

set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max $bound]
if {[llength $paths] == 0} { error "endpoint slacks: no endpoint under $bound ps" }
set channel [open $out_file.part w]
foreach path $paths {
    set pin_name [get_property [$path pin] full_name]
    set from [get_full_name [get_property $path startpoint]]
    puts $channel [format "%s\t%.2f\t%s\t%s" $pin_name [sta::time_sta_ui [$path slack]] [endpoint_kind $pin_name] $from]
}
close $channel
file rename -force $out_file.part $out_file
puts "endpoint slacks: [llength $paths] endpoints under $bound ps ($side) written to $out_file"
