source $::env(TSE_ROOT)/flow/scan_stitch.tcl

# PORT BUFFERS
# At this period timing-driven placement can take an input port's buffer
# away (it did on tap_valid), and sign-off wants a buffer at every port that
# switches. Each such input that no longer drives one buffer alone gets one
# back. The clocks and scan_en have trees of their own.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {clk hclk scan_en}} continue
    set loads [$net getITerms]
    if {[llength $loads] == 0} continue
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set index [llength [$block getInsts]]
    set buffer [port_buffer $bterm port_buffer_$index]
    set inner [odb::dbNet_create $block port_buffer_net_$index]
    foreach load $loads {
        $load disconnect
        $load connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    puts "GRADE: port buffer [$buffer getName] put back on [$bterm getName]"
}

# SPARE CELLS
# The grade carries the spare groups of release 1.1 in its base layers. The
# gates are held against repair. The flops stay free, because the tree
# builder stops on a held flop.
source $::env(TSE_ROOT)/flow/spare_groups.tcl
place_spare_groups [ord::get_db_block] GRADE
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match spare_*_flop_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
