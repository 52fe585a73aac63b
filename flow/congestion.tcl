set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/fakeram7_128x64.lef
read_lef $platform/fakeram7_64x256.lef
read_def $::env(TSE_DEF)

# GLOBAL ROUTE AS IN THE FLOW
# The guides of the flow do not carry the usage of each cell of the routing
# grid, so the placed design is routed again with the flow's layers and
# adjustment, keeping any overflow to show it.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -allow_congestion -congestion_iterations 5 -verbose

# REGIONS
# The lane street lies between the two capture columns over the full height.
# Over the negative macros only M5 to M7 are free, and M6 is the one layer
# there that runs east to west.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set street_left 0
set street_right 1e9
set negative_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match *capture_sram* [$inst getName]]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set street_left [expr {max($street_left, [$box xMax] / double($dbu))}]
    } else {
        set street_right [expr {min($street_right, [$box xMin] / double($dbu))}]
        lappend negative_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
    }
}

proc inside {x y boxes} {
    foreach box $boxes {
        lassign $box left bottom right top
        if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} { return 1 }
    }
    return 0
}

proc region_figures {file regions} {
    set channel [open $file]
    gets $channel
    set bins [lmap line [split [string trim [read $channel]] \n] { split $line , }]
    close $channel
    foreach {name boxes} $regions {
        set values {}
        foreach bin $bins {
            lassign $bin x0 y0 x1 y1 value
            if {[inside [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $boxes]} { lappend values $value }
        }
        set over [llength [lmap value $values { expr {$value > 100 ? 1 : [continue]} }]]
        puts [format "  %-26s %5d bins, mean %5.1f%%, highest %5.1f%%, over 100%% in %d" $name [llength $values] \
            [expr {[tcl::mathop::+ 0 {*}$values] / max(1, [llength $values])}] [tcl::mathfunc::max 0 {*}$values] $over]
    }
}

set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set regions [list \
    "lane street" [list [list $street_left 0 $street_right $die_top]] \
    "over the negative macros" $negative_boxes]

# The gaps between the X and Y macros of each capture column and between
# the tables, the merge and control column between the negative macros and
# the tables, and the east column beyond the tables.
proc column_gap {boxes} {
    set middle [expr {([tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] + [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]) / 2}]
    set low [tcl::mathfunc::max {*}[lmap box $boxes { expr {[lindex $box 3] < $middle ? [lindex $box 3] : [continue]} }]]
    set high [tcl::mathfunc::min {*}[lmap box $boxes { expr {[lindex $box 1] > $middle ? [lindex $box 1] : [continue]} }]]
    return [list [list [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] $low [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] $high]]
}
set positive_boxes {}
set table_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [lmap value [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]] { expr {$value / double($dbu)} }]
    if {[$inst getOrient] eq "MY"} { lappend positive_boxes $box }
    if {![string match *capture_sram* [$inst getName]]} { lappend table_boxes $box }
}
set negative_right [tcl::mathfunc::max {*}[lmap box $negative_boxes { lindex $box 2 }]]
set table_left [tcl::mathfunc::min {*}[lmap box $table_boxes { lindex $box 0 }]]
set table_right [tcl::mathfunc::max {*}[lmap box $table_boxes { lindex $box 2 }]]
lappend regions \
    "positive capture gap" [column_gap $positive_boxes] \
    "negative capture gap" [column_gap $negative_boxes] \
    "merge and control" [list [list $negative_right 0 $table_left $die_top]] \
    "between the tables" [column_gap $table_boxes] \
    "east" [list [list $table_right 0 [expr {[$die xMax] / double($dbu)}] $die_top]]

# MAPS AND FIGURES
# The viewer saves the pictures and the maps from inside its own event loop.
set view {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::fit
    save_image -width 640 $::env(TSE_MAPS)_all.png
    gui::dump_heatmap Routing $::env(TSE_MAPS)_all.csv
    foreach layer {M2 M3 M4 M5 M6 M7} {
        gui::set_heatmap Routing Layer $layer
        gui::set_heatmap Routing rebuild
        save_image -width 640 $::env(TSE_MAPS)_$layer.png
        gui::dump_heatmap Routing $::env(TSE_MAPS)_$layer.csv
    }
}
gui::show $view false

foreach layers {all M2 M3 M4 M5 M6 M7} {
    puts "Routing congestion on $layers:"
    region_figures $::env(TSE_MAPS)_$layers.csv $regions
}
