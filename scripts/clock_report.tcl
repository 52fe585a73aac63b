set platform $::env(FLOW_HOME)/platforms/asap7
set corner SS
if {[info exists ::env(TSE_CORNER)] && $::env(TSE_CORNER) ne ""} {
    set corner $::env(TSE_CORNER)
}
if {$corner ni {SS TT FF}} {
    utl::error FLW 982 "TSE_CORNER is $corner, not one of SS, TT and FF."
}

# LIBRARIES AND LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
# The SRAM views are typical only and serve every corner.
foreach vt {LVT RVT SLVT} {
    set libs [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]]
    if {[llength $libs] == 0} {
        utl::error FLW 983 "No $vt Liberty for corner $corner."
    }
    foreach lib $libs {
        if {![string match *_250407.* $lib]} { read_liberty $lib }
    }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_def $::env(TSE_DEF)

# The constraints carry the 5% late derate on cells and nets, which the
# clock path takes too.
set ::clock_tree_built 1
read_sdc $::env(TSE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(TSE_SPEF)] && $::env(TSE_SPEF) ne ""} {
    read_spef $::env(TSE_SPEF)
    set parasitics "extracted ([file tail $::env(TSE_SPEF)])"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

set block [ord::get_db_block]
set misses {}
puts "Clock report of [file tail $::env(TSE_DEF)] at $corner, parasitics $parasitics"

# SPARE CELLS
# Spares are counted apart and left out of the pass rules.
source [file join [file dirname [info script]] spares.tcl]
array set spares [spare_cells $block]
puts "spare cells: [array size spares] (not in the SLVT share)"

# INSERTION AND SKEW
# Sinks are the clock pins of every flop and SRAM. Clock gates are not sinks.
proc clock_sinks {clock} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[info exists ::spares([[sta::sta_to_db_inst [$pin instance]] getName])]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival > 1e6} {
            utl::error FLW 980 "No $clock edge reaches [get_full_name $pin]."
        }
        set cell [get_property [$pin instance] ref_name]
        set early [get_property $pin arrival_min_rise]
        if {$early eq "" || $early > 1e6} {
            utl::error FLW 984 "No early $clock edge reaches [get_full_name $pin]."
        }
        lappend arrivals [list [get_full_name $pin] $arrival [string match fakeram* $cell] $early]
    }
    return [lsort -real -index 1 $arrivals]
}

set insertion_limit 350.0
set skew_limit 80.0
set clocked 0
foreach clock {clk hclk} {
    set sinks [clock_sinks $clock]
    incr clocked [llength $sinks]
    if {[llength $sinks] == 0} {
        utl::error FLW 981 "Clock $clock reaches no flop or SRAM."
    }
    lassign [lindex $sinks 0] earliest_pin earliest
    lassign [lindex $sinks end] latest_pin latest
    set mean [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / [llength $sinks]}]
    set skew [expr {$latest - $earliest}]
    set macros [lmap sink $sinks { expr {[lindex $sink 2] ? [lindex $sink 1] : [continue]} }]

    puts [format "%-5s sinks %6d  latest %6.1f ps  mean %6.1f ps  earliest %6.1f ps  skew %5.1f ps" \
        $clock [llength $sinks] $latest $mean $earliest $skew]
    puts [format "      latest at %s" $latest_pin]
    puts [format "      earliest at %s" $earliest_pin]
    if {[llength $macros]} {
        puts [format "      %d SRAM clock pins from %.1f to %.1f ps" [llength $macros] \
            [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
    }

    # The same sinks with the early derate, which hold at the ports needs.
    set earlies [lmap sink $sinks { lindex $sink 3 }]
    puts [format "      early  latest %6.1f ps  mean %6.1f ps  earliest %6.1f ps" \
        [tcl::mathfunc::max {*}$earlies] [expr {[tcl::mathop::+ {*}$earlies] / [llength $earlies]}] \
        [tcl::mathfunc::min {*}$earlies]]

    # The insertion cap and the skew limit are those of the compute clock.
    if {$clock eq "clk"} {
        if {$latest > $insertion_limit} {
            lappend misses [format "clk insertion %.1f ps over %.0f ps" $latest $insertion_limit]
        }
        if {$skew > $skew_limit} {
            lappend misses [format "clk skew %.1f ps over %.0f ps" $skew $skew_limit]
        }
    }
}

set registers 0
foreach pin [all_registers -clock_pins] {
    if {![info exists spares([[sta::sta_to_db_inst [$pin instance]] getName])]} { incr registers }
}
set unclocked [expr {$registers - $clocked}]
if {$unclocked} {
    lappend misses "$unclocked flop or SRAM clock pins are reached by neither clock"
}

# FLOPS BEHIND CLOCK GATES
# A flop counts as gated when an ICG stands anywhere on its clock path.
proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return NULL
}

proc behind_gate {net} {
    global gated_net
    if {[info exists gated_net($net)]} { return $gated_net($net) }
    set result 0
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set input NULL
        if {[string match ICG* $master]} {
            set result 1
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set input [$inst findITerm A]
        }
        if {!$result && $input ne "NULL" && [$input getNet] ne "NULL"} {
            set result [behind_gate [$input getNet]]
        }
    }
    set gated_net($net) $result
    return $result
}

set gated_share_least 90.0
set flops 0
set gated 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(SDF|DFF)} [$master getName]]} continue
    if {[info exists spares([$inst getName])]} continue
    incr flops
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [behind_gate $net]} { incr gated }
}
set gated_share [expr {100.0 * $gated / max(1, $flops)}]
puts [format "flops %d, behind clock gates %d (%.1f%%)" $flops $gated $gated_share]
if {$gated_share < $gated_share_least} {
    lappend misses [format "gated flops %.1f%% under %.0f%%" $gated_share $gated_share_least]
}

# SLVT SHARE
# Cells without signal pins (taps, fillers, decaps) and SRAMs are not counted.
set slvt_share_most 28.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [info exists spares([$inst getName])]} continue
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1; break }
    }
    if {!$signal} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set slvt_share [expr {100.0 * $slvt / max(1, $cells)}]
puts [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt $slvt_share]
if {$slvt_share > $slvt_share_most} {
    lappend misses [format "SLVT share %.1f%% over %.0f%%" $slvt_share $slvt_share_most]
}

# VERDICT
if {[llength $misses]} {
    foreach miss $misses { puts "MISS: $miss" }
    puts "CLOCK REPORT FAIL"
    exit 1
}
puts "CLOCK REPORT PASS"
