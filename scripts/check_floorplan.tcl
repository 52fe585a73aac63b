set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/fakeram7_128x64.lef
read_lef $platform/fakeram7_64x256.lef
read_def $::env(TSE_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
proc check {ok text} {
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr ::failures
    }
}

# Flow settings, with those of an included file read first so that the
# including file overrides them.
proc read_settings {path} {
    set settings {}
    set config [open $path]
    foreach line [split [read $config] \n] {
        if {[regexp {^include\s+\$\(TSE_ROOT\)/(\S+)$} $line -> included]} {
            set settings [dict merge $settings [read_settings [file join $::env(TSE_ROOT) $included]]]
        } elseif {[regexp {^export\s+(\w+)\s*=\s*(.*)$} $line -> name value]} {
            dict set settings $name [string trim $value]
        }
    }
    close $config
    return $settings
}
set settings [read_settings $::env(TSE_CONFIG)]

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set ratio [expr {$die_width / $die_height}]
check [expr {abs($ratio - 1.5) < 0.03}] [format "die %.1f x %.1f um is 3:2 (%.3f)" $die_width $die_height $ratio]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { format %.3f [expr {$value / $dbu}] }]
set configured [lmap value [dict get $settings CORE_AREA] { format %.3f $value }]
check [expr {$core_box eq $configured}] "core {$core_box} is CORE_AREA of the flow settings"

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] ne "CORE_WELLTAP" && ![$master isEndCap]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
# The range runs from the starting utilization of the outline's derivation
# to the highest placed utilization that the derivation allows.
lassign [expr {[dict exists $settings TSE_UTILIZATION_RANGE] ? [dict get $settings TSE_UTILIZATION_RANGE] : {54 70}}] lowest highest
check [expr {$utilization >= $lowest && $utilization <= $highest}] \
    [format "placed utilization %.1f%% (cells and macros over the core) lies between the starting %g%% and %g%%" $utilization $lowest $highest]

# MACROS
set west {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    set orientation [$inst getOrient]
    check [expr {$orientation in {R0 MY}}] "macro $name is R0 or MY ($orientation)"
    check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "macro $name is fixed"
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst
            && max([$box xMin], [$other_box xMin]) < min([$box xMax], [$other_box xMax])
            && max([$box yMin], [$other_box yMin]) < min([$box yMax], [$other_box yMax])} {
            check 0 "macros $name and [$other getName] do not overlap"
        }
    }
    if {[$box xMin] == [$core xMin]} { lappend west $inst }
}
set west_mirrored [llength [lsearch -all -exact [lmap inst $west { $inst getOrient }] MY]]
check [expr {[llength $west] == 4 && $west_mirrored == 4}] "four positive capture macros stand at the west core edge, mirrored"

# KEEP-OUTS
# Every macro has a blockage strip along its pin edge, and no cell sits on a macro.
foreach inst $macros {
    set box [$inst getBBox]
    set pin_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    set found 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {([$area xMin] == $pin_x || [$area xMax] == $pin_x) && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
            set found 1
        }
    }
    check $found "macro [$inst getName] has a keep-out at its pin edge"
}
set on_macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set macro_box [$macro getBBox]
        if {max([$box xMin], [$macro_box xMin]) < min([$box xMax], [$macro_box xMax])
            && max([$box yMin], [$macro_box yMin]) < min([$box yMax], [$macro_box yMax])} {
            incr on_macros
        }
    }
}
check [expr {$on_macros == 0}] "no cell overlaps a macro ($on_macros do)"

# LANE STREET DENSITY
# The street runs between the positive and the negative capture columns.
set street_left [tcl::mathfunc::max {*}[lmap inst $west { [$inst getBBox] xMax }]]
set street_right [$core xMax]
foreach inst $macros {
    set x [[$inst getBBox] xMin]
    if {$x > $street_left && $x < $street_right} { set street_right $x }
}
set street_cells 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} continue
    set box [$inst getBBox]
    if {[$box xMin] >= $street_left && [$box xMax] <= $street_right} {
        set street_cells [expr {$street_cells + [$master getWidth] * [$master getHeight]}]
    }
}
set street_area [expr {double($street_right - $street_left) * [$core dy]}]
set street_density [expr {100 * $street_cells / $street_area}]
check [expr {$street_density < 60.0}] [format "lane street density %.1f%% is under 60%%" $street_density]

