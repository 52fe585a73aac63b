set reports $::env(REPORTS_DIR)

# TIMING ON EXTRACTED PARASITICS
# The final report reads the parasitics for one corner only, so each corner
# reads them again here.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -max -digits 1 > $reports/6_final_wns.rpt
report_tns -digits 1 >> $reports/6_final_wns.rpt
report_worst_slack -min -digits 1 >> $reports/6_final_wns.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/6_final_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/6_final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
