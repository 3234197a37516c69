# Steps of the layout flow that use the router's own commands
# The layout scripts call these procedures by their neutral names, so another router needs only a
# new copy of this file. Each procedure says what the flow expects of it.

# Leave out the buffering of nets into and over hardened blocks against crosstalk, which the
# router's repairs would otherwise add on their own; the setting is kept in the database.
proc hook_no_crosstalk_buffering {} {
    set_signoff_parts -noise_cures 0
}

# Repair on the routed database: extract, repair limits, setup and hold, route the changed nets
# again, and keep a round only where it gained. Extraction reads the kit's rules file.
proc hook_repair_routed {rules_file rounds hold_margin max_utilization {setup_margin 0}} {
    repair_routed_timing -rounds $rounds -hold_margin $hold_margin -setup_margin $setup_margin \
        -extract_args [list -ext_model_file $rules_file] \
        -design_args [list -max_utilization $max_utilization] \
        -hold_args [list -max_utilization $max_utilization] \
        -repair_args [list -max_utilization $max_utilization]
}

# Faults left in the routing: the router's markers after a last mending pass, and opens or dead
# ends of the wiring. Returns {markers faults}.
proc hook_routing_faults {} {
    set markers [finish_route]
    set faults [check_wiring]
    return [list $markers $faults]
}

# Effort of the repairs that follow in the session (normal or high): high takes longer and closes
# more of the paths that sit right at their targets.
proc hook_repair_effort {level} {
    set_effort $level
}
