# Cells added by repair and the clock tree, by cause, from a level's stage databases

set level $env(HOLD_LEVEL)
set report_dir $env(HOLD_REPORT_DIR)
file mkdir $report_dir

proc read_stage_db {path} {
    if {![file readable $path]} { error "hold_breakdown: cannot read $path" }
    read_db $path
}

proc tail_name {name} {
    return [lindex [split $name /] end]
}

# Instance names of one stage
# A session holds one database, so each earlier stage is listed in a session of its own.
if {[info exists env(HOLD_STAGE)]} {
    source flow/$level/libraries.tcl
    set stage $env(HOLD_STAGE)
    read_stage_db $build/$stage/$stage.odb
    set list_file $report_dir/names_$stage.txt
    set channel [open $list_file.part w]
    foreach inst [[ord::get_db_block] getInsts] {
        puts $channel [list [$inst getName] [[$inst getMaster] getName]]
    }
    close $channel
    file rename -force $list_file.part $list_file
    puts "hold_breakdown: $stage lists [llength [[ord::get_db_block] getInsts]] instances"
    exit
}

# Reports of an earlier run go first, so that a failed run leaves none.
file delete $report_dir/summary.rpt $report_dir/cells.rpt $report_dir/other.rpt

# Stage of origin of every instance
set stages $env(HOLD_STAGES)
set baseline [lindex $stages 0]
set placed_stage $env(HOLD_PLACED_STAGE)
if {$placed_stage ni $stages} { error "hold_breakdown: placed stage $placed_stage is not among $stages" }

set origin [dict create]
foreach stage $stages {
    set list_file $report_dir/names_$stage.txt
    if {![file readable $list_file]} { error "hold_breakdown: no instance list of stage $stage ($list_file)" }
    set channel [open $list_file]
    set listed 0
    while {[gets $channel line] >= 0} {
        lassign $line name master
        if {![dict exists $origin $name]} { dict set origin $name $stage }
        if {$stage eq $placed_stage} { dict set placed $name $master }
        incr listed
    }
    close $channel
    if {$listed == 0} { error "hold_breakdown: instance list of stage $stage is empty" }
}

# Final layout at FF, or the global-route database on its estimate (HOLD_LAST=grt)
# Hold is timed under the functional constraints, as every repair sees it from release 1.2 on; the
# kit's scan flop checks SI whatever SE holds, so the shift paths are timed too.
set last final
if {[info exists env(HOLD_LAST)] && $env(HOLD_LAST) ne ""} { set last $env(HOLD_LAST) }
if {$last ni {final grt}} { error "hold_breakdown: HOLD_LAST is final or grt, not $last" }
set lib_corners FF
set ::clock_tree_built 1
source flow/$level/libraries.tcl
read_stage_db $build/$last/$last.odb
if {$last eq "final"} {
    set spef_file $build/final/rse_$level.spef
    if {![file readable $spef_file]} { error "hold_breakdown: cannot read $spef_file" }
    read_spef $spef_file
} else {
    estimate_parasitics -global_routing
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Cell kinds
proc counted {master_name is_block} {
    return [expr {!$is_block && ![regexp {^(TAPCELL|FILLER)} $master_name]}]
}

proc cell_class {master_name} {
    if {[string match HB* $master_name]} { return "delay cells" }
    if {[regexp {^(BUF|CKBUF)} $master_name]} { return "buffers" }
    if {[regexp {^(INV|CKINV)} $master_name]} { return "inverters" }
    if {[string match TIE* $master_name]} { return "tie cells" }
    return "logic"
}

# Input pin of a cell with one input and one output (buffer, inverter or delay cell), else ""
proc single_input {master} {
    global single_inputs
    set name [$master getName]
    if {![info exists single_inputs($name)]} {
        set inputs {}
        set outputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
            switch [$mterm getIoType] {
                INPUT { lappend inputs [$mterm getName] }
                OUTPUT { incr outputs }
            }
        }
        set single_inputs($name) [expr {[llength $inputs] == 1 && $outputs == 1 ? [lindex $inputs 0] : ""}]
    }
    return $single_inputs($name)
}

proc added {inst} {
    global origin baseline
    set name [$inst getName]
    return [expr {![dict exists $origin $name] || [dict get $origin $name] ne $baseline}]
}

