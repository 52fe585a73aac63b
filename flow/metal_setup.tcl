# KIT VIEWS FOR A SESSION FROM DEF
proc read_kit_lefs {} {
    set lef $::env(FLOW_HOME)/platforms/asap7/lef
    read_lef $lef/asap7_tech_1x_201209.lef
    foreach name {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
                  fakeram7_128x64 fakeram7_64x256} {
        read_lef $lef/$name.lef
    }
}

# SCRATCH DESIGN FOR A METAL-ONLY CHANGE
# The router moves neighbouring wires and clock trunks on a routed design,
# whatever their marks. In a scratch session from the edited DEF, every net
# that the change leaves alone becomes special, with its wiring as special
# shapes, so that the router can only route around it. The routed nets are
# then spliced into the edited DEF, so no other wire can change. Returns the
# changed nets (a dict) and the counts of held nets and shapes.
proc read_scratch_design {results} {
    read_kit_lefs
    read_def $results/metal_edited.def
    set block [ord::get_db_block]

    set changed {}
    set file [open $results/metal_nets.txt]
    while {[gets $file name] >= 0} { dict set changed $name 1 }
    close $file

    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set held 0
    set shapes 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set special [odb::dbSWire_create $net ROUTED]
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set box [$via getBBox]
                set x [expr {[$shape xMin] - [$box xMin]}]
                set y [expr {[$shape yMin] - [$box yMin]}]
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
        $net setSpecial
        incr held
    }
    return [list $changed $held $shapes]
}
