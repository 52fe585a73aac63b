set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]
set row_height 0.27
set site_width 0.054

# Macros by role, found from their instance names.
set roles {
    x_pa {^g_capture_sram\[0\]\.}  x_pb {^g_capture_sram\[1\]\.}
    x_na {^g_capture_sram\[2\]\.}  x_nb {^g_capture_sram\[3\]\.}
    y_pa {^g_capture_sram\[4\]\.}  y_pb {^g_capture_sram\[5\]\.}
    y_na {^g_capture_sram\[6\]\.}  y_nb {^g_capture_sram\[7\]\.}
    x_table {^g_pol\[0\]\.u_table\.}  y_table {^g_pol\[1\]\.u_table\.}
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set found {}
    dict for {role pattern} $roles {
        if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} { lappend found $role }
    }
    if {[llength $found] != 1} {
        utl::error FLW 910 "Macro [$inst getName] matches roles {$found}, not exactly one."
    }
    dict set macro $found $inst
}
if {[dict size $macro] != [dict size $roles]} {
    utl::error FLW 911 "Found macros for [dict keys $macro] only."
}

set capture_width [expr {[[[dict get $macro x_pa] getMaster] getWidth] / double($dbu)}]

# COLUMNS FROM WEST TO EAST
# Positive capture macros, lane street, negative capture macros, merge and
# crossing logic, tables, solver and link. The street holds the tap
# register, pair reader, lanes, trees and accumulators.
# A layout whose flow settings give the widths in um (TSE_STREET_WIDTH,
# TSE_MERGE_WIDTH) uses them in place of these shares of the core.
set street_width [expr {0.37 * $core_width}]
set merge_width [expr {0.14 * $core_width}]
if {[info exists ::env(TSE_STREET_WIDTH)]} { set street_width $::env(TSE_STREET_WIDTH) }
if {[info exists ::env(TSE_MERGE_WIDTH)]} { set merge_width $::env(TSE_MERGE_WIDTH) }
set positive_x $core_left
set negative_x [expr {$positive_x + $capture_width + $street_width}]
set table_x [expr {$negative_x + $capture_width + $merge_width}]

proc snap {value grid origin} {
    expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}
}

# Role, x and orientation, from the core edge inwards. X is north of Y, and
# each positive macro faces the negative macro that its lanes read with it.
set north [list \
    x_pa $positive_x MY  x_pb $positive_x MY \
    x_nb $negative_x R0  x_na $negative_x R0]
set south [list \
    y_pb $positive_x MY  y_pa $positive_x MY \
    y_na $negative_x R0  y_nb $negative_x R0]

# place_macro puts the pins on tracks, which can push a macro past the core
# edge or onto its neighbour. It then steps a row back.
proc place_in_column {inst x y orientation step} {
    upvar core core
    for {set try 0} {$try < 4} {incr try} {
        $inst setPlacementStatus PLACED
        if {![catch {place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation}]} {
            set box [$inst getBBox]
            if {[$box yMax] <= [$core yMax] && [$box yMin] >= [$core yMin]} { return }
        }
        set y [expr {$y + $step}]
    }
    utl::error FLW 915 "Macro [$inst getName] finds no place at x $x."
}

lappend north x_table $table_x R0
lappend south y_table $table_x R0

# A stacked macro keeps a row below the one above it. Its rd_out[0] pin is
# 48 nm from the bottom edge, and with the macros abutted the wire from it
# broke the M4 spacing to the lower macro.
set column_top {}
foreach {role x orientation} $north {
    set inst [dict get $macro $role]
    set x [snap $x $site_width $core_left]
    set top [expr {[dict exists $column_top $x] ? [dict get $column_top $x] : $core_top}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    place_in_column $inst $x [snap [expr {$top - $height}] $row_height $core_bottom] $orientation -$row_height
    dict set column_top $x [expr {[[$inst getBBox] yMin] / double($dbu) - $row_height}]
}

set column_bottom {}
foreach {role x orientation} $south {
    set inst [dict get $macro $role]
    set x [snap $x $site_width $core_left]
    set bottom [expr {[dict exists $column_bottom $x] ? [dict get $column_bottom $x] : $core_bottom}]
    place_in_column $inst $x [snap [expr {$bottom + $row_height - 1e-3}] $row_height $core_bottom] $orientation $row_height
    dict set column_bottom $x [expr {[[$inst getBBox] yMax] / double($dbu)}]
}

# BLOCKAGES
# The pin edge of every macro keeps a strip free of cells in global
# placement, so that the wide buses at its mouth can reach their pins.
# The strips are soft because taps stand in them and repair may add buffers.
set mouth 3.0
foreach inst [dict values $macro] {
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($dbu)}]
    set right [expr {[$box xMax] / double($dbu)}]
    set bottom [expr {[$box yMin] / double($dbu)}]
    set top [expr {[$box yMax] / double($dbu)}]
    if {[$inst getOrient] eq "MY"} {
        create_blockage -region [list $right $bottom [expr {$right + $mouth}] $top] -soft
    } else {
        create_blockage -region [list [expr {$left - $mouth}] $bottom $left $top] -soft
    }
}

# Gaps of under 10 um above a macro, to its neighbour or the core edge, take
# no cells in global placement.
set channel 10.0
foreach inst [dict values $macro] {
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($dbu)}]
    set right [expr {[$box xMax] / double($dbu)}]
    set bottom [expr {[$box yMin] / double($dbu)}]
    set top [expr {[$box yMax] / double($dbu)}]
    set above $core_top
    foreach other [dict values $macro] {
        set other_box [$other getBBox]
        set other_bottom [expr {[$other_box yMin] / double($dbu)}]
        set overlap [expr {min($right, [$other_box xMax] / double($dbu)) - max($left, [$other_box xMin] / double($dbu))}]
        if {$overlap > 0 && $other_bottom >= $top - 1e-3} { set above [expr {min($above, $other_bottom)}] }
    }
    if {$above - $top > 1e-3 && $above - $top < $channel} {
        create_blockage -region [list $left $top $right $above] -soft
    }
}

# STREET DENSITY
# A layout whose flow settings give TSE_STREET_MAX_DENSITY (in percent) holds
# the lane street to it in global placement by a partial blockage between
# the capture columns, while the placement density of the flow settings,
# which the other columns reach, is higher.
if {[info exists ::env(TSE_STREET_MAX_DENSITY)]} {
    set street_left [[[dict get $macro x_pa] getBBox] xMax]
    set street_right [[[dict get $macro x_na] getBBox] xMin]
    create_blockage -region [list [expr {$street_left / double($dbu)}] $core_bottom [expr {$street_right / double($dbu)}] $core_top] \
        -max_density $::env(TSE_STREET_MAX_DENSITY)
}

# LEGALITY
# Rotated macros would turn their M4 supply pins across the macro grid.
foreach inst [dict values $macro] {
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MY}} {
        utl::error FLW 912 "Macro $name has orientation [$inst getOrient], not R0 or MY."
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 913 "Macro $name lies outside the core."
    }
    foreach other [dict values $macro] {
        set other_box [$other getBBox]
        if {$other ne $inst
            && max([$box xMin], [$other_box xMin]) < min([$box xMax], [$other_box xMax])
            && max([$box yMin], [$other_box yMin]) < min([$box yMax], [$other_box yMax])} {
            utl::error FLW 914 "Macros $name and [$other getName] overlap."
        }
    }
}
