source $::env(TSE_ROOT)/flow/synchronizers.tcl
hold_synchronizers 1

# HOLD REPAIR WITH DELAY CELLS
# Most hold buffers after the tree sit on scan inputs, lane data and SRAM
# inputs, and switch with the data they delay. The kit's delay cells give
# more delay for one switching cell than BUFx2, so they are freed for the
# repair after the tree, in RVT only, and barred again for later stages.
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
set names [lsort -unique [lmap cell $delay_cells {get_name $cell}]]
if {[llength $names] != 4} {
    utl::error FLW 979 "Found [llength $names] of the four RVT delay cells."
}
unset_dont_use $delay_cells
source $::env(TSE_ROOT)/flow/cts_finish.tcl
set_dont_use $delay_cells
