source $::env(TSE_ROOT)/flow/scan_stitch.tcl

# SPARE CELLS
# The grade carries the spare groups of release 1.1 in its base layers. The
# gates are held against repair. The flops stay free, because the tree
# builder stops on a held flop.
source $::env(TSE_ROOT)/flow/spare_groups.tcl
place_spare_groups [ord::get_db_block] GRADE
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match spare_*_flop_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
