set results $::env(TSE_ECO_RESULTS)
set reports $::env(TSE_ECO_REPORTS)

read_db $results/eco_shift.odb
set block [ord::get_db_block]

# FILL AND SUPPLIES
set fill {}
foreach vt {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill ${cell}_ASAP7_75t_$vt }
}
filler_placement $fill
global_connect
check_placement

# RELEASED CELLS STAY
set released {}
set moved 0
set removed {}
set file [open $results/released_cells.txt]
while {[gets $file line] >= 0} {
    lassign $line name x y orient master
    dict set released $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend removed "$name $master"
    } elseif {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
        puts "ECO: released cell $name moved from ($x, $y) $orient to [$inst getLocation] [$inst getOrient]"
        incr moved
    }
}
close $file
if {$moved > 0} { error "ECO: $moved released cells moved" }

set added {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller] && ![dict exists $released [$inst getName]]} {
        lappend added "[$inst getName] [[$inst getMaster] getName]"
    }
}
set out [open $reports/eco_cells.rpt w]
puts $out "cells added: [llength $added]"
foreach line [lsort $added] { puts $out "  $line" }
puts $out "cells removed: [llength $removed]"
foreach line [lsort $removed] { puts $out "  $line" }
close $out
puts "ECO: [llength $added] cells added, [llength $removed] removed, no released cell moved"

# RESULTS
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} { lappend physical [$master getName] }
    }
}
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $results/6_final.spef
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells $physical $results/6_final.v
