set reports $::env(REPORTS_DIR)

# CLOCK NET RULE
# Every clock net gets double spacing on M5 to M7, at the least width. The
# router cannot keep double width there, because the width tables of M6 and
# M7 lack it and a wide M5 wire needs cuts as wide below it. It then drops
# the spacing too.
create_ndr -name clock_double -spacing {M5:M7 *2}
assign_ndr -ndr clock_double -all_clocks

# CONSTRAINTS WITH THE TREE
# Port budgets count from the mean arrival at the flops, which exists only
# now. The flow no longer holds the path to the constraints at this stage.
set ::clock_tree_built 1
read_sdc $::env(TSE_SDC)
set_propagated_clock [all_clocks]

# HOLD BETWEEN THE CLOCKS
# The functional constraints take hold off the paths between clk and hclk,
# but sign-off times the held-data crossings for hold in shift mode, where
# no exception covers them. The flow keeps those hold checks, so that repair
# covers both modes.
if {[info exists ::env(PNR_SDC_TCL)]} { source $::env(PNR_SDC_TCL) }
reset_path -hold -from [get_clocks clk] -to [get_clocks hclk]
reset_path -hold -from [get_clocks hclk] -to [get_clocks clk]
estimate_parasitics -placement

report_worst_slack -max -digits 1 > $reports/4_cts_before_repair.rpt
report_tns -digits 1 >> $reports/4_cts_before_repair.rpt
report_worst_slack -min -digits 1 >> $reports/4_cts_before_repair.rpt

# TIMING REPAIR
# A build that sets thresholds by slack moves failing cones after the repair.
repair_timing_helper
if {[info exists ::env(TSE_THRESHOLDS_TCL)]} {
    set ::env(TSE_VT_STAGE) cts
    source $::env(TSE_THRESHOLDS_TCL)
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1 > $reports/4_cts_wns.rpt
report_tns -digits 1 >> $reports/4_cts_wns.rpt
report_worst_slack -min -digits 1 >> $reports/4_cts_wns.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/4_cts_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/4_cts_hold_paths.rpt

write_def $::env(RESULTS_DIR)/4_cts.def
