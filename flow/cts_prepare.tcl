set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK WIRES
# The tree is routed on M5 to M7, so its wires are estimated as M5 rather
# than with the platform's clock value, which is nearly three times as
# resistive.
set_wire_rc -clock -layer M5

# SRAM CLOCK GATES
# Each SRAM gate is moved beside the clock pin of its macro, so that the
# gated net is a stub and the tree builder balances the gate with the flops.
# The clock pin stays on the gate. Taking it off during the build and putting
# it back after left the SRAMs 40 to 100 ps behind the flops.
set gap [expr {round(2.4 * $dbu)}]
set moved {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    set gate NULL
    if {$net ne "NULL"} {
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set gate [$term getInst] }
        }
    }
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
        utl::error FLW 960 "The clock of SRAM [$inst getName] does not come from a clock gate."
    }
    set box [$pin getBBox]
    if {[$inst getOrient] eq "MY"} {
        set x [expr {[$box xMax] + $gap}]
    } else {
        set x [expr {[$box xMin] - $gap - [[$gate getMaster] getWidth]}]
    }
    $gate setLocation $x [expr {[$box yMin] - $dbu}]
    lappend moved [list $gate $box]
}
detailed_placement

foreach entry $moved {
    lassign $entry gate box
    set location [$gate getLocation]
    set distance [expr {(abs([lindex $location 0] - [$box xMin]) + abs([lindex $location 1] - [$box yMin])) / double($dbu)}]
    if {$distance > 10} {
        utl::error FLW 961 [format "Clock gate %s stands %.1f um from its SRAM clock pin." [$gate getName] $distance]
    }
}
utl::info FLW 962 "Moved [llength $moved] SRAM clock gates beside their clock pins."
