set results $::env(TSE_ECO_RESULTS)
set reports $::env(TSE_ECO_REPORTS)

source $::env(TSE_ROOT)/flow/eco_setup.tcl

# SHIFT MODE ON THE CHANGED LAYOUT
# The released cells were marked dont_touch by the functional repair.
read_db $results/eco_func.odb
set ::clock_tree_built 1
read_sdc $::env(TSE_SHIFT_SDC)
set_propagated_clock [all_clocks]
set rules [set_wire_values]

eco_extract_for_timing $rules
report_corners shift $reports/eco_1_routed_shift.rpt

# REPAIR
eco_repair $rules
report_corners shift $reports/eco_2_repaired_shift.rpt
write_db $results/eco_shift.odb
