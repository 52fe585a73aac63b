set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [lmap port [get_ports $pattern] { get_full_name $port }]
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

# Pins are spread evenly from start to end along one edge.
proc place_row {names edge layer start end} {
    upvar die_width die_width die_height die_height
    set count [llength $names]
    set step [expr {($end - $start) / max(1, $count - 1)}]
    set position $start
    foreach name $names {
        switch $edge {
            west  { set location [list 0 $position] }
            east  { set location [list $die_width $position] }
            south { set location [list $position 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# TAP ON THE WEST EDGE
# Bit 0 is northmost, so X bins face the X macros and Y bins the Y macros.
# M6 crosses the positive capture column.
set tap_bits {}
for {set bit 0} {$bit < 256} {incr bit} {
    lappend tap_bits "tap_data\[$bit\]"
    if {$bit == 127} { lappend tap_bits tap_valid tap_sob }
}
place_row [lreverse $tap_bits] west M6 2.0 [expr {$die_height - 2.0}]

# CORRECTION LINK ON THE EAST EDGE
set link [concat cor_valid cor_ready [port_names {cor_data[*]}]]
set link_middle [expr {$die_height / 2}]
place_row $link east M6 [expr {$link_middle - 16}] [expr {$link_middle + 16}]

# AHB, CLOCKS AND RESETS AT MID-SOUTH, SCAN EITHER SIDE
set pitch 0.384
set ahb_inputs [port_names {hsel htrans[*] hwrite hsize[*] hready haddr[*] hwdata[*]}]
set clocks {rst_n clk hclk hresetn}
set ahb_outputs [port_names {hreadyout hresp hrdata[*]}]
set middle [concat $ahb_inputs $clocks $ahb_outputs]
set middle_start [expr {$die_width / 2 - ([llength $ahb_inputs] + 2) * $pitch}]
set middle_end [expr {$middle_start + ([llength $middle] - 1) * $pitch}]
place_row $middle south M5 $middle_start $middle_end

set scan_inputs [concat [port_names {scan_in[*]}] scan_en]
set scan_outputs [port_names {scan_out[*]}]
set gap 2.0
set start [expr {$middle_start - $gap - ([llength $scan_inputs] - 1) * $pitch}]
place_row $scan_inputs south M5 $start [expr {$middle_start - $gap}]
set start [expr {$middle_end + $gap}]
place_row $scan_outputs south M5 $start [expr {$start + ([llength $scan_outputs] - 1) * $pitch}]

# Every port must have been placed by the rows above.
foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 901 "Port [$term getName] has no place on the outline."
    }
}
