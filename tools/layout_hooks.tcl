# Layout tool hooks

# The flow's scripts call these procedures where laypnr has a command of its
# own that OpenROAD lacks. tools/flow.mk names this file in LAYOUT_HOOKS.

# Wire estimates that follow the extraction rules
proc follow_extraction_rules {rules} {
    set_extraction_rules_file $rules
}

# Extraction that times the design at once
proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# Router's clean-up of markers left after detailed routing
proc finish_routes {} {
    finish_route
}

# Opens, dead ends and loops by metal alone
proc count_wiring_faults {} {
    return [check_wiring]
}

# Rounds of repair on extracted wires, each routed and extracted again
proc repair_routed_design {rules setup_margin hold_margin bottom_layer top_layer} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}
