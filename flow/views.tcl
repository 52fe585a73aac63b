set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(TSE_CORNER)
set results $::env(RESULTS_DIR)

# LIBRARIES OF ONE CORNER
# Each corner's view is written in a session of its own. With several
# corners loaded, a fast view takes the slow clock to output.
foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
        if {![string match *_250407.* $lib]} { read_liberty $lib }
    }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_db $results/6_final.odb

# CONSTRAINTS WITHOUT DRIVING CELLS
# A driving cell on the clock port would be counted into every arc of the
# model, and the driving cells name the slow library.
set file [open $::env(TSE_SDC)]
set lines [split [read $file] \n]
close $file
set file [open $results/views_$corner.sdc w]
puts $file [join [lmap line $lines { expr {[string match set_driving_cell* $line] ? [continue] : $line} }] \n]
close $file
set ::clock_tree_built 1
read_sdc $results/views_$corner.sdc
read_spef $results/6_final.spef
set_propagated_clock [all_clocks]

# VIEWS
# The model holds the tree's own latency, not a source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model $results/tse_$corner.lib
write_abstract_lef -bloat_occupied_layers $results/tse.lef
