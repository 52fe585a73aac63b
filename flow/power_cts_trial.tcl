source $::env(TSE_ROOT)/flow/eco_setup.tcl

# CLOCK TREES ON ONE PLACEMENT
# The tree is built again on a placed database with each set of tree cells,
# and the part of the clk tree that no gate stops is priced at the slow
# corner with clk switching every cycle, as at idle. Nothing is written back.
read_db $::env(TSE_TRIAL_ODB)
read_sdc $::env(TSE_ROOT)/constraints/func.sdc
set_wire_values
source $::env(TSE_ROOT)/flow/cts_prepare.tcl
set block [ord::get_db_block]
set reports $::env(TSE_TRIAL_REPORTS)
file mkdir $reports

# The clk buffers that no clock gate stops, and the gates and registers
# that they clock
proc ungated {} {
    set buffers {}
    set sinks {}
    set nets [list [[ord::get_db_block] findNet clk]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend sinks $inst
            }
        }
    }
    return [list $buffers $sinks]
}

proc power_of {insts file} {
    set names {}
    foreach inst $insts { lappend names [$inst getName] }
    report_power -corner slow -instances [get_cells $names] -digits 8 > $file
    set total 0.0
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*([-+\d.eE]+)\s+([-+\d.eE]+)\s+([-+\d.eE]+)\s+([-+\d.eE]+)\s+\S+\s*$} $line -> internal switching leakage all]} {
            set total [expr {$total + $all}]
        }
    }
    close $handle
    return $total
}

source $::env(TSE_ROOT)/scripts/clock_figures.tcl

# EACH SET OF TREE CELLS
# A variant is a label and the builder's arguments.
set ::clock_tree_built 1
foreach {label arguments} $::env(TSE_TRIAL_TREES) {
    clock_tree_synthesis {*}$arguments
    estimate_parasitics -placement
    read_sdc $::env(TSE_ROOT)/constraints/func.sdc
    set_propagated_clock [all_clocks]
    lassign [ungated] buffers sinks
    set counts [dict create]
    foreach inst $buffers { dict incr counts [[$inst getMaster] getName] }
    set tree {}
    set clocked {}
    set sizes [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
            lappend tree $inst
            dict incr sizes $master
        } elseif {[regexp {^(SDF|DFF|ICG)} $master]} {
            lappend clocked $inst
        }
    }
    # Every branch open, as at full load in an active cycle
    set whole [expr {[power_of $tree $reports/tree_$label.rpt] + [power_of $clocked $reports/clocked_$label.rpt]}]
    set trunk [power_of $buffers $reports/ungated_$label.rpt]
    set gates [power_of $sinks $reports/ungated_sinks_$label.rpt]
    puts [format "TREE %s: %s, %d tree cells %s, tree and clocked cells with every gate open %.1f uW" $label \
              [clock_figures] [llength $tree] $sizes [expr {$whole * 1e6}]]
    puts [format "TREE %s: ungated clk buffers %d (%s), %.1f uW; the %d gates and registers on them %.1f uW" \
              $label [llength $buffers] $counts [expr {$trunk * 1e6}] [llength $sinks] [expr {$gates * 1e6}]]
}
