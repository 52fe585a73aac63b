set release $::env(TSE_RELEASE)
set results $::env(TSE_ECO_RESULTS)
set reports $::env(TSE_ECO_REPORTS)

source $::env(TSE_ROOT)/flow/eco_setup.tcl

# RELEASED LAYOUT AND ITS CONSTRAINTS
read_db $release/6_final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(TSE_SDC)
if {[info exists ::env(PNR_SDC_TCL)]} { source $::env(PNR_SDC_TCL) }
reset_path -hold -from [get_clocks clk] -to [get_clocks hclk]
reset_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_propagated_clock [all_clocks]
set rules [set_wire_values]

# TIMING OF THE RELEASE
eco_extract_for_timing $rules
report_corners func $reports/eco_0_release_func.rpt

# RELEASED CELLS
# They are locked, so that only new cells are placed. Fill is not locked: it
# gives way where a new cell needs room.
set released {}
set out [open $results/released_cells.txt w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    dict set released [$inst getName] 1
    puts $out [list [$inst getName] {*}[$inst getLocation] [$inst getOrient] [$master getName]]
    $inst setPlacementStatus LOCKED
}
close $out
puts "ECO: [dict size $released] released cells, fill aside"

# FUNCTIONAL PATCH
# The target netlist is the patched RTL's, with the release's scan and
# register cells. Cells whose logic still serves stay where they are.
eco_open_changes
eco_update_netlist $::env(TSE_ECO_TARGET)

# PORT BUFFERS
# The update may join new logic to an input port ahead of the port's buffer,
# where it proved the two nets equal. Such loads move behind the buffer.
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set buffer NULL
    set others {}
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match input* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
            set buffer $inst
        } else {
            lappend others $iterm
        }
    }
    if {$buffer eq "NULL" || [llength $others] == 0} continue
    set output [[$buffer findITerm Y] getNet]
    foreach iterm $others {
        $iterm disconnect
        $iterm connect $output
    }
    puts "ECO: [llength $others] loads of [$bterm getName] moved behind [$buffer getName]"
}

# SPARE CELLS
source $::env(TSE_ROOT)/flow/spare_groups.tcl
place_spare_groups $block ECO

# PLACEMENT AND ROUTING OF THE CHANGE
set edits [eco_route_changes $rules]
puts "ECO: routed changes $edits"

set_dont_touch [get_cells spare_*]

report_corners func $reports/eco_1_routed_func.rpt
write_def $results/eco_placed.def

# REPAIR
# Released cells keep their size and place, so repair can only add buffers.
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} { $inst setDoNotTouch 1 }
}
eco_repair $rules
report_corners func $reports/eco_2_repaired_func.rpt
write_db $results/eco_func.odb