# COLUMN DENSITIES ON PLACEABLE ROWS
# Columns run between the macro columns' edges, from west to east. A cell
# counts in the column that holds its centre, and a column's placeable area
# is that of the rows in it, which stop at every macro's halo. The capture
# columns' rows are the gaps between their X and Y macros, and the tables'
# column's rows are the gap between the tables.
set edges [list [$core xMin] [$core xMax]]
foreach inst $macros {
    lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}
set edges [lsort -integer -unique $edges]
set column_names {"positive capture gap" "lane street" "negative capture gap" "merge and control" "between the tables" "east"}
if {[llength $edges] != [llength $column_names] + 1} {
    check 0 "the macros form [llength $column_names] columns (edges at [lmap edge $edges { format %.2f [expr {$edge / $dbu}] }])"
} else {
    set rows_area [lrepeat [llength $column_names] 0.0]
    foreach row [$block getRows] {
        set box [$row getBBox]
        for {set i 0} {$i < [llength $column_names]} {incr i} {
            set width [expr {min([$box xMax], [lindex $edges $i+1]) - max([$box xMin], [lindex $edges $i])}]
            if {$width > 0} { lset rows_area $i [expr {[lindex $rows_area $i] + double($width) * [$box dy]}] }
        }
    }
    set column_cells [lrepeat [llength $column_names] 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} continue
        set box [$inst getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        for {set i 0} {$i < [llength $column_names]} {incr i} {
            if {$centre >= [lindex $edges $i] && $centre < [lindex $edges $i+1]} {
                lset column_cells $i [expr {[lindex $column_cells $i] + double([$master getWidth]) * [$master getHeight]}]
            }
        }
    }
    puts "COLUMNS  column                 x from    to  cells um2  rows um2  density"
    for {set i 0} {$i < [llength $column_names]} {incr i} {
        set rows [expr {[lindex $rows_area $i] / $dbu / $dbu}]
        set cells [expr {[lindex $column_cells $i] / $dbu / $dbu}]
        set density [expr {$rows > 0 ? 100 * $cells / $rows : 0}]
        dict set column_density [lindex $column_names $i] $density
        puts [format "COLUMNS  %-21s %7.2f %7.2f %10.0f %9.0f %7.1f%%" [lindex $column_names $i] \
            [expr {[lindex $edges $i] / $dbu}] [expr {[lindex $edges $i+1] / $dbu}] $cells $rows $density]
    }
    check [expr {[dict get $column_density "lane street"] < 60.0}] \
        [format "lane street density on its placeable rows %.1f%% is under 60%%" [dict get $column_density "lane street"]]
}

# PIN SIDES
proc side {term} {
    upvar die die
    set box [[lindex [$term getBPins] 0] getBBox]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return inside
}
set middle_left [expr {[$die xMin] + [$die dx] / 3}]
set middle_right [expr {[$die xMin] + 2 * [$die dx] / 3}]
set ahb_left [$die xMax]
set ahb_right [$die xMin]
set wrong {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    set where [side $term]
    set x [[[lindex [$term getBPins] 0] getBBox] xCenter]
    switch -glob $name {
        tap_* { set want west }
        cor_* { set want east }
        scan_* { set want south }
        default {
            set want south
            if {$x < $middle_left || $x > $middle_right} { lappend wrong "$name off mid-south" }
            set ahb_left [expr {min($ahb_left, $x)}]
            set ahb_right [expr {max($ahb_right, $x)}]
        }
    }
    if {$where ne $want} { lappend wrong "$name on $where, not $want" }
}
foreach term [$block getBTerms] {
    set name [$term getName]
    set x [[[lindex [$term getBPins] 0] getBBox] xCenter]
    if {[string match scan_in* $name] && $x > $ahb_left} { lappend wrong "$name not west of the AHB group" }
    if {[string match scan_out* $name] && $x < $ahb_right} { lappend wrong "$name not east of the AHB group" }
}
check [expr {[llength $wrong] == 0}] "pins on their sides [lrange $wrong 0 5]"

# ROUTING LAYERS
# Signals use M2 to M7, and M8 and M9 carry only the supply.
check [expr {[dict get $settings MIN_ROUTING_LAYER] eq "M2" && [dict get $settings MAX_ROUTING_LAYER] eq "M7"}] \
    "flow settings route signals on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"
