# SPARE CELLS
# A cell named as a spare is left out only while it is unused: every input on
# a tie cell or a supply net, and no output load unless it is a tie cell.
# Otherwise it counts as a design cell, and the reason is returned.
proc spare_fault {inst} {
    set tie [string match TIE* [[$inst getMaster] getName]]
    foreach term [$inst getITerms] {
        set pin [[$term getMTerm] getName]
        set net [$term getNet]
        if {[$term isInputSignal]} {
            if {$net eq "NULL"} { return "$pin is open" }
            if {[$net getSigType] in {POWER GROUND}} continue
            set tied 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} { set tied 1 }
            }
            if {!$tied} { return "$pin is on [$net getName], which no tie cell drives" }
        } elseif {[$term isOutputSignal] && !$tie && $net ne "NULL"} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { return "$pin drives [$net getName]" }
        }
    }
    return ""
}

# Spare cells that pass, as a dict of name to 1, and the count of spare flops
proc spare_cells {block} {
    set spares {}
    set flops 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        set fault [spare_fault $inst]
        if {$fault ne ""} {
            puts "$name counts as a design cell: $fault"
            continue
        }
        dict set spares $name 1
        if {[regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} { incr flops }
    }
    puts "spare flops: $flops (not in the pass rules)"
    return $spares
}
