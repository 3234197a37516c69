# Constraints for the hand-off: one mode's SDC at one corner, with each port budget's reference
# register written out by name, so that the chip's timer needs no helper script.
#
# The project's SDCs count port budgets from the register nearest the mean clock arrival, which a
# helper script finds in the routed layout while the SDC is read. With SDC_STEP=resolve this session
# reads the SDC as sign-off does, notes each register that the helper chose, writes the SDC again
# with those registers named and the helper left out, and reports the slack of every path from an
# input and to an output. With SDC_STEP=check a fresh session reads the written SDC alone and makes
# the same report; make compares the two.
#
# Environment: SDC_STEP, SDC_LEVEL (rse_slice or rse_engine), LIB_CORNER, SDC_DB, SDC_SPEF, SDC_IN
# (resolve), SDC_OUT (written by resolve, read by check), SDC_REPORT; SLICE_BUILD for the engine's
# slice views.

set step $env(SDC_STEP)
set level $env(SDC_LEVEL)
set lib_corners $env(LIB_CORNER)
switch -- $level {
    rse_slice { source flow/slice/libraries.tcl }
    rse_engine { source flow/engine/libraries.tcl }
    default { error "handoff_sdc: unknown level $level" }
}
read_db $env(SDC_DB)
read_spef $env(SDC_SPEF)
set ::clock_tree_built 1

namespace eval ::handoff_sdc {
    variable results {}

    # Words of the helper's answer as SDC text, the reference pin by its full name
    proc words_text {words} {
        set parts {}
        foreach {option value} $words {
            switch -- $option {
                -clock { lappend parts "-clock [list $value]" }
                -reference_pin { lappend parts "-reference_pin \[get_pins [list [get_full_name $value]]\]" }
                default { error "handoff_sdc: unexpected option $option from the helper" }
            }
        }
        return "\[list [join $parts { }]\]"
    }

    # Called right after the SDC has sourced the helper: every later answer is also noted
    proc wrap {} {
        if {[info commands ::handoff_sdc::helper_at_mean_arrival] ne ""} {
            rename ::handoff_sdc::helper_at_mean_arrival {}
        }
        rename ::at_mean_arrival ::handoff_sdc::helper_at_mean_arrival
        proc ::at_mean_arrival {clock} {
            set words [::handoff_sdc::helper_at_mean_arrival $clock]
            lappend ::handoff_sdc::results [::handoff_sdc::words_text $words]
            return $words
        }
    }
}

set helper_pattern {(?n)^[ \t]*source[ \t]+\S*/sdc\.tcl[ \t]*$}
set call_pattern {\[at_mean_arrival\s+[A-Za-z_][A-Za-z0-9_]*\s*\]}

if {$step eq "resolve"} {
    set channel [open $env(SDC_IN)]
    set text [read $channel]
    close $channel
    if {[regexp {mean_clock_arrival|clock_arrival::} $text]} {
        error "handoff_sdc: $env(SDC_IN) uses a helper command that this script cannot write out"
    }
    set calls [regexp -all -inline $call_pattern $text]
    set helpers [regexp -all $helper_pattern $text]
    if {[llength $calls] > 0 && $helpers == 0} {
        error "handoff_sdc: $env(SDC_IN) calls at_mean_arrival without sourcing the helper"
    }
    # The SDC as read here: the helper, then the wrapper around its answer
    regsub -all $helper_pattern $text "&\n::handoff_sdc::wrap" wrapped
    set work_sdc $env(SDC_OUT).wrapped
    set channel [open $work_sdc w]
    puts -nonewline $channel $wrapped
    close $channel
    read_sdc $work_sdc
    file delete $work_sdc
    set results $::handoff_sdc::results
    if {[llength $results] != [llength $calls]} {
        error "handoff_sdc: $env(SDC_IN) has [llength $calls] calls of at_mean_arrival in its text, and\
            [llength $results] were made while it was read"
    }
    # The SDC written out: each call replaced by its answer, in order
    set out {}
    set rest $text
    foreach answer $results {
        regexp -indices $call_pattern $rest where
        lassign $where first last
        append out [string range $rest 0 [expr {$first - 1}]] $answer
        set rest [string range $rest [expr {$last + 1}] end]
    }
    append out $rest
    # The helper also propagated every clock once the tree was built; the written SDC says so itself.
    append out "\n# The clock tree is built, so every clock is propagated.\nset_propagated_clock \[all_clocks\]\n"
    regsub -all $helper_pattern $out {# (the helper that chose each reference register is not needed here)} out
    set header "# [file tail $env(SDC_OUT)]: written by flow/handoff_sdc.tcl from [file tail $env(SDC_IN)] for\n"
    append header "# the routed $level at the [string tolower $lib_corners] corner. Each port budget counts from the\n"
    append header "# register whose clock arrival lies nearest the mean of the clock's registers in this layout.\n\n"
    set channel [open $env(SDC_OUT) w]
    puts -nonewline $channel $header$out
    close $channel
} elseif {$step eq "check"} {
    set channel [open $env(SDC_OUT)]
    set text [read $channel]
    close $channel
    if {[regexp $helper_pattern $text] || [regexp {at_mean_arrival|clock_arrival} $text]} {
        error "handoff_sdc: $env(SDC_OUT) still needs the helper"
    }
    read_sdc $env(SDC_OUT)
} else {
    error "handoff_sdc: unknown step $step"
}

# Slack of every path from an input and to an output, worst per endpoint, at both delays
# The first update of timing goes to the log, with any warning that it raises.
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set report $env(SDC_REPORT)
file delete $report
foreach delay {max min} {
    report_checks -path_delay $delay -from [all_inputs -no_clocks] -format end -group_path_count 1000000 \
        -endpoint_path_count 1 -digits 3 >> $report
    report_checks -path_delay $delay -to [all_outputs] -format end -group_path_count 1000000 \
        -endpoint_path_count 1 -digits 3 >> $report
}
