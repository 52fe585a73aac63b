set results $::env(TSE_METAL_RESULTS)
set reports $::env(TSE_METAL_REPORTS)

source $::env(TSE_ROOT)/flow/metal_setup.tcl

# SCRATCH DESIGN
# As in the metal-only change of release 1.2, every net that the edit
# leaves alone is held as special wiring, and the routed nets are spliced
# into the edited DEF.
lassign [read_scratch_design $results] changed held shapes
set block [ord::get_db_block]
puts "ID EDIT: $held nets held"

# ROUTING ON M1 AND M2
# Each changed net joins cells of one row, so M1 and M2 reach it.
set_routing_layers -signal M1-M2
global_route -verbose
detailed_route -bottom_routing_layer M1 -top_routing_layer M2 -output_drc $reports/id_route_drc.rpt \
    -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "ID EDIT: $violations router violations"
if {$violations > 0} { error "ID EDIT: the changed nets do not route clean" }

# Only M1, V1 and M2 may carry the new wiring.
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} { error "ID EDIT: $name is not routed" }
    $itr begin $wire
    while {[$itr next $shape]} {
        if {![$shape isVia] && [[$shape getTechLayer] getName] ni {M1 M2}} {
            error "ID EDIT: $name is routed on [[$shape getTechLayer] getName]"
        }
    }
}
write_def $results/metal_routed_scratch.def
