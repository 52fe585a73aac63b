set results $::env(TSE_METAL_RESULTS)
set reports $::env(TSE_METAL_REPORTS)

source $::env(TSE_ROOT)/flow/metal_setup.tcl

# SCRATCH DESIGN
# The router moves neighbouring wires and clock trunks on a routed design,
# whatever their marks. In this session every net that the change leaves
# alone becomes special, with its wiring as special shapes, so that the
# router can only route around it. The routed nets are then spliced into
# the edited DEF, so no other wire of the release can change.
read_kit_lefs
read_def $results/metal_edited.def
set block [ord::get_db_block]

set changed {}
set file [open $results/metal_nets.txt]
while {[gets $file name] >= 0} { dict set changed $name 1 }
close $file

# HELD NETS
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
puts "METAL: $held nets held, with $shapes shapes"

# ROUTING OF THE CHANGED NETS
# Only the lower metals, M2 to M5 with their vias, may change. Pins on M1
# are reached from M2.
foreach name [dict keys $changed] {
    if {[[$block findNet $name] getWire] ne "NULL"} { error "METAL: $name still has wires" }
}
set_routing_layers -signal M2-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $reports/metal_route_drc.rpt \
    -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "METAL: $violations router violations"
if {$violations > 0} { error "METAL: the changed nets do not route clean" }
if {[check_antennas] > 0} { error "METAL: the changed nets break antenna rules" }
write_def $results/metal_routed_scratch.def
