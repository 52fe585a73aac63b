# The synchronizer stages keep the LVT flop that their mean time between
# failures rests on, so no repair may size them. The hold is lifted while
# the tree builder connects their clock pins.
proc hold_synchronizers {held} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {sync\.stage[12]_q} [$inst getName]]} {
            $inst setDoNotTouch $held
            incr count
        }
    }
    if {$count != 12} {
        utl::error FLW 975 "The design holds $count synchronizer flops, not 12."
    }
    utl::info FLW 976 "Synchronizer flops [expr {$held ? {held against} : {freed for}}] [expr {$held ? {repair} : {the tree}}]."
}
