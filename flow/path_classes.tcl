# PATH CLASSES
# Setup endpoints within 100 ps of failing, by the class of logic that they
# close: worst slack and the endpoints under 0 and under 25 ps.
set ::path_classes {
    "ports"                {^(tap_|cor_)}
    "SRAM read into merge" {^SRAM|u_merge\.}
    "lane multiplies"      {u_lane\.(aa|ac|ad|bb|bc|bd|cc|dd)_q}
    "lane squares, sums"   {u_lane\.}
    "moment trees"         {u_tree_}
    "48-bit accumulate"    {u_acc_}
    "solver"               {u_solver\.}
    "control and AHB"      {.}
}

proc path_class {path} {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {[sta::Pin_is_top_level_port [get_property $path startpoint]] && [regexp {^(tap_|cor_)} $start]} { return "ports" }
    if {[sta::Pin_is_top_level_port [get_property $path endpoint]] && [regexp {^cor_} $end]} { return "ports" }
    set start_cell [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {$start_cell ne "" && [string match fakeram* [get_property $start_cell ref_name]]} { return "SRAM read into merge" }
    foreach {class pattern} $::path_classes {
        if {$class in {ports "SRAM read into merge"}} {
            if {$class eq "SRAM read into merge" && [regexp {u_merge\.} $end]} { return $class }
            continue
        }
        if {[regexp $pattern $end]} { return $class }
    }
}

proc report_path_classes {label} {
    set worst [dict create]
    set failing [dict create]
    set close [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 100] {
        set class [path_class $path]
        set slack [get_property $path slack]
        if {![dict exists $worst $class] || $slack < [dict get $worst $class]} { dict set worst $class $slack }
        if {$slack < 0} { dict incr failing $class }
        if {$slack < 25} { dict incr close $class }
    }
    puts "PATH CLASSES $label"
    puts [format "  %-22s %10s %8s %8s" class "worst ps" "under 0" "under 25"]
    foreach {class pattern} $::path_classes {
        if {![dict exists $worst $class]} {
            puts [format "  %-22s %10s %8d %8d" $class "> 100" 0 0]
            continue
        }
        set under0 [expr {[dict exists $failing $class] ? [dict get $failing $class] : 0}]
        set under25 [expr {[dict exists $close $class] ? [dict get $close $class] : 0}]
        puts [format "  %-22s %10.1f %8d %8d" $class [dict get $worst $class] $under0 $under25]
    }
}
