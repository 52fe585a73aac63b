source $::env(TSE_ROOT)/flow/grade_global_place.tcl

# ID TIE CELLS
# Each release bit's load gate is fixed in a row beside the bit's tie cell
# and a spare tie of the other value, the spare nearer to the gate. The
# bit's net then stays in that row on M1 and M2, and a later release number
# can hand it to the spare by changing M1, V1 and M2 alone. A tie net that
# crosses rows cannot be rerouted there, since M2 runs along the rows and M1
# meets the rails. Names keep the escapes of their brackets.
set block [ord::get_db_block]
set ties [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_ahb\.u_release\.g_bit\\?\[(\d+)\\?\]\.g_(high|low)\.} [$inst getName] -> bit kind]} {
        dict set ties $bit [list $inst $kind]
    }
}
if {[dict size $ties] != 16} {
    utl::error FLW 972 "The design holds [dict size $ties] ID tie cells, not 16."
}

# Free rows: taps, macros and blockages are kept out, and so is each placed
# group.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set boxes {}
foreach inst [$block getInsts] {
    if {[$inst isFixed]} { lappend boxes [$inst getBBox] }
}
foreach blockage [$block getBlockages] { lappend boxes [$blockage getBBox] }
set taken [dict create]
foreach box $boxes {
    for {set y [expr {[$box yMin] - [$box yMin] % $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}

set high_master [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R]
set low_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
set tie_width [$high_master getWidth]
dict for {bit entry} [lsort -stride 2 -integer $ties] {
    lassign $entry tie kind
    set loads {}
    foreach term [[[$tie findITerm [expr {$kind eq "high" ? "H" : "L"}]] getNet] getITerms] {
        if {[$term isInputSignal]} { lappend loads $term }
    }
    set gates [lsort -unique [lmap term $loads {$term getInst}]]
    if {[llength $gates] != 1} {
        utl::error FLW 973 "ID bit $bit drives [llength $gates] gates, not one."
    }
    set gate [lindex $gates 0]
    set gate_width [[$gate getMaster] getWidth]
    set width [expr {$gate_width + 2 * $tie_width}]

    # The ties go on the side of the gate that holds the bit's pins.
    set pin_x 0
    foreach term $loads {
        set box [[$term getMTerm] getBBox]
        incr pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set ties_left [expr {$pin_x / [llength $loads] < $gate_width / 2}]

    # Nearest free span to the gate's global placement
    lassign [$gate getLocation] target_x target_y
    set best {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] row_x row_y
        set row_end [[$row getBBox] xMax]
        set cost_y [expr {abs($row_y - $target_y)}]
        if {$cost_y > 20 * $row_height} continue
        set last [expr {($row_end - $width - $row_x) / $site_width}]
        set step [expr {min($last, max(0, ($target_x - $row_x) / $site_width))}]
        foreach direction {1 -1} {
            for {set i 0} {$i < 400} {incr i} {
                set x [expr {$row_x + ($step + $direction * $i) * $site_width}]
                if {$x < $row_x || $x + $width > $row_end} break
                set cost [expr {abs($x - $target_x) + $cost_y}]
                if {[llength $best] && $cost >= [lindex $best 0]} break
                set free 1
                foreach span [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}] {
                    if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set free 0; break }
                }
                if {$free} {
                    set best [list $cost $x $row_y [$row getOrient]]
                    break
                }
            }
        }
    }
    if {![llength $best]} {
        utl::error FLW 974 "No free span for ID bit $bit near its gate."
    }
    lassign $best cost x y orient
    dict lappend taken $y [list $x [expr {$x + $width}]]

    # Tie, spare, gate from the left, or gate, spare, tie. Ties on the
    # right are mirrored so that their outputs face the gate.
    set spare_name spare_id_${bit}_[expr {$kind eq "high" ? "low" : "high"}]
    set spare [odb::dbInst_create $block [expr {$kind eq "high" ? $low_master : $high_master}] $spare_name]
    set tie_orient $orient
    if {$ties_left} {
        set places [list $tie $x $spare [expr {$x + $tie_width}] $gate [expr {$x + 2 * $tie_width}]]
    } else {
        set places [list $gate $x $spare [expr {$x + $gate_width}] $tie [expr {$x + $gate_width + $tie_width}]]
        set tie_orient [dict get {R0 MY MX R180} $orient]
    }
    foreach {inst place_x} $places {
        $inst setOrient [expr {$inst eq $gate ? $orient : $tie_orient}]
        $inst setLocation $place_x $y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
    }
    utl::info FLW 977 [format "ID bit %d: %s, %s and %s at (%.3f, %.3f) um, %.2f um from the gate's global place" \
        $bit [[$tie getMaster] getName] $spare_name [[$gate getMaster] getName] [expr {$x / 1000.0}] \
        [expr {$y / 1000.0}] [expr {$cost / 1000.0}]]
}
global_connect
utl::info FLW 978 "Fixed the 16 ID bits with their tie cells, spare ties and load gates."


# SYNCHRONIZER FLOPS
source $::env(TSE_ROOT)/flow/synchronizers.tcl
hold_synchronizers 1
