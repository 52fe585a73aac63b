# Candidate power changes priced on a routed layout. Each candidate's cell
# swaps are made in place, power at each load and the clock and setup
# figures are read, and the swaps are taken back. Wires stay as routed, so
# the figures are estimates.
set activity $::env(TSE_ACTIVITY)
set ::env(TSE_ACTIVITY) ""
source [file join [file dirname [info script]] power.tcl]
set ::clock_tree_built 1
read_sdc $::env(TSE_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# CANDIDATE CELLS
# The clk buffers that no clock gate stops: the trunk above the unit gates
# and the leaves of the ungated registers and group gates.
proc trunk_buffers {} {
    set found {}
    set nets [list [[ord::get_db_block] findNet clk]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {![$term isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            lappend found $inst
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
    return $found
}

proc fanout {inst} {
    return [expr {[llength [[[$inst findITerm Y] getNet] getITerms]] - 1}]
}

# Logic that is neither a register, a clock cell, a tie nor a spare
proc logic_cells {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {_ASAP7_75t_(L|SL)$} $name]} continue
        if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TAPCELL|FILLER|DECAP|TIE)} $name]} continue
        if {[regexp {^(clkbuf|clkload|spare_)} [$inst getName]]} continue
        set clock 0
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
        }
        if {!$clock} { lappend found $inst }
    }
    return $found
}

# SWAPS
proc swap {pairs} {
    foreach {inst master} $pairs {
        replace_cell [sta::get_cells [$inst getName]] $master
    }
}

proc trunk_pairs {} {
    set pairs {}
    foreach inst [trunk_buffers] {
        set old [[$inst getMaster] getName]
        set new [expr {[fanout $inst] <= 4 ? "BUFx4_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]
        if {$old ne $new && ![string match BUFx4_* $old]} { lappend pairs $inst $new }
    }
    return $pairs
}

proc rvt_pairs {} {
    set pairs {}
    foreach inst [logic_cells] {
        regsub {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] _ASAP7_75t_R twin
        if {[[ord::get_db] findMaster $twin] ne "NULL"} { lappend pairs $inst $twin }
    }
    return $pairs
}

proc back_pairs {pairs} {
    set back {}
    foreach {inst master} $pairs { lappend back $inst [[$inst getMaster] getName] }
    return $back
}

# FIGURES
source [file join [file dirname [info script]] clock_figures.tcl]

proc power_figures {label} {
    global activity
    foreach {load saif} $activity {
        read_saif -scope tse $saif
        set power [sta::design_power [sta::cmd_scene]]
        # Groups of four: the design, then flops, logic, clock and macros
        set cells [expr {[lindex $power 3] - [lindex $power 19]}]
        puts [format "TRIAL %s %s %.4f mW" $label $load [expr {$cells * 1e3}]]
    }
}

set trunk [trunk_pairs]
set logic [rvt_pairs]
puts "CANDIDATES trunk buffers swapped [expr {[llength $trunk] / 2}] of [llength [trunk_buffers]], logic cells to RVT [expr {[llength $logic] / 2}]"

foreach {label pairs} [list base {} trunk $trunk logic $logic both [concat $trunk $logic]] {
    set back [back_pairs $pairs]
    swap $pairs
    puts [format "TRIAL %s clk %s, setup WNS %.1f ps" $label [clock_figures] [expr {[sta::worst_slack_cmd max] * 1e12}]]
    power_figures $label
    swap $back
}
