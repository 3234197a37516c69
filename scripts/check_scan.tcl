# Traces every scan chain of a routed level from scan_in to scan_out

set_thread_count 4

set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lef_file $env(CHECK_LEFS) { read_lef $lef_file }
read_db $env(CHECK_DATABASE)

set block [ord::get_db_block]
set chains $env(CHECK_CHAINS)
set faults {}

# Loads reached from a net through the kit's buffers (BUF, HB) and inverters (INV, and CKINVDC, which
# timing repair also puts on data nets): {iterm_or_port inversions}
proc reached {net inversions} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list $bterm $inversions] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINVDC)} $master_name]} {
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            set step [regexp {^(INV|CKINVDC)} $master_name]
            set found [concat $found [reached $output [expr {$inversions + $step}]]]
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list $iterm $inversions]
        }
    }
    return $found
}

set visited 0
set on_chain {}
foreach chain $chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set inversions 0
    set length 0
    while {1} {
        set next [reached $net $inversions]
        if {[llength $next] != 1} {
            lappend faults "chain $chain: [llength $next] scan loads after $length flops on [$net getName]"
            break
        }
        lassign [lindex $next 0] load inversions
        if {[string match *dbBTerm* $load]} {
            if {[$load getName] ne "scan_out\[$chain\]"} {
                lappend faults "chain $chain ends on [$load getName]"
            }
            break
        }
        set name [string map {\\ {}} [[$load getInst] getName]]
        if {[dict exists $on_chain $name]} {
            lappend faults "chain $chain comes back to $name"
            break
        }
        incr length
        incr inversions
        dict set on_chain $name $chain
        set net [[[$load getInst] findITerm QN] getNet]
    }
    if {$inversions % 2 != 0} {
        lappend faults "chain $chain inverts from scan_in to scan_out"
    }
    incr visited $length
    puts [format "check_scan: chain %d has %d flops and %d inversions" $chain $length $inversions]
}

# Every flop of the level is on a chain, or listed as kept off with its reason
set off_chain {}
set list_channel [open $env(CHECK_OFF_CHAIN)]
foreach line [split [read $list_channel] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(\S+)\s+(\S+)\s+(\S.*)$} $line -> level pattern reason]} {
        error "check_scan: cannot read the line '$line' of $env(CHECK_OFF_CHAIN)"
    }
    if {$level eq $env(CHECK_LEVEL)} { dict set off_chain $pattern 0 }
}
close $list_channel

set flops 0
set kept_off 0
set unlisted {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(ASYNC_DFF|DFF|SDF|DHL|DLL)} $master_name]} continue
    incr flops
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $on_chain $name]} continue
    set listed 0
    dict for {pattern count} $off_chain {
        if {[regexp $pattern $name]} {
            dict incr off_chain $pattern
            set listed 1
        }
    }
    if {$listed} {
        incr kept_off
    } else {
        lappend unlisted "$name ($master_name)"
    }
}
dict for {pattern count} $off_chain {
    if {$count == 0} { lappend faults "the kept-off entry $pattern matches no flop off the chains" }
}
puts [format "check_scan: %d flops, %d on the chains, %d kept off as listed" $flops $visited $kept_off]
if {$flops == 0} { lappend faults "the level has no flops" }

# A cut chain leaves every flop behind the cut off the chains, so only the first few are named
# and the chain faults come last, where a log's tail shows them.
set shown 8
set first {}
if {[llength $unlisted] > $shown} {
    lappend first "[llength $unlisted] flops in all are on no chain and not listed as kept off"
}
foreach flop [lrange $unlisted 0 [expr {$shown - 1}]] {
    lappend first "$flop is on no chain and not listed as kept off"
}
set faults [concat $first $faults]

if {[llength $faults] > 0} {
    foreach text $faults { puts "check_scan: FAIL $text" }
    error "check_scan: [llength $faults] faults"
}
puts "check_scan: PASS, $visited flops on [llength $chains] chains, $kept_off kept off as listed"
