set block [ord::get_db_block]

# SUPPLY
# M8 and M9 carry no resistance in the platform, and the grid check needs one.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

# CONSTRAINTS
# An endpoint that no constraint reaches stops the flow.
if {![check_setup -verbose -unconstrained_endpoints]} {
    utl::error FLW 950 "Some endpoints are unconstrained."
}

# SCAN ENABLE TREE
set scan_enable [[$block findBTerm scan_en] getNet]
set fanout [llength [$scan_enable getITerms]]
if {$fanout > 64} {
    utl::error FLW 951 "scan_en drives $fanout pins unbuffered."
}

# TIMING AT PLACEMENT
set reports $::env(REPORTS_DIR)
report_worst_slack -max -digits 1 > $reports/3_place_wns.rpt
report_tns -digits 1 >> $reports/3_place_wns.rpt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/3_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt

# DATABASE FOR SIGN-OFF AND EQUIVALENCE
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_place.v
