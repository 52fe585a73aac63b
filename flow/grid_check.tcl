# M8 and M9 carry no resistance in the platform, and the grid check needs one.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# SUPPLY CONNECTIONS
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    utl::error FLW 920 "$unconnected supply pins of cells are on no net."
}
check_power_grid -net VDD
check_power_grid -net VSS

write_def $::env(RESULTS_DIR)/2_floorplan.def
