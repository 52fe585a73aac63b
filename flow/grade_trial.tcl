source $::env(TSE_ROOT)/flow/eco_setup.tcl

# THE 1.0 PLACEMENT AT THE GRADE'S PERIOD
# The released placement is timed at 833 ps by class, and the threshold step
# then moves its failing cones. Nothing is written back.
read_db $::env(TSE_TRIAL_ODB)
read_sdc $::env(TSE_ROOT)/constraints/func.sdc
set_wire_values
estimate_parasitics -placement
source $::env(TSE_ROOT)/flow/path_classes.tcl
report_path_classes "1.0 placement at $::env(TSE_CLK_PS) ps"

set ::env(TSE_VT_STAGE) trial
source $::env(TSE_ROOT)/flow/thresholds.tcl
report_path_classes "1.0 placement at $::env(TSE_CLK_PS) ps after thresholds"
