set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set hclk_chains {15}

# The port that a clock net comes from, through buffers and clock gates.
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { return [$port getName] }
        }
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

# SCAN FLOPS BY DOMAIN
set flops {clk {} hclk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $port]} {
        utl::error FLW 940 "Scan flop [$inst getName] is clocked from '$port', neither clk nor hclk."
    }
    set box [$inst getBBox]
    dict lappend flops $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops of one stripe go north on its west half and back south on its east
# half, so a chain starts and ends near the scan pins on the south edge.
proc order_stripe {stripe} {
    set by_x [lsort -integer -index 1 $stripe]
    set half [expr {[llength $by_x] / 2}]
    set north [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    lmap flop [concat $north $south] { lindex $flop 0 }
}

# No chain ends on the first stage of a synchronizer, which would then
# drive a scan output. The last flop that is not such a stage moves to the end.
proc move_synchronizer_from_end {chain} {
    set last [lindex $chain end]
    if {![string match *stage1_q* [$last getName]]} { return $chain }
    for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
        if {![string match *stage1_q* [[lindex $chain $index] getName]]} {
            return [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
        }
    }
    utl::error FLW 941 "A chain holds only synchronizer first stages."
}

# CHAINS
set clk_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {$chain ni $hclk_chains} { lappend clk_chains $chain }
}
set chains {}
foreach {domain numbers} [list clk $clk_chains hclk $hclk_chains] {
    set sorted [lsort -integer -index 1 [dict get $flops $domain]]
    set count [llength $sorted]
    set stripes [llength $numbers]
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set first [expr {$stripe * $count / $stripes}]
        set last [expr {($stripe + 1) * $count / $stripes - 1}]
        dict set chains [lindex $numbers $stripe] [move_synchronizer_from_end [order_stripe [lrange $sorted $first $last]]]
    }
}

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [$term getInst] }
    }
    utl::error FLW 946 "Net [$net getName] has no driving cell."
}

# A port buffer sits at every scan pin.
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
proc port_buffer {port name} {
    upvar block block buffer_master buffer_master
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set box [$port getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# STITCHING
dict for {chain members} $chains {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {[llength $members] == 0} {
        utl::error FLW 942 "Chain $chain has no flops."
    }

    set port_net [$input getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in_$chain"]
        $input connect $port_net
    }
    set buffer [port_buffer $input scan_in_buffer_$chain]
    [$buffer findITerm A] connect $port_net
    set previous [odb::dbNet_create $block scan_chain_${chain}_head]
    [$buffer findITerm Y] connect $previous

    foreach flop $members {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$flop getName]_scan_out]
            [$flop findITerm QN] connect $previous
        }
    }

    # The RTL ties each scan output low, through a port buffer once the
    # placer has added one. The tie cell goes and the buffer stays.
    set port_net [$output getNet]
    set driver [net_driver $port_net]
    if {[string match BUF* [[$driver getMaster] getName]]} {
        set tie [net_driver [[$driver findITerm A] getNet]]
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect $previous
    } else {
        set tie $driver
        set buffer [port_buffer $output scan_out_buffer_$chain]
        [$buffer findITerm A] connect $previous
        [$tie findITerm L] disconnect
        [$buffer findITerm Y] connect $port_net
    }
    if {![string match TIELO* [[$tie getMaster] getName]]} {
        utl::error FLW 943 "scan_out\[$chain\] comes from [$tie getName], not a tie cell."
    }
    set tie_net [[$tie findITerm L] getNet]
    if {$tie_net eq "NULL" || [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy $tie
        if {$tie_net ne "NULL"} { odb::dbNet_destroy $tie_net }
    }
    utl::info FLW 944 "Scan chain $chain: [llength $members] flops."
}

foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        utl::error FLW 945 "Scan flop [$inst getName] is on no chain."
    }
}

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
