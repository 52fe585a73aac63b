set reports $::env(REPORTS_DIR)

# TIMING ON GLOBAL ROUTES
report_worst_slack -max -digits 1 > $reports/5_1_grt_wns.rpt
report_tns -digits 1 >> $reports/5_1_grt_wns.rpt
report_worst_slack -min -digits 1 >> $reports/5_1_grt_wns.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/5_1_grt_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/5_1_grt_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_electrical.rpt

write_def $::env(RESULTS_DIR)/5_1_grt.def
