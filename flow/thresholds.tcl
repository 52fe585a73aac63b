# Logic cells on paths that miss setup move from RVT to LVT, and cells on
# paths that still miss from LVT to SLVT. Flops, clock buffers and clock
# gates keep their thresholds. The swap keeps each cell's footprint, so no
# cell moves.
set block [ord::get_db_block]
set db [ord::get_db]
set vt_target [expr {[info exists ::env(TSE_VT_TARGET)] ? $::env(TSE_VT_TARGET) : 0}]
set vt_passes 6
set vt_stage [expr {[info exists ::env(TSE_VT_STAGE)] ? $::env(TSE_VT_STAGE) : "layout"}]

# CELL CLASSES
proc vt_of {master_name} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> vt]} { return $vt }
    return ""
}

proc vt_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch]} { return 0 }
    set name [$master getName]
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TAPCELL|FILLER|DECAP|TIE)} $name]} { return 0 }
    if {[regexp {^(clkbuf|clkload|spare_)} [$inst getName]]} { return 0 }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
    }
    return 1
}

proc vt_twin {master_name vt} {
    regsub {_ASAP7_75t_(SL|L|R)$} $master_name "_ASAP7_75t_$vt" twin
    return [[ord::get_db] findMaster $twin]
}

# COUNTS AND LEAKAGE
proc vt_report {label} {
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set vt [vt_of [[$inst getMaster] getName]]
        if {$vt eq ""} continue
        set kind [expr {[vt_logic $inst] ? "logic" : "other"}]
        dict incr counts "$kind $vt"
    }
    set line "THRESHOLDS $label:"
    foreach kind {logic other} {
        foreach vt {R L SL} {
            set count [expr {[dict exists $counts "$kind $vt"] ? [dict get $counts "$kind $vt"] : 0}]
            append line " $kind $vt $count,"
        }
    }
    # Groups of four (internal, switching, leakage, total): the whole design,
    # then flops, logic, clock and macros.
    set power [sta::design_power [sta::cmd_corner]]
    set leakage [expr {[lindex $power 2] - [lindex $power 18]}]
    append line [format " cell leakage %.3f mW at %s, setup WNS %.1f ps" [expr {$leakage * 1e3}] \
                     [[sta::cmd_corner] name] [expr {[sta::worst_slack_cmd max] * 1e12}]]
    puts $line
}

# SWAPS ON FAILING CONES
vt_report "$vt_stage before"
foreach {from to} {R L L SL} {
    for {set pass 1} {$pass <= $vt_passes} {incr pass} {
        set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                       -slack_max $vt_target]
        set moved {}
        foreach path $paths {
            foreach point [get_property $path points] {
                set inst [[get_property $point pin] instance]
                if {$inst eq "NULL"} continue
                set inst [sta::sta_to_db_inst $inst]
                if { [dict exists $moved [$inst getName]] || ![vt_logic $inst]} continue
                set master_name [[$inst getMaster] getName]
                if {[vt_of $master_name] ne $from} continue
                set twin [vt_twin $master_name $to]
                if {$twin eq "NULL"} continue
                $inst swapMaster $twin
                dict set moved [$inst getName] 1
            }
        }
        puts [format "THRESHOLDS %s pass %d %s to %s: %d endpoints under %s ps, %d cells moved" \
                  $vt_stage $pass $from $to [llength $paths] $vt_target [dict size $moved]]
        if {[dict size $moved] == 0} break
    }
}
vt_report "$vt_stage after"
