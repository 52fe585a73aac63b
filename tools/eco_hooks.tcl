# The layout tool's own commands for an ECO on a routed database. The flow's
# ECO scripts call these procedures and nothing of the tool's own.

# Parasitics that the timer uses at once
proc eco_extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# An edit session on the routed design, opened before the edits
proc eco_open_changes {} {
    follow_edits
}

# The design takes on the target netlist and keeps the cells that still serve
proc eco_update_netlist {target} {
    update_netlist $target
}

# Places the changed cells, routes the changed nets and extracts
proc eco_route_changes {rules} {
    return [follow_edits -detailed -extract_args "-ext_model_file $rules"]
}

# Setup and hold repair on extracted parasitics. Late nets are not rerouted
# on faster layers, which would move released wires.
proc eco_repair {rules} {
    repair_routed_timing -skip_layers -extract_args "-ext_model_file $rules"
}