set high_pins {}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$term getSigType] in {POWER GROUND}} {
                if {$layer ne "M9"} { lappend high_pins "[$term getName] on $layer" }
            } elseif {$layer in {M8 M9 M1}} {
                lappend high_pins "[$term getName] on $layer"
            }
        }
    }
}
check [expr {[llength $high_pins] == 0}] "signal pins on M2 to M7 and supply pins on M9 [lrange $high_pins 0 5]"
set power_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] { dict set power_layers [[$box getTechLayer] getName] [$net getName] }
    }
}
check [expr {![dict exists $power_layers M8] && ![dict exists $power_layers M9]}] "no signal shapes on M8 or M9"
set supply_layers {}
foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} { dict set supply_layers [[$box getTechLayer] getName] 1 }
        }
    }
}
check [expr {[dict exists $supply_layers M7] && [dict exists $supply_layers M8] && [dict exists $supply_layers M9]}] \
    "the grid has M7 straps joining M6 and M8 ([lsort [dict keys $supply_layers]])"

# SCAN CHAINS
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach port [$net getBTerms] { return [$port getName] }
        set next NULL
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} continue
            foreach input [[$term getInst] getITerms] {
                if {[[$input getMTerm] getName] in {A CLK}} { set next [$input getNet] }
            }
        }
        if {$next eq "NULL"} { return "" }
        set net $next
    }
    return ""
}
# Repair puts buffers, hold cells and, on a routed layout, inverter pairs on
# the chains.
proc repeater {term} {
    set master [[[$term getInst] getMaster] getName]
    return [expr {[[$term getMTerm] getName] eq "A"
                  && ([string match BUF* $master] || [string match HB* $master] || [string match INV* $master])}]
}

# The scan flop whose SI a net reaches, directly or through repeaters.
proc next_scan_flop {net} {
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getName] eq "SI"} { return [$term getInst] }
    }
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[repeater $term]} {
            set flop [next_scan_flop [[$inst findITerm Y] getNet]]
            if {$flop ne ""} { return $flop }
        }
    }
    return ""
}

# The scan output port that a net reaches through repeaters, if any.
proc scan_output {net} {
    foreach port [$net getBTerms] { return [$port getName] }
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[repeater $term]} {
            set port [scan_output [[$inst findITerm Y] getNet]]
            if {[string match scan_out* $port]} { return $port }
        }
    }
    return ""
}

# Spares are counted apart and left out of the pass rules.
source [file join [file dirname [info script]] spares.tcl]
array set spares [spare_cells $block]

set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![info exists spares([$inst getName])]} { incr flops }
}
set on_chains 0
set chain_faults {}
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set domains {}
    set last ""
    set length 0
    for {set step 0} {$step < 100000} {incr step} {
        if {[scan_output $net] eq "scan_out\[$chain\]"} break
        set flop [next_scan_flop $net]
        if {$flop eq ""} {
            lappend chain_faults "chain $chain breaks at [$net getName]"
            break
        }
        incr length
        set last $flop
        dict set domains [clock_port [[$flop findITerm CLK] getNet]] 1
        set net [[$flop findITerm QN] getNet]
    }
    incr on_chains $length
    if {[dict size $domains] != 1} { lappend chain_faults "chain $chain spans domains [dict keys $domains]" }
    if {$last ne "" && [string match *stage1_q* [$last getName]]} { lappend chain_faults "chain $chain ends on [$last getName]" }
    if {$chain == 15 && [dict keys $domains] ne "hclk"} { lappend chain_faults "chain 15 is not the hclk chain" }
    if {$chain < 15 && [dict keys $domains] ne "clk"} { lappend chain_faults "chain $chain is not a clk chain" }
}
check [expr {[llength $chain_faults] == 0}] "16 chains, each in one domain, none ending on a synchronizer [lrange $chain_faults 0 5]"
check [expr {$on_chains == $flops && $flops > 0}] "every scan flop is on a chain ($on_chains of $flops)"
set scan_enable_fanout [llength [[[$block findBTerm scan_en] getNet] getITerms]]
check [expr {$scan_enable_fanout <= 64}] "scan_en is buffered ($scan_enable_fanout loads at the pin)"
set plain_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]] && ![info exists spares([$inst getName])]} { incr plain_flops }
}
check [expr {$plain_flops == 0}] "every flop is a scan flop ($plain_flops are not)"

if {$failures} {
    puts "FLOORPLAN CHECK FAILED: $failures"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
