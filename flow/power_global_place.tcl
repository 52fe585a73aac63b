source $::env(TSE_ROOT)/flow/grade_global_place.tcl

# ID TIE CELLS
# Each tie cell goes onto the read-data flop of its bit, and detailed
# placement then puts it beside the flop. Names keep the escapes of their
# brackets.
set block [ord::get_db_block]
set flops [dict create]
set ties [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_ahb\.hrdata_q\\?\[(\d+)\\?\]} [$inst getName] -> bit]} { dict set flops $bit $inst }
    if {[regexp {^u_ahb\.u_release\.g_bit\\?\[(\d+)\\?\]\.} [$inst getName] -> bit]} { dict set ties $bit $inst }
}
if {[dict size $ties] != 16} {
    utl::error FLW 972 "The design holds [dict size $ties] ID tie cells, not 16."
}
dict for {bit tie} $ties {
    if {![dict exists $flops $bit]} {
        utl::error FLW 973 "No read-data flop for ID bit $bit."
    }
    lassign [[dict get $flops $bit] getLocation] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
}
utl::info FLW 974 "Placed the 16 ID tie cells on the read-data flops of their bits."


# SYNCHRONIZER FLOPS
source $::env(TSE_ROOT)/flow/synchronizers.tcl
hold_synchronizers 1
