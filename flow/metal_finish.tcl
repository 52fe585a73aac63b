set results $::env(TSE_METAL_RESULTS)

source $::env(TSE_ROOT)/flow/eco_setup.tcl
source $::env(TSE_ROOT)/flow/metal_setup.tcl

# SPLICED LAYOUT
read_kit_lefs
read_def $results/metal_routed.def
set block [ord::get_db_block]

# MARKS
# As in release 1.1, every cell but fill is dont_touch, so that a later
# repair can only add cells.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} { lappend physical [$master getName] }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $physical} { $inst setDoNotTouch 1 }
}

# RESULTS
set_wire_values
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $results/6_final.spef
write_db $results/6_final.odb
write_verilog -remove_cells $physical $results/6_final.v
file copy -force $results/metal_routed.def $results/6_final.def
