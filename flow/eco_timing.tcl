source $::env(TSE_ROOT)/flow/eco_setup.tcl

# ONE MODE ON EXTRACTED PARASITICS
read_db $::env(TSE_TIMING_ODB)
set ::clock_tree_built 1
read_sdc $::env(TSE_TIMING_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(TSE_TIMING_SPEF)
}
report_corners $::env(TSE_TIMING_MODE) $::env(TSE_TIMING_REPORT)
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $::env(TSE_TIMING_REPORT)
