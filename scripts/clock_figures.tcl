# Latest clk arrival at a register or SRAM clock pin, and the spread of the
# arrivals, with the clocks propagated
proc clock_figures {} {
    set latest 0
    set earliest 1e9
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "INF" || $arrival eq ""} continue
        set latest [expr {max($latest, $arrival)}]
        set earliest [expr {min($earliest, $arrival)}]
    }
    return [format "latest sink %.1f ps, spread %.1f ps" $latest [expr {$latest - $earliest}]]
}
