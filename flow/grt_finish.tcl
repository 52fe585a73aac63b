set reports $::env(REPORTS_DIR)

# SCAN ENABLE TREE
# The constraints hold scan_en low, and the timer then skips its nets, so
# its buffer tree gets no slew repair. It is freed for that repair alone,
# because its input delays on both clocks would fail the crossing bounds.
# Placement estimates put its slews at two thirds of the routed ones, so the
# repair waits for the global routes.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# THRESHOLDS BY SLACK
# A build that sets thresholds by slack moves the cones that the repair on
# global routes left failing. The swap keeps every footprint and route.
if {[info exists ::env(TSE_THRESHOLDS_TCL)]} {
    set ::env(TSE_VT_STAGE) grt
    source $::env(TSE_THRESHOLDS_TCL)
}

# TIMING ON GLOBAL ROUTES
report_worst_slack -max -digits 1 > $reports/5_1_grt_wns.rpt
report_tns -digits 1 >> $reports/5_1_grt_wns.rpt
report_worst_slack -min -digits 1 >> $reports/5_1_grt_wns.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/5_1_grt_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/5_1_grt_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_electrical.rpt

write_def $::env(RESULTS_DIR)/5_1_grt.def
