source $::env(TSE_ROOT)/flow/scan_swap.tcl

# ID TIE CELLS
# Each release bit's tie cell and the net that it drives are held against
# repair, so that a later release can rewire them in metal alone.
set ties 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match u_ahb.u_release.* [$inst getName]]} continue
    $inst setDoNotTouch 1
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { $net setDoNotTouch 1 }
    }
    incr ties
}
if {$ties != 16} {
    utl::error FLW 970 "The design holds $ties ID tie cells, not 16."
}
utl::info FLW 971 "Held the 16 ID tie cells and their nets against repair."
