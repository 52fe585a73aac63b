set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(TSE_ECO_RESULTS)
set reports $::env(TSE_ECO_REPORTS)

# LIBRARIES
source $::env(TSE_ROOT)/flow/eco_libraries.tcl

# SHIFT MODE ON THE CHANGED LAYOUT
# The released cells were marked dont_touch by the functional repair.
read_db $results/eco_func.odb
set ::clock_tree_built 1
read_sdc $::env(TSE_SHIFT_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set rules $platform/rcx_patterns.rules
source $::env(TSE_ROOT)/flow/eco_report.tcl
source $::env(PNR_ECO_TCL)

eco_extract_for_timing $rules
report_corners shift $reports/eco_1_routed_shift.rpt

# REPAIR
eco_repair $rules
report_corners shift $reports/eco_2_repaired_shift.rpt
write_db $results/eco_shift.odb
