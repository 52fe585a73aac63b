source $::env(TSE_ROOT)/flow/eco_timing.tcl
set report $::env(TSE_TIMING_REPORT)
set block [ord::get_db_block]

# CLOCK GATE OF A FLOP
# Clock buffers are passed until a clock gate drives the branch.
proc clock_gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return [$driver getName] }
        if {![regexp {^(BUF|INV)} $master]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# ENDPOINTS THAT READ COR_READY
# In the cycle of the last transfer, cor_ready reaches the beat registers'
# load select, the fourth beat's clock gates and the STATUS unit gate's
# enable.
set ready [get_ports cor_ready]
set beats [get_pins u_result_buf.beat_q*/D]
set fourth_gates {}
foreach inst [$block getInsts] {
    if {[string match {u_result_buf.beat_q\[3\]*} [string map {\\ ""} [$inst getName]]] &&
        [[$inst getMaster] isSequential]} {
        set gate [clock_gate_of $inst]
        if {$gate eq ""} { error "no clock gate found for [$inst getName]" }
        if {$gate ni $fourth_gates} { lappend fourth_gates $gate }
    }
}
if {[llength $fourth_gates] == 0} { error "no fourth beat registers found" }
set fourth_enables [get_pins [lmap gate $fourth_gates { string cat $gate /ENA }]]
set status_enable [get_pins u_status_gate.g_x8.u_cell/ENA]

set out [open $report a]
puts $out "fourth beat clock gates: $fourth_gates"
foreach {corner check} {slow max fast min} {
    foreach {label ends} [list "load select" $beats "fourth beat" $fourth_enables "status enable" $status_enable] {
        set paths [find_timing_paths -path_delay $check -corner $corner -from $ready -to $ends]
        if {[llength $paths] == 0} { error "no path from cor_ready to the $label" }
        puts $out [format "%-14s %-4s %-3s %8.1f ps" $label $corner $check [get_property [lindex $paths 0] slack]]
    }
}
close $out
foreach {corner check} {slow max fast min} {
    foreach ends [list $beats $fourth_enables $status_enable] {
        report_checks -path_delay $check -corner $corner -from $ready -to $ends -digits 1 >> $report
    }
}
