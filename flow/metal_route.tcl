set results $::env(TSE_METAL_RESULTS)
set reports $::env(TSE_METAL_REPORTS)

source $::env(TSE_ROOT)/flow/metal_setup.tcl

# SCRATCH DESIGN
# Every net that the change leaves alone is held as special wiring.
lassign [read_scratch_design $results] changed held shapes
set block [ord::get_db_block]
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