proc passes {inst} {
    return [expr {[added $inst] && ![[$inst getMaster] isBlock] && [single_input [$inst getMaster]] ne ""}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Real driver behind a cell, through added buffers: an iterm, a bterm or ""
# A logic or tie cell is its own driver.
proc driver_of {inst} {
    set pin [single_input [$inst getMaster]]
    if {$pin eq ""} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { return $iterm }
        }
        return ""
    }
    set iterm [$inst findITerm $pin]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        if {[$net getSigType] eq "CLOCK"} { set ::on_clock 1 }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return $bterm }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set source [$driver getInst]
        if {![passes $source]} { return $driver }
        set iterm [$source findITerm [single_input [$source getMaster]]]
    }
    return ""
}

# Real loads after a cell, through added buffers: iterms and bterms
proc loads_of {inst} {
    set loads {}
    set pending [list [output_net $inst]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK"} { set ::on_clock 1 }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend loads $bterm }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[passes $load]} {
                lappend pending [output_net $load]
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

proc is_bterm {object} {
    return [string match *dbBTerm* $object]
}

proc pin_of {iterm} {
    return [[$iterm getMTerm] getName]
}

proc master_of {iterm} {
    return [[[$iterm getInst] getMaster] getName]
}

# Location of the net a cell sits on, from its real driver and loads
proc location {driver loads} {
    if {$::on_clock} { return "clock tree" }
    if {[llength $loads] == 0 || $driver eq ""} { return "other" }
    set terms [concat [list $driver] $loads]
    foreach term $loads {
        if {![is_bterm $term] && [string match fake* [master_of $term]]} { return "SRAM inputs" }
    }
    if {![is_bterm $driver] && [string match fake* [master_of $driver]]} { return "SRAM outputs" }
    foreach term $terms {
        if {![is_bterm $term] && [master_of $term] eq "rse_slice"} { return "band crossings" }
    }
    set enable 1
    foreach term $loads {
        if {[is_bterm $term] || [pin_of $term] ne "SE"} { set enable 0 }
    }
    if {$enable} { return "scan enable" }
    foreach term $terms {
        if {[is_bterm $term]} { return "ports" }
        if {[regexp {^scan_(in_buffer|out_driver)_} [[$term getInst] getName]]} { return "ports" }
    }
    set hop [expr {[regexp {^SDF} [master_of $driver]] && [pin_of $driver] in {QN Q}}]
    foreach term $loads {
        if {![regexp {^SDF} [master_of $term]] || [pin_of $term] ne "SI"} { set hop 0 }
    }
    if {$hop} { return "scan hops" }
    return "logic paths"
}

# Repair step that made a cell, from its name
proc mechanism {inst} {
    set master_name [[$inst getMaster] getName]
    set name [tail_name [$inst getName]]
    if {[string match TIE* $master_name]} { return tie }
    if {[regexp {^hold[0-9]+$} $name]} { return hold }
    if {[regexp {^(rebuffer|load_slew|remap)[0-9]+$} $name]} { return setup }
    if {[regexp {^(input|output)[0-9]+$} $name]} { return port }
    if {[regexp {^clk(buf|inv)_} $name]} { return clock }
    return ""
}

proc cause {mechanism location} {
    switch $mechanism {
        hold { return $location }
        setup { return "setup/slew repair" }
        port { return "port buffers" }
        clock { return "clock tree" }
        tie { return "tie cells" }
    }
}

# Added cells
set after_placed [lrange [concat $stages $last] [expr {[lsearch $stages $placed_stage] + 1}] end]
foreach table {by_cause by_class by_location by_slice endpoints} { set $table [dict create] }
set cells_file [open $report_dir/cells.rpt.part w]
puts $cells_file [join {stage master cause location slack_ps cell} \t]
set unknown {}
set others {}
set final_count 0
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[string match FILLER* $master_name]} { incr fill }
    if {![counted $master_name [$master isBlock]]} continue
    incr final_count
    if {![added $inst]} continue
    set stage $last
    if {[dict exists $origin [$inst getName]]} { set stage [dict get $origin [$inst getName]] }
    set kind [mechanism $inst]
    if {$kind eq ""} {
        lappend unknown "[$inst getName] ($master_name)"
        continue
    }
    set ::on_clock [expr {$kind eq "clock"}]
    set driver [driver_of $inst]
    set loads [loads_of $inst]
    set where [location $driver $loads]
    set bucket [cause $kind $where]
    if {$where eq "other"} { lappend others "[$inst getName] ($master_name, $kind)" }

    # Hold slack at the real loads of a hold cell
    set worst ""
    if {$kind eq "hold"} {
        foreach term $loads {
            if {[is_bterm $term]} {
                set pin [sta::find_pin [$term getName]]
            } else {
                set pin [sta::db_to_sta_pin $term]
            }
            if {$pin eq "" || $pin eq "NULL"} continue
            set slack [sta::pin_property $pin slack_min]
            if {$slack eq "" || abs($slack) > 1e6} continue
            dict set endpoints $bucket [get_full_name $pin] $slack
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    if {$worst eq ""} { set worst_text - } else { set worst_text [format %.1f $worst] }
    puts $cells_file [join [list $stage [regsub {_ASAP7_75t_[RL]$} $master_name {}] $bucket $where $worst_text \
        [$inst getName]] \t]
    dict incr by_cause [list $bucket $stage]
    dict incr by_class [list $bucket [cell_class $master_name] [expr {$stage in $after_placed}]]
    dict incr by_location [list $kind $where]
    if {$where eq "band crossings" && $kind eq "hold"} {
        foreach term [concat [list $driver] $loads] {
            if {![is_bterm $term] && [master_of $term] eq "rse_slice"} {
                dict incr by_slice [[$term getInst] getName]
                break
            }
        }
    }
}
close $cells_file
if {[llength $unknown] > 0} {
    error "hold_breakdown: [llength $unknown] added cells made by no known step, such as [join [lrange $unknown 0 9] {, }]"
}
file rename -force $report_dir/cells.rpt.part $report_dir/cells.rpt

# Cells removed since placement
set removed [dict create]
set placed_count 0
dict for {name master_name} $placed {
    if {![counted $master_name [regexp {^(fake|rse_slice)} $master_name]]} continue
    incr placed_count
    if {[$block findInst $name] ne "NULL"} continue
    regsub -all {[0-9]+} [tail_name $name] {#} pattern
    if {![regexp {^(rebuffer|load_slew|hold|remap|scan_en_buffer|input|output)} $pattern]} { set pattern "synthesized cells" }
    dict incr removed $pattern
}

# Tables
set stage_columns {}
foreach stage [concat [lrange $stages 1 end] $last] {
    if {[llength [dict filter $by_cause script {key number} { expr {[lindex $key 1] eq $stage} }]] > 0} {
        lappend stage_columns $stage
    }
}
set order {"SRAM inputs" "SRAM outputs" "scan hops" "scan enable" "band crossings" "ports" "logic paths" "other"
    "clock tree" "setup/slew repair" "port buffers" "tie cells"}

proc count {dictionary key} {
    if {[dict exists $dictionary $key]} { return [dict get $dictionary $key] }
    return 0
}

set added_after 0
foreach bucket $order {
    foreach stage $after_placed { incr added_after [count $by_cause [list $bucket $stage]] }
}
set removed_count 0
dict for {pattern number} $removed { incr removed_count $number }
if {$final_count - $placed_count != $added_after - $removed_count} {
    error "hold_breakdown: $placed_count placed and $final_count final cells differ by\
        [expr {$final_count - $placed_count}], but $added_after were added and $removed_count removed"
}

set summary [open $report_dir/summary.rpt.part w]
puts $summary "rse_$level: $placed_count cells after placement repair, $final_count in the $last layout (taps, fill and macros aside)"
puts $summary [format "added after placement repair %d, removed %d, net %+d (%.1f%% of the placed count)" \
    $added_after $removed_count [expr {$final_count - $placed_count}] \
    [expr {100.0 * ($final_count - $placed_count) / $placed_count}]]
puts $summary ""

puts $summary "Added cells by cause and stage (cells alive in the $last layout)"
set header [format "%-18s" cause]
foreach stage $stage_columns { append header [format " %8s" $stage] }
append header [format " %9s %7s %7s" "after $placed_stage" "share" "placed"]
puts $summary $header
set column_totals [dict create]
foreach bucket $order {
    set line [format "%-18s" $bucket]
    set after 0
    set any 0
    foreach stage $stage_columns {
        set number [count $by_cause [list $bucket $stage]]
        dict incr column_totals $stage $number
        append line [format " %8d" $number]
        if {$stage in $after_placed} { incr after $number }
        incr any $number
    }
    if {$any == 0} continue
    append line [format " %9d %6.1f%% %6.1f%%" $after [expr {$added_after ? 100.0 * $after / $added_after : 0}] \
        [expr {100.0 * $after / $placed_count}]]
    puts $summary $line
}
set line [format "%-18s" total]
foreach stage $stage_columns { append line [format " %8d" [count $column_totals $stage]] }
append line [format " %9d %6.1f%% %6.1f%%" $added_after 100.0 [expr {100.0 * $added_after / $placed_count}]]
puts $summary $line
puts $summary ""

puts $summary "Removed after placement repair"
dict for {pattern number} $removed { puts $summary [format "  %-24s %6d" $pattern $number] }
puts $summary ""

puts $summary "Added after placement repair by cause and cell class"
set classes {"delay cells" buffers inverters logic "tie cells"}
set header [format "%-18s" cause]
foreach class $classes { append header [format " %11s" $class] }
puts $summary $header
foreach bucket $order {
    set line [format "%-18s" $bucket]
    set any 0
    foreach class $classes {
        set number [count $by_class [list $bucket $class 1]]
        append line [format " %11d" $number]
        incr any $number
    }
    if {$any > 0} { puts $summary $line }
}
puts $summary ""

puts $summary "Every added cell by repair step and location (from $baseline on)"
set kinds {hold setup port clock tie}
set header [format "%-18s" location]
foreach kind $kinds { append header [format " %7s" $kind] }
puts $summary $header
foreach where {"SRAM inputs" "SRAM outputs" "scan hops" "scan enable" "band crossings" "ports" "logic paths" "clock tree" "other"} {
    set line [format "%-18s" $where]
    set any 0
    foreach kind $kinds {
        set number [count $by_location [list $kind $where]]
        append line [format " %7d" $number]
        incr any $number
    }
    if {$any > 0} { puts $summary $line }
}
puts $summary ""

if {[dict size $by_slice] > 0} {
    puts $summary "Hold cells on band crossings by slice"
    dict for {slice number} $by_slice { puts $summary [format "  %-12s %6d" $slice $number] }
    puts $summary ""
}

# Hold slack of the repaired endpoints
set bins {0 5 10 15 20 25 30 40 50 75}
puts $summary "Hold slack at FF (ps) of the loads behind hold cells, each pin once"
set header [format "%-16s %6s %7s %7s %7s %7s" cause pins worst p10 median p90]
set previous "<"
foreach bin $bins {
    append header [format " %6s" "$previous$bin"]
    set previous "$bin-"
}
append header [format " %6s" ">=[lindex $bins end]"]
puts $summary $header
dict for {bucket pins} $endpoints {
    set slacks [lsort -real [dict values $pins]]
    set size [llength $slacks]
    set line [format "%-16s %6d %7.1f %7.1f %7.1f %7.1f" $bucket $size [lindex $slacks 0] \
        [lindex $slacks [expr {$size / 10}]] [lindex $slacks [expr {$size / 2}]] [lindex $slacks [expr {9 * $size / 10}]]]
    set low -1e9
    foreach bin [concat $bins 1e9] {
        set number 0
        foreach slack $slacks { if {$slack >= $low && $slack < $bin} { incr number } }
        append line [format " %6d" $number]
        set low $bin
    }
    puts $summary $line
}
puts $summary ""
puts $summary [format "hold_wns_ff_ps %.1f (functional case analysis)" [sta::worst_slack -min]]
puts $summary "fill $fill (not counted)"

puts $summary "cells of no known location [llength $others], listed in other.rpt"
close $summary
set channel [open $report_dir/other.rpt w]
foreach entry $others { puts $channel $entry }
close $channel
file rename -force $report_dir/summary.rpt.part $report_dir/summary.rpt
puts [read [set channel [open $report_dir/summary.rpt]]]
close $channel
