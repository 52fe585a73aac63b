# STREET DENSITY
# The partial blockage that held the lane street's density in global
# placement is taken away before any cell is legalized, since the detailed
# placer counts it as a full blockage.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
puts "COMPACT: $removed partial blockage(s) taken away after global placement"

source $::env(TSE_ROOT)/flow/grade_global_place.tcl
