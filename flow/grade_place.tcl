# The detailed placement stage sets no cell bars of its own.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(TSE_ROOT)/flow/path_classes.tcl
estimate_parasitics -placement
report_path_classes "placement"

# SIZING
# Logic is mapped in RVT, and the flow's other thresholds are barred for
# logic, so this repair only sizes, buffers and swaps pins. It removes no
# buffer, so that every port keeps its own.
repair_timing -setup -setup_margin 0 -sequence sizeup,swap,buffer -skip_vt_swap -skip_crit_vt_swap
report_path_classes "placement after sizing"

# THRESHOLDS BY SLACK
set ::env(TSE_VT_STAGE) place
source $::env(TSE_ROOT)/flow/thresholds.tcl
report_path_classes "placement after thresholds"
detailed_placement
check_placement -verbose

source $::env(TSE_ROOT)/flow/place_check.tcl
